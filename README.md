# Colymbus-FDE engine

Colymbus-FDE is the frequency-domain equalizer engine of a direct-detection
single-sideband optical receiver. Each engine takes overlap-save blocks of 64
complex samples, removes chromatic dispersion with a programmed quadratic-phase
all-pass, applies one adaptive complex tap per bin (block LMS), and returns 24
PAM4 symbols with soft values per block. It is built in ASAP7 at a 1.0 GHz core
clock, with an 830 MHz input clock and a 664 MHz output clock, 19 SRAM and
regfile macros, and scan in 16 chains.

![Standard cells by unit](runs/units.png)

The routed engine of release 1.0.1 (run r29-release): 251.10 x 125.55 um, input on the
west edge, output on the east edge, tap, spectra and phase macros in two
columns beside the per-bin and update logic. The gates are coloured by unit by
connectivity, an estimate (runs/README.rst); the core_clk tree is drawn in
[runs/clock_tree.png](runs/clock_tree.png).

## Status

Release 1.0.1 is commit 201d734. Its release run r29-release, `make signoff` as
one command on a clean clone of that commit (36 min 6 s, exit code 0), passed
as a whole: the sign-off command gave **SIGNOFF PASS** (28 checks, the lock
check among them), and every own script of the project passed. The engine is
therefore signed off. `signoff/pending` is empty and has been removed.

Since release 1.0 (commit db0df24, run r22-release, which exited 2 on the FIFO
proofs) the layout is unchanged: the signed-off DEF is byte for byte the same.
What changed:

- The FIFO proofs pass, 56 of 56. A rate group of invariants closes the output
  FIFO's flow proof, and the planted fault `bad_ratio` now gives its
  counterexample in 34 s (run r24-formal). The proofs run in CI.
- The bench runs in twelve runs, the sign-off's limit, with the runs
  `smallstep` and `testmode` among them, so the sign-off's mutation check
  catches 30 of 30 on its own draw. The reference model raises the bad-packet
  event at S + 8, as the RTL does (run r25-bench).
- Three engines stacked as the lane places them show no DRC marker at the seams
  that the engine alone does not show (run r26-abutment, `make abutment`).
- The sign-off's IR check over one 10 um pitch of the parent's M8 feeds fails
  VDD at 2 to 5 um (worst 2.67% at 3.4 um), so the integration notes require
  each engine to be fed at the signed-off crossings in its own coordinates (run
  r27-feeds, `make feeds`).
- The views carry the `scan_clk` insertion tables in a shift-mode Liberty view
  per corner, and the Liberty check compares them (run r28-views).

Open, with nothing failing (release notes, section Release 1.0.1):

- The flow proof holds under a third clock rule drawn from the interface's
  clock ratio, and `bad_ratio` finds its trace only with the core's inputs
  steered (r24-formal).
- The abutment check covers 5 um strips at the seams, since the kit's deck did
  not finish on a whole engine; engines side by side were not checked
  (r26-abutment).
- The parent's own M8 drop under the per-engine feed rule is not analysed
  (r27-feeds).
- No check compares the port arcs of the shift views (r28-views), and no bench
  run compares a bad packet's message when a status packet four slots earlier
  clears the event (r25-bench).
- Power and IR rest on typical-only macro views, the ECO stage adds 1,439
  buffers for two endpoints, capture has no timing mode, and the Liberty check
  does not compare the reset ports.

The release notes ([doc/release_notes.rst](doc/release_notes.rst)) list the
views, the figures and the known weaknesses. What changed to get here is in
runs/. The engine is one flat level, so flat timing across a hierarchy does not
arise.

## Targets

Figures from the release run r29-release, `make signoff` on a clean clone of commit
201d734: the sign-off command and the project's own scripts on the same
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
| static IR drop per rail | at most 2% | 1.25% VDD, 1.28% VSS (8.97 mV) with the feeds of the integration notes; 2.67% VDD at the worst offset of a uniform 10 um M8 grid (r27-feeds) | sign-off, ir |
| clock-pin slew at TT | at most 60 ps | 28.6 ps | sign-off, clocks |
| DRC, LVS | no violation | 0, 0 | sign-off |
| cells | about 50,000 (planned 100,000) | 78,111 at synthesis | sign-off, size |
| scan | 16 chains | 16 chains of 1,079 to 1,080, all shifted | own checks |
| mutants, coverage | 85%, 90% | 100% caught (30 of 30); 100% lines, 99.68% branches | sign-off |
| power at the workload | -- | 176.4 mW at TT (estimate: macros typical only) | sign-off, power |
| views | LEF, Liberty, names | all pass; Liberty within 6 ps at SS, TT, FF, scan_clk tables in shift included | view checks |
| FIFO proofs | every proof decided | 56 of 56 pass | own scripts, formal |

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
| `make ci` | the test command: model tests, unit benches, the whole top-level bench (`make bench`), the FIFO proofs, the sign-off's bench, coverage, mutants, synthesis, the flow through global placement with the floorplan check and the early sign-off, and equivalence of the synthesized and placed netlists with the RTL |
| `make place` | synthesis, floorplan, scan swap, global placement and scan stitching |
| `make final`, `make gds` | clock trees, routing, finishing and the merged GDS |
| `make eco` | the ECO on the routed database (a pass-through where nothing is under its margins) |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner in function and in shift, netlist, SPEF and the SDC of each mode |
| `make signoff` | rebuilds everything, runs the sign-off command with its record, then the own checks, the equivalence of the signed-off netlist, the FIFO proofs and the view checks |
| `make own-checks`, `make check-views`, `make formal` | the project's own scripts one by one (the FIFO proofs take about 10 minutes) |
| `make abutment` | the kit's DRC deck on three engines stacked as the lane places them, with its self-test (about 30 minutes) |
| `make feeds`, `make feeds-worst` | the sign-off's IR check at each offset of a uniform 10 um M8 grid, or at the worst one (about 20 minutes an offset) |
| `make pictures` | the pictures of runs/ from the signed-off layout |

`.ci/run` installs what CI needs and calls `make ci`, which runs its suites
side by side on the cores that `nproc` reports (9 min 29 s for 10 suites on a
clean clone of 201d734 with 15 cores and HOME empty, recorded in r29-release;
13 min 56 s on an earlier machine, run r14-ci). `build/` holds every result and is never committed.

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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.0.1 and 1.0,
  their views, figures, known misses and weaknesses.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
