# Colymbus-FDE engine

Colymbus-FDE is the frequency-domain equalizer engine of a direct-detection
single-sideband optical receiver. Each engine takes overlap-save blocks of 64
complex samples, removes chromatic dispersion with a programmed quadratic-phase
all-pass, applies one adaptive complex tap per bin (block LMS), and returns 24
PAM4 symbols with soft values per block. It is built in ASAP7 at a 1.0 GHz core
clock, with an 830 MHz input clock and a 664 MHz output clock, 19 SRAM and
regfile macros, and scan in 16 chains.

![Standard cells by unit](runs/units.png)

The routed engine of release 1.0 (run r22-release): 251.10 x 125.55 um, input on the
west edge, output on the east edge, tap, spectra and phase macros in two
columns beside the per-bin and update logic. The gates are coloured by unit by
connectivity, an estimate (runs/README.rst); the core_clk tree is drawn in
[runs/clock_tree.png](runs/clock_tree.png).

## Status

Release 1.0 is commit db0df24. Its release run r22-release, `make signoff` as one
command on a clean clone of that commit (35 min 46 s), gave **SIGNOFF PASS** of the
sign-off command (27 checks), so the engine is signed off by the sign-off
command. Every own script of the project passes except one, which stays open in
`signoff/pending` with its best figure:

- `formal_fifo_proofs`: 49 of 51 FIFO checks pass. The output FIFO's proof that
  no write meets a full FIFO fails its induction step on a state with 30 beats in
  the FIFO and 7 credits at the fec half (closing it needs a rate invariant of
  writes against credited reads), and the planted fault `bad_ratio` finds no
  trace in 300 s. Three methods have been
  tried (Formal proofs of the FIFO crossings, in tests/formal).

The sign-off's mutation check of the release run passed at 93.3% with two
survivors: a stuck step-code bit that matters only for step code 2, and an
inverted test clock at the fe tree's root mux. After the release, commit
f37cfa2 added the bench runs `smallstep` and `testmode`, which catch both on
changed copies of the RTL. The sign-off takes at most 12 bench runs, so they
run in `make bench` and CI but not in the sign-off's list, and its mutation
check still reports the two survivors (run r23-bench).

The hand-off views pass the project's view checks, and the release notes
([doc/release_notes.rst](doc/release_notes.rst)) list the views, the figures and
the known weaknesses. What changed to get here is in runs/: the macro clock
pins became sinks of the tree builder (r16-route), the resets of another domain
reach a FIFO half only through a synchronizer (r18-route), the ECO stage and the
view checks joined `make signoff` (r20-signoff, r21-signoff), and the hold
report and the reset arrivals of the views came with the release run. The
engine is one flat level, so flat timing across a hierarchy does not arise.

## Targets

Figures from the release run r22-release, `make signoff` on a clean clone of commit
db0df24: the sign-off command and the project's own scripts on the same
layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput | 48 samples per 32 cycles | 48.00 | bench, workload run |
| tap loop | at most 257 cycles | 252 | bench, status message |
| setup slack, SS, 5% OCV | at least 0 | +33.5 ps (func), +208.4 ps (shift); recovery +146.6 ps | sign-off, slack |
| hold slack, SS, TT and FF, both modes | at least 0 | +12.6 ps (FF), +26.9 ps (TT), +43.7 ps (SS) | sign-off, slack |
| TT hold from the routed database, func / shift | at least 0 | +26.41 ps / +27.90 ps; 0 / 0 endpoints within 10 ps | own checks, hold report |
| hold-buffer area, routed database | under 10% of standard-cell area | 5.41% (10,494 buffers, 782.86 um2 of 14,460.97 um2) | own checks, hold report |
| hold buffers added by stage | -- | clock trees 6,921, routing 2,134, ECO 1,439 | own checks, hold report |
| core_clk skew / insertion at SS, every sink | 80 ps / 350 ps | 22.3 ps / 323.2 ps | own checks |
| fe_clk skew / insertion at SS | 80 ps / 350 ps | 8.5 ps / 156.1 ps | own checks |
| fec_clk skew / insertion at SS | 80 ps / 350 ps | 13.3 ps / 252.3 ps | own checks |
| Gray and credit bus bit-to-bit skew, SS | at most 500 ps | 126.6 ps worst | own checks |
| SLVT share | at most 28% of cells | 9.83% | own checks |
| starting utilization | 56% | 55.67% of the fixed outline | own checks |
| outline | 2:1, fixed at RTL freeze | core 242.46 x 121.23 um, die 251.10 x 125.55 um (31,526 um2) | sign-off, goals |
| signals on M1 to M7 | M1 to M7 | M2 to M7 | flow settings, sign-off routing |
| static IR drop per rail | at most 2% | 1.25% VDD, 1.28% VSS (8.97 mV) | sign-off, ir |
| clock-pin slew at TT | at most 60 ps | 28.6 ps | sign-off, clocks |
| DRC, LVS | no violation | 0, 0 | sign-off |
| cells | about 50,000 (planned 100,000) | 78,111 at synthesis | sign-off, size |
| scan | 16 chains | 16 chains of 1,079 to 1,080, all shifted | own checks |
| mutants, coverage | 85%, 90% | 93.3% caught (28 of 30, 2 survivors); 100% lines, 99.35% branches | sign-off |
| power at the workload | -- | 176.4 mW at TT (estimate: macros typical only) | sign-off, power |
| views | LEF, Liberty, names | all pass; Liberty within 6 ps at SS, TT, FF | view checks |

Paths into and out of the macros are estimates, since the macros have a typical
view only.

## Building

The flow runs on a Debian machine of the `chip` kind with the team's synthesis,
layout, simulation and equivalence tools and the open tools installed. The tools
and their versions are listed in [tools/README.rst](tools/README.rst). The
project also needs the installed sign-off command `signoff`, which judges every
result; only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, the whole top-level bench (`make bench`), the sign-off's bench, coverage, mutants, synthesis, the flow through global placement with the floorplan check and the early sign-off, and equivalence of the synthesized and placed netlists with the RTL |
| `make place` | synthesis, floorplan, scan swap, global placement and scan stitching |
| `make final`, `make gds` | clock trees, routing, finishing and the merged GDS |
| `make eco` | the ECO on the routed database (a pass-through where nothing is under its margins) |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode |
| `make signoff` | rebuilds everything, runs the sign-off command with its record, then the own checks, the equivalence of the signed-off netlist, the FIFO proofs and the view checks |
| `make own-checks`, `make check-views`, `make formal` | the project's own scripts one by one (the FIFO proofs take about 13 minutes, outside CI) |
| `make pictures` | the pictures of runs/ from the signed-off layout |

`.ci/run` installs what CI needs and calls `make ci`, which runs its suites
side by side on the cores that `nproc` reports (5 min 29 s for 9 suites on a clean clone of f37cfa2 with 15 cores, run
r23-bench; 13 min 56 s on an earlier machine, run r14-ci). `build/` holds every result and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the arithmetic, the
  slot pipeline and tap loop, memories, clocks and the tree budget, floorplan
  and power grid, and the size by unit.
- [doc/interface.rst](doc/interface.rst): ports, packets, status, credits and
  resets.
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan
  and what covers each.
- [doc/integration.rst](doc/integration.rst): notes for the integration of the
  engine into the lane, with the pin table.
- [doc/release_notes.rst](doc/release_notes.rst): release 1.0, its views,
  figures, known misses and weaknesses.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
