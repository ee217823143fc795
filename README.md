# Colymbus-FDE engine

Colymbus-FDE is the frequency-domain equalizer engine of a direct-detection
single-sideband optical receiver. Each engine takes overlap-save blocks of 64
complex samples, removes chromatic dispersion with a programmed quadratic-phase
all-pass, applies one adaptive complex tap per bin (block LMS), and returns 24
PAM4 symbols with soft values per block. It is built in ASAP7 at a 1.0 GHz core
clock, with an 830 MHz input clock and a 664 MHz output clock, 19 SRAM and
regfile macros, and scan in 16 chains.

![Standard cells by unit](runs/units.png)

The routed engine of release 1.2 (run r36-release): 251.10 x 125.55 um, input on the
west edge, output on the east edge, tap, spectra and phase macros in two
columns beside the per-bin and update logic. The gates are coloured by unit by
connectivity, an estimate (runs/README.rst); the core_clk tree is drawn in
[runs/clock_tree.png](runs/clock_tree.png).

## Status

Release 1.2 is commit 4293e4c. Its release run r36-release, `make signoff` as
one command on a clean clone of that commit beside the locked limits (build/
and HOME empty), exited 0 in 47 min 5 s and passed as a whole: the sign-off
command gave **SIGNOFF PASS** (28 checks, the lock check among them, with the
capture mode timed at SS, TT and FF), and every own script of the project
passed. The engine is therefore signed off. The goals hold: 152.64 mW against at most
170 mW, and 13,501.74 um2 of standard cells against at most 14,000 um2.

Since release 1.1 (commit a064335, run r32-release), with the function, the
outline and the targets unchanged:

- Capture (`test_mode` 1, `scan_en` 0) is a third timing mode, timed by the
  sign-off at SS, TT and FF with the tester's budgets. On the release 1.1
  layout no path of it missed (run r34-capture), because the scan_clk tree
  keeps the three trees within 32 ps of each other in test mode. The flow's
  hold repairs and the own checks treat it like the other two modes.
- A capture check loads a random state through the 16 chains of the signed-off
  netlist, gives one capture edge, shifts out and compares every bit with the
  netlist of synthesis.
- The macros are held closed while `scan_en` is 1, so shift no longer writes
  them at random addresses and their contents survive into capture.
- Capture views and SDC are handed off, and the Liberty check compares the
  reset ports and the port arcs of the shift and capture views (run r35-views).
- The bench compares the message of a bad packet whose event a status packet
  four slots earlier reports and clears.
- The scan stitch and re-order share one piece of code, and the setup drop of
  release 1.1 is traced to the dont-use change (run r33-setup).

Open, with nothing failing (release notes, section Release 1.2):

- A first start of the release run (commit bd2e90c) failed the sign-off's
  netlist simulation: the test-mode run then held `scan_en` at 1 amid traffic,
  which on the netlist shifts every chain. That stretch was taken out; no bench
  run holds `scan_en` at 1 now (r36-release).
- The abutment self-test moves the middle copy 2.5 um, since the former 0.63 um
  gave no new marker on this layout (r36-release).

- The capture check is one zero-delay pattern against the netlist of
  synthesis, with shared cell and macro models.
- The sign-off's mutation check sets scan-mode mutants aside, so the macros'
  `scan_en` term is shown only by the capture check on the netlist.
- The core_clk tree's latest sink arrives at 336.0 ps at SS (limit 350 ps), and
  the fec_clk tree's latest sink is 21.6 ps over the plan's stage budget.
- The repair after global routing still pads 1,454 scan hops; most scan flops
  are RVT, a setup lever not tried.
- From earlier releases: the flow proof's third clock rule, the abutment
  strips, the parent's own M8 drop, typical-only macro views and no register
  clock gates.

The release notes ([doc/release_notes.rst](doc/release_notes.rst)) list the
views, the figures and the known weaknesses. What changed to get here is in
runs/. The engine is one flat level, so flat timing across a hierarchy does not
arise.

## Targets

Figures from the release run r36-release, `make signoff` on a clean clone of commit
4293e4c: the sign-off command and the project's own scripts on the same
layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput | 48 samples per 32 cycles | 48.00 | bench, workload run |
| tap loop | at most 257 cycles | 252 | bench, status message |
| power at the workload | at most 170 mW | 152.64 mW at TT (estimate: macros typical only) | sign-off, power and goals |
| standard-cell area | at most 14,000 um2 | 13,501.74 um2 | sign-off, goals |
| setup slack, SS, 5% OCV | at least 0 | +25.5 ps (func), +180.1 ps (shift), +180.1 ps (capture) | sign-off, slack |
| hold slack, SS, TT and FF, every mode | at least 0 | +6.3 ps (FF, func and capture; shift +10.1), +20.3 ps (TT), +33.3 ps (SS) | sign-off, slack |
| TT hold from the routed database, func / shift / capture | at least 0 | +21.03 / +21.03 / +21.03 ps; 0 endpoints within 10 ps in each | own checks, hold report |
| hold-buffer area, routed database | under 10% of standard-cell area | 1.10% (2,486 buffers, 148.95 um2 of 13,501.74 um2) | own checks, hold report |
| hold buffers by stage and mode | -- | clock trees 753, routing 1,732, ECO 2; func 786, shift 1,700, capture 0 | own checks, hold report |
| capture paths between trees or at ports | at least 0 | 262 endpoints in 5 classes, worst hold +10.5 ps (FF, port) | make capture-paths |
| core_clk skew / insertion at SS, every sink | 80 ps / 350 ps | 32.9 ps / 336.0 ps | own checks |
| fe_clk skew / insertion at SS | 80 ps / 350 ps | 4.9 ps / 174.6 ps | own checks |
| fec_clk skew / insertion at SS | 80 ps / 350 ps | 5.3 ps / 271.6 ps | own checks |
| Gray and credit bus bit-to-bit skew, SS | at most 500 ps | 152.0 ps worst | own checks |
| SLVT share | at most 28% of cells | 11.17% | own checks |
| starting utilization | 56% | 55.77% of the fixed outline | own checks |
| outline | 2:1, fixed at RTL freeze | core 242.46 x 121.23 um, die 251.10 x 125.55 um (31,526 um2) | sign-off, goals |
| signals on M1 to M7 | M1 to M7 | M2 to M7 | flow settings, sign-off routing |
| static IR drop per rail | at most 2% | 1.17% VDD, 1.20% VSS (8.42 mV) with the feeds of the integration notes | sign-off, ir |
| clock-pin slew at TT | at most 60 ps | 28.1 ps | sign-off, clocks |
| DRC, LVS | no violation | 0, 0 | sign-off |
| cells | about 50,000 (planned 100,000) | 78,220 at synthesis | sign-off, size |
| scan | 16 chains | 16 chains of 1,079 to 1,080, all shifted; one capture, 17,273 of 17,273 bits equal | own checks |
| mutants, coverage | 85%, 90% | 100% caught (30 of 30, control 20 of 20); 100% lines, 99.68% branches | sign-off |
| views | LEF, Liberty, names | all pass; Liberty within 6 ps at SS, TT, FF in function, shift and capture, reset ports and scan_clk tables included | view checks |
| FIFO proofs | every proof decided | 56 of 56 pass | own scripts, formal |
| abutment | no new marker at the seams | 0 new (24,064 markers in 15 rules, stacked and apart); self-test 4 new markers | make abutment |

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
| `make views` | the hand-off views: GDS, LEF, Liberty per corner in function, shift and capture, netlist, SPEF and the SDC of each mode |
| `make signoff` | rebuilds everything, runs the sign-off command with its record, then the own checks, the equivalence of the signed-off netlist, the FIFO proofs and the view checks |
| `make own-checks`, `make check-views`, `make formal` | the project's own scripts one by one (the FIFO proofs take about 10 minutes) |
| `make capture-paths` | the worst capture path to every endpoint at FF, TT and SS on the sign-off's parasitics, counted and judged by class |
| `make capture-self-test` | the scan capture check of the own checks on a chain list with two flops swapped and on a netlist with one inverter made a buffer, each of which must fail for its own reason |
| `make abutment` | the kit's DRC deck on three engines stacked as the lane places them, with its self-test (about 30 minutes) |
| `make feeds`, `make feeds-worst` | the sign-off's IR check at each offset of a uniform 10 um M8 grid, or at the worst one (about 20 minutes an offset) |
| `make pictures` | the pictures of runs/ from the signed-off layout |
| `make breakdown` | the signed-off layout's power and area by class and its hold buffers by path and stage, from the sign-off's power results |

`.ci/run` installs what CI needs and calls `make ci`, which runs its suites
side by side on the cores that `nproc` reports (8 min 50 s for 10 suites on a
clean clone of 1f34b1d with 15 cores and HOME empty, recorded in r36-release;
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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.2, 1.1, 1.0.1 and 1.0,
  their views, figures, known misses and weaknesses.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
