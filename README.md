# Colymbus-FDE engine

Colymbus-FDE is the frequency-domain equalizer engine of a direct-detection
single-sideband optical receiver. Each engine takes overlap-save blocks of 64
complex samples, removes chromatic dispersion with a programmed quadratic-phase
all-pass, applies one adaptive complex tap per bin (block LMS), and returns 24
PAM4 symbols with soft values per block. It is built in ASAP7 in two speed
grades, with the core clock at 1.0 GHz or 1.1 GHz, an 830 MHz input clock and a
664 MHz output clock, 19 SRAM and regfile macros, and scan in 16 chains.

![Standard cells by unit](runs/units.png)

The routed engine of the 1.1 GHz grade (run r44-release): 251.10 x 125.55 um,
input on the west edge, output on the east edge, tap, spectra and phase macros
in two columns beside the per-bin and update logic. The gates are coloured by
unit by connectivity, an estimate (runs/README.rst); the core_clk tree is drawn
in [runs/clock_tree.png](runs/clock_tree.png) and the spare-cell groups in
[runs/spares.png](runs/spares.png).

## Speed grades

Each grade is one sign-off configuration with its own layout:

| Configuration | core_clk | Engines per lane | Built from | Layout |
|---|---|---|---|---|
| `fde_engine` | 1.0 ns (1.0 GHz) | 36 | commit 9b0f7b4 (release 1.3.1), extracted into `build/release-1.3.1/src` with its RTL, constraints, synthesis and flow settings and patch | release 1.3 with its metal-only change, `build/release-1.3.1/build` |
| `fde_engine_1100` | 0.909 ns (1.1 GHz) | 33 | `rtl/`, `constraints/fde_engine_1100.*.sdc` and the flow of this branch | its own base layers, `build/fde_engine_1100` |

Both grades run the same RTL today: the RTL of `rtl/` equals that of release
1.3.1, so the grades are the same engine cycle for cycle, and the 1.1 GHz grade
is that RTL synthesized and laid out for 0.909 ns. A later change to `rtl/`
reaches only the 1.1 GHz grade. The design files are `designs/fde_engine.json`
and `designs/fde_engine_1100.json`, and the locked limits
`signoff/fde_engine.limits.toml` and `signoff/fde_engine_1100.limits.toml`.
A lane needs 33 engines of the 1.1 GHz grade in place of 36, so a die of four
lanes holds 132 in place of 144 (Colymbus-FDE engine plan, section Speed grade
1.1 GHz).

## Status

Release 1.4 is commit c906693. Its release run r44-release, `make signoff` as
one command on a clean clone of that commit beside the locked limits and
testbench (build/ and HOME empty), exited 0 in 64 min 4 s and signed off both
grades:

- `fde_engine_1100`, the new 1.1 GHz grade: **SIGNOFF PASS** (29 checks, the
  lock check and a frozen check of ports, pins, pin order and outline against
  release 1.3.1 among them, in func, shift and capture), and every own script
  passed. Both goals hold: 1.650 samples per ns (at least 1.65) and 153.61 pJ
  per core cycle (at most 168.5), at 168.99 mW.
- `fde_engine`, the 1.0 GHz grade, built wholly from the commit of release
  1.3.1 (its DEF and netlist equal those of r41-release by digest): **SIGNOFF
  PASS** (29 checks, the frozen check against release 1.3 among them) with the
  figures of r41-release, and every own script of that commit passed.

Commits after c906693 change documents, run records, pictures and
runs/signoff.csv, and the move of the abutment check's self-test (c518341),
which `make signoff` does not run.

Release 1.4 adds the 1.1 GHz grade on the same outline, pins and power grid:

- The grade is the RTL of release 1.3.1 synthesized and laid out for a core
  period of 0.909 ns. A trial (run r43-trial) found no endpoint below 0 ps on
  the routed layout, with the forward transform at +22.8 ps and the per-bin
  stage at +21.9 ps, so no RTL change and no new cycle was needed (plan,
  section Speed grade 1.1 GHz). The grade is the 1.0 GHz engine cycle for
  cycle, and the locked bench passes at 0.909 ns.
- A review of the grade's plan (design review, Speed grade review, SG-01 to
  SG-10) corrected the credit pool's arithmetic: the smallest pool is 15
  credits, and with 16 credits full rate holds for returns of up to 35 fec
  cycles at 1.1 GHz against 40 at 1.0 GHz. A new test (`make credits`)
  checks both sides of each bound. The unit benches of the FIFOs now run at
  both core periods.
- One spare group was added for coverage on the grade's placement (145 groups,
  2,030 cells).
- `make signoff` builds both grades side by side and signs off each; CI runs
  the tests of both, the bench of each at its own clock among them.

Open, with nothing of the sign-off failing (release notes, section Release 1.4):

- At the grade's power the block's drop with feeds at a uniform 10 um M8 grid
  offset by 3.4 um reads 2.14% on VDD (`make feeds` on a build of the release
  commit with the same layout). The signed-off feeds of the integration notes
  give 1.28% and 1.32%, and the notes forbid a uniform grid, but the margin of
  the sweep that release 1.3.1 had (1.95% at worst) is gone. No fix was tried
  in this release. The parent's share of the 2% falls to 4.77 mV on VSS, so a
  parent grid sized for the 1.0 GHz grade does not serve the 1.1 GHz grade
  (design review, SG-07).
- core_clk's latest sink at SS is 339.7 ps, 10.3 ps under the 350 ps limit
  (331.4 ps at 1.0 GHz); the Gray and credit buses reach 157.2 ps of skew
  (limit 500 ps).
- The credit return slack at 1.1 GHz is 5 fec cycles beyond the interface's
  30, half that of the 1.0 GHz grade.
- The 1.0 GHz grade keeps the open points of release 1.3.1: the keep logic is
  not tested by scan, SDFHx1, OAI22x1 and NAND2x1 spares are depleted near the
  configuration unit, and the frozen check's M1 item excepts the 19 nets of
  the patch.
- Both grades: 1 fe_clk and 22 fec_clk flops of the 1.1 GHz grade (8 and 22
  at 1.0 GHz) have no spare flop of their own domain within the rule; the
  capture check is one zero-delay pattern; the mutation check sets scan-mode
  mutants aside; the route stage pads most scan hops; RVT scan flops are
  untried; the flow proof's third clock rule, the abutment strips, the
  parent's own M8 drop, typical-only macro views and no register clock gates.

The release notes ([doc/release_notes.rst](doc/release_notes.rst)) list the
views, the figures and the known weaknesses. What changed to get here is in
runs/. The engine is one flat level, so flat timing across a hierarchy does not
arise.

## Targets of the 1.1 GHz grade

Figures from the release run r44-release, `make signoff` on a clean clone of
commit c906693: the sign-off command and the project's own scripts on the
layout of `fde_engine_1100`. Feeds and abutment ran on a build of the same
commit whose DEF and netlist equal the release run's by digest.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput | 48 samples per 32 cycles | 48.00 | bench at 0.909 ns, workload run |
| tap loop | at most 257 cycles | 252 | bench, status message |
| samples per ns | at least 1.65 | 1.650 (48 / 32 / 0.909) | sign-off, goals |
| energy per core cycle | at most 168.5 pJ | 153.61 pJ: 168.99 mW at TT on the workload (estimate: macros typical only) times 0.909 ns | sign-off, power and goals |
| standard-cell area | no goal; the outline is fixed | 13,885.03 um2, spares 289.63 um2 of it | sign-off; own checks |
| setup slack, SS, 5% OCV | at least 0 | +24.8 ps (func), +136.1 ps (shift), +136.1 ps (capture) | sign-off, slack |
| hold slack, SS, TT and FF, every mode | at least 0 | +8.7 ps (FF), +20.7 ps (TT), +33.5 ps (SS), the same in func, shift and capture | sign-off, slack |
| TT hold from the routed database, func / shift / capture | at least 0 | +21.34 / +21.34 / +21.34 ps; 0 endpoints within 10 ps in each | own checks, hold report |
| hold-buffer area, routed database | under 10% of standard-cell area | 1.01% (2,340 buffers, 139.76 um2 of 13,885.03 um2) | own checks, hold report |
| hold buffers by stage and mode | -- | clock trees 575, routing 1,762, ECO 3; func 546, shift 1,794, capture 0 | own checks, hold report |
| capture paths between trees or at ports | at least 0 | 262 endpoints in 5 classes, worst hold +17.2 ps (FF, port) | make capture-paths |
| core_clk skew / insertion at SS, every sink | 80 ps / 350 ps | 21.3 ps / 339.7 ps | own checks |
| fe_clk skew / insertion at SS | 80 ps / 350 ps | 2.6 ps / 177.4 ps | own checks |
| fec_clk skew / insertion at SS | 80 ps / 350 ps | 14.8 ps / 276.1 ps | own checks |
| Gray and credit bus bit-to-bit skew, SS | at most 500 ps | 157.2 ps worst (credit total) | own checks |
| SLVT share | at most 28% of cells | 13.39% | own checks |
| starting utilization | 56% | 56.34% of the fixed outline at the grade's floorplan (no spares) | own checks |
| outline, ports and pins | those of release 1.3.1 | die 251.10 x 125.55 um; ports, pin shapes, pin order and outline unchanged against release 1.3.1 | sign-off, goals and frozen |
| signals on M1 to M7 | M1 to M7 | M2 to M7 | flow settings, sign-off routing |
| static IR drop per rail | at most 2% | 1.28% VDD, 1.32% VSS (9.23 mV) with the feeds of the integration notes; at the six other feed offsets VDD reads up to 2.14% (3.4 um), over the limit, and VSS up to 1.91% | sign-off, ir; make feeds |
| clock-pin slew at TT | at most 60 ps | 27.95 ps | sign-off, clocks |
| DRC, LVS | no violation | 0, 0 | sign-off |
| cells | about 50,000; the locked ceiling of 100,000 is twice the plan's estimate | 79,194 at synthesis; 88,755 placed | sign-off, size |
| scan | 16 chains | 16 chains of 1,079 to 1,080, all shifted; one capture, 17,276 of 17,276 bits and 63,715 other bits equal | own checks |
| spare cells | every cell within 17 um of a group of each kind | 145 groups, 2,030 cells; farthest cell 15.98 um, 0 beyond | own checks, make spares |
| credit margin | full rate with 16 credits returned within 30 fec cycles | full rate up to a 35-cycle return; smallest pool 15 | make credits |
| mutants, coverage | 85%, 90% | 100% caught (30 of 30, control 20 of 20); 100% lines, 99.68% branches | sign-off |
| views | LEF, Liberty, names | all pass; Liberty within 6 ps at SS, TT, FF in function, shift and capture | view checks |
| FIFO proofs | every proof decided | 56 of 56 pass | own scripts, formal |
| abutment | no new marker at the seams | 0 new (24,208 markers, stacked and apart); self-test, middle copy moved 4.0 um, 8 new markers | make abutment |

Paths into and out of the macros are estimates, since the macros have a typical
view only.

## Targets of the 1.0 GHz grade

The 1.0 GHz grade is release 1.3.1 as built from its commit. Its figures are
those of its release run r41-release; the release run r44-release built it
again, with the same DEF and netlist by digest, and its sign-off gave the same
recorded figures (power 153.59 mW, setup +28.9 ps, hold +8.6 ps, 13,813 um2).

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput | 48 samples per 32 cycles | 48.00 | bench, workload run |
| tap loop | at most 257 cycles | 252 | bench, status message |
| power at the workload | at most 170 mW | 153.59 mW at TT (estimate: macros typical only), spares 0.37 mW of it | sign-off, power and goals; make breakdown |
| standard-cell area | at most 14,000 um2 | 13,813.27 um2, spares 287.63 um2 of it | sign-off, goals |
| setup slack, SS, 5% OCV | at least 0 | +28.9 ps (func), +146.1 ps (shift), +146.1 ps (capture) | sign-off, slack |
| hold slack, SS, TT and FF, every mode | at least 0 | +8.6 ps (FF, func and capture; shift +9.3), +19.0 ps (TT), +34.5 ps (SS) | sign-off, slack |
| TT hold from the routed database, func / shift / capture | at least 0 | +21.23 / +16.47 / +17.25 ps; 0 endpoints within 10 ps in each | own checks, hold report |
| hold-buffer area, routed database | under 10% of standard-cell area | 1.14% (2,602 buffers, 156.82 um2 of 13,813.27 um2) | own checks, hold report |
| hold buffers by stage and mode | -- | clock trees 821, routing 1,764, ECO 17 (release 1.3), metal-only change 0; func 688, shift 1,914, capture 0 | own checks, hold report |
| capture paths between trees or at ports | at least 0 | 262 endpoints in 5 classes, worst hold +9.3 ps (FF, port) | make capture-paths |
| core_clk skew / insertion at SS, every sink | 80 ps / 350 ps | 28.2 ps / 331.4 ps | own checks |
| fe_clk skew / insertion at SS | 80 ps / 350 ps | 6.5 ps / 183.4 ps | own checks |
| fec_clk skew / insertion at SS | 80 ps / 350 ps | 10.7 ps / 274.8 ps | own checks |
| Gray and credit bus bit-to-bit skew, SS | at most 500 ps | 120.6 ps worst | own checks |
| SLVT share | at most 28% of cells | 11.24% | own checks |
| starting utilization | 56% | 55.77% of the fixed outline, at the floorplan of RTL freeze (no spares) | own checks |
| outline | 2:1, fixed at RTL freeze | core 242.46 x 121.23 um, die 251.10 x 125.55 um (31,526 um2) | sign-off, goals |
| signals on M1 to M7 | M1 to M7 | M2 to M7 | flow settings, sign-off routing |
| static IR drop per rail | at most 2% | 1.17% VDD, 1.20% VSS (8.42 mV) with the feeds of the integration notes; six other feed offsets within 1.95% (release 1.3, r39-release) | sign-off, ir; make feeds |
| clock-pin slew at TT | at most 60 ps | 28.3 ps | sign-off, clocks |
| DRC, LVS | no violation | 0, 0 | sign-off |
| cells | about 50,000; the locked ceiling of 100,000 is twice the plan's estimate | 78,537 at synthesis of the new RTL; 88,399 placed, those of release 1.3 | sign-off, size |
| scan | 16 chains | 16 chains of 1,079 to 1,080, all shifted; one capture, 17,273 of 17,273 bits and 224 registers outside the chains equal, the 3 spare flops in use among them | own checks |
| metal-only change | base layers of release 1.3 | 0 cells added, removed, resized or moved; 19 nets rerouted; masks V1 to V6 and M2 to M7 | sign-off, frozen; make mask-report |
| spare cells | every cell within 17 um of a group of each kind | 144 groups, 2,006 cells left; kinds the change did not use within 15.98 um; depleted: SDFHx1 and OAI22x1 23.73 um (213 cells beyond), NAND2x1 18.01 um (18 cells) | own checks, make spares |
| mutants, coverage | 85%, 90% | 100% caught (30 of 30, control 20 of 20); 100% lines, 99.68% branches | sign-off |
| views | LEF, Liberty, names | all pass; Liberty within 6 ps at SS, TT, FF in function, shift and capture, reset ports and scan_clk tables included | view checks |
| FIFO proofs | every proof decided | 56 of 56 pass | own scripts, formal |
| abutment | no new marker at the seams | 0 new (24,706 markers, stacked and apart); self-test 4 new markers | make abutment |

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
| `make ci` | the test command: model tests, unit benches (the FIFO and engine control benches at the core_clk period of both grades), the whole top-level bench of both grades (`make bench`, `make bench-1.3.1`), the credit margin test of both grades (`make credits`), the FIFO proofs, the sign-off's lock, design and bench checks of both grades with coverage and mutants of the 1.1 GHz grade, synthesis, the flow through global placement with the floorplan check and the early sign-off, and equivalence of the synthesized and placed netlists with the RTL |
| `make place` | synthesis, floorplan, scan swap, global placement and scan stitching of the 1.1 GHz grade |
| `make final`, `make gds` | clock trees, routing, finishing and the merged GDS |
| `make eco` | the ECO on the routed database (a pass-through where nothing is under its margins) |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner in function, shift and capture, netlist, SPEF and the SDC of each mode |
| `make signoff` | both grades as one command: release 1.3.1 and the 1.1 GHz grade are built side by side, then the sign-off command runs with its record for `fde_engine` and after it for `fde_engine_1100`, each beside the own scripts of the other grade (own checks, capture self-test, equivalence of the signed-off netlist, FIFO proofs, view checks, spare-cell check, and for release 1.3.1 the mask report); one summary line per grade |
| `make release-1.3.1` | release 1.3.1 built from commit 9b0f7b4 in `build/release-1.3.1` (the base of release 1.3, synthesis, the metal-only change and the views), checked against the DEF and netlist of run r41-release by digest |
| `make release-1.3.1-TARGET` | a target of the release 1.3.1 tree on that build, for example `make release-1.3.1-breakdown` after `make signoff` |
| `make bench`, `make bench-1.3.1` | the whole top-level bench of the 1.1 GHz grade at 0.909 ns, or of release 1.3.1 on its own RTL at 1.0 ns |
| `make credits` | the full-rate part of the top-level bench at pools and return delays on both sides of each grade's credit margin, both grades side by side, with the margins as figures ([tests/credits/README.rst](tests/credits/README.rst)) |
| `make own-checks`, `make check-views`, `make formal` | the project's own scripts one by one (the FIFO proofs take about 10 minutes) |
| `make capture-paths` | the worst capture path to every endpoint at FF, TT and SS on the sign-off's parasitics, counted and judged by class |
| `make capture-self-test` | the scan capture check of the own checks on a chain list with two flops swapped and on a netlist with one inverter made a buffer, each of which must fail for its own reason |
| `make abutment` | the kit's DRC deck on three engines stacked as the lane places them, with its self-test (about 30 minutes) |
| `make feeds`, `make feeds-worst` | the sign-off's IR check at each offset of a uniform 10 um M8 grid, or at the worst one (about 20 minutes an offset) |
| `make spares` | the spare-cell check on the signed-off DEF and netlist and its self-test (part of `make signoff`) |
| `make spare-plan SPARE_LAYOUT=... [SPARE_KEEP=flow/spares.csv]` | plans the spare-cell groups from a layout and writes the inventory `flow/spares.csv` |
| `make tree-report TREE_DEF=... TREE_SPEF=...` | one stage's clock trees at SS: latest sink, skew, the paths of the latest sink and of every macro clock pin |
| `make pictures` | the pictures of runs/ from the signed-off layout |
| `make breakdown` | the signed-off layout's power and area by class and its hold buffers by path and stage, from the sign-off's power results |

`.ci/run` installs what CI needs and calls `make ci`, which runs its suites
side by side on the cores that `nproc` reports (8 min 59 s for the 13 suites
of both grades on a clean clone of a022533 with 15 cores and HOME empty, with
a DRC run of one thread beside it, recorded in r44-release; 9 min 41 s for
10 suites of release 1.3.1, r41-release). `build/` holds every result and is
never committed.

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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.4, 1.3.1, 1.3, 1.2, 1.1, 1.0.1 and 1.0,
  their views, figures, known misses and weaknesses.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
