# Colymbus-FDE engine

Colymbus-FDE is the frequency-domain equalizer engine of a direct-detection
single-sideband optical receiver. Each engine takes overlap-save blocks of 64
complex samples, removes chromatic dispersion with a programmed quadratic-phase
all-pass, applies one adaptive complex tap per bin (block LMS), and returns 24
PAM4 symbols with soft values per block. It is built in ASAP7 in three configurations, two speed grades with the core
clock at 1.0 GHz or 1.1 GHz and a compact derivative of the 1.1 GHz grade, with
an 830 MHz input clock and a 664 MHz output clock, 19 SRAM and regfile macros,
and scan in 16 chains.

![Standard cells by unit](runs/units.png)

The routed compact derivative (run r47-release): 234.36 x 117.18 um, input on the
west edge, output on the east edge, tap, spectra and phase macros in two
columns beside the per-bin and update logic. The gates are coloured by unit by
connectivity, an estimate (runs/README.rst); the core_clk tree is drawn in
[runs/clock_tree.png](runs/clock_tree.png) and the spare-cell groups in
[runs/spares.png](runs/spares.png).

## Configurations

Each configuration is one sign-off configuration with its own layout:

| Configuration | core_clk | Engines per lane | Die | Built from | Layout |
|---|---|---|---|---|---|
| `fde_engine` | 1.0 ns (1.0 GHz) | 36 | 251.10 x 125.55 um | commit 9b0f7b4 (release 1.3.1), extracted into `build/release-1.3.1/src` | release 1.3 with its metal-only change, `build/release-1.3.1/build` |
| `fde_engine_1100` | 0.909 ns (1.1 GHz) | 33 | 251.10 x 125.55 um | commit c906693 (release 1.4), extracted into `build/release-1.4/src` | `build/release-1.4/build` |
| `fde_engine_1100_c65` | 0.909 ns (1.1 GHz) | 33 | 234.36 x 117.18 um | `rtl/`, `constraints/fde_engine_1100.*.sdc` and the flow of this branch | its own floorplan, grid, trees, chains and spares, `build/fde_engine_1100_c65` |

The two 1.1 GHz configurations run the same RTL and constraints, which equal
those of release 1.3.1 but for the clock period, so all three are the same
engine cycle for cycle. The compact derivative is the 1.1 GHz grade laid out at
65% starting utilization in place of 56%: a die of 132 engines then takes
3.625 mm2 of engine area in place of 4.161 mm2 (release 1.4) and 4.540 mm2
(release 1.3.1, 144 engines). Its hand-off views name the cell
`fde_engine_1100_c65`; both grades' cells are named `fde_engine`. The design
files are `designs/<configuration>.json` and the locked limits
`signoff/<configuration>.limits.toml`. A later change to `rtl/` reaches only
the derivative (Colymbus-FDE engine plan, sections Speed grade 1.1 GHz and
Compact derivative).

## Status

Release 1.5 is commit 01dcf12. Its release run r47-release, `make signoff` as
one command on a clean clone of that commit beside the locked limits and
testbench (build/ and HOME empty), exited 0 in 9,251 s (2 h 34 min 11 s) and signed off all three
configurations:

- `fde_engine_1100_c65`, the compact derivative: **SIGNOFF PASS** (29 checks,
  the lock check and a frozen check of ports and pin order against release
  1.3.1 among them, in func, shift and capture), and every own script passed,
  the feed sweep (40 of 40 offsets within 1.3% per rail, worst 1.168% VDD and
  1.142% VSS) and its self-test, the capture paths and the abutment check
  among them. All goals hold: die 27,462 um2 (at most 27,463), 1.650 samples
  per ns, 152.90 pJ per core cycle, at 168.21 mW.
- `fde_engine_1100`, the 1.1 GHz grade, built wholly from the commit of
  release 1.4 (its DEF and netlist equal those of r44-release by digest):
  **SIGNOFF PASS** (29 checks) with the figures of r44-release, and every own
  script of that commit passed, with its capture paths and the abutment check
  of this branch.
- `fde_engine`, the 1.0 GHz grade, built wholly from the commit of release
  1.3.1 (DEF and netlist equal those of r41-release by digest): **SIGNOFF
  PASS** (29 checks) with the figures of r41-release, and every own script of
  that commit passed, with its capture paths and abutment check.

Commits after 01dcf12 change documents, run records, pictures and
runs/signoff.csv, the pin table's reading of a strap drawn in pieces (the
derivative's supply table in doc/pins.rst), the floorplan check's report of
the row density and the credit test's case list, which named the grade's design
file in place of the derivative's (both CI only); none of them changes a
layout.

Release 1.5 adds the compact derivative:

- The 1.1 GHz grade's netlist on 418 rows in place of 449: die 234.36 x
  117.18 um (27,462.3 um2, goal at most 27,463), 65.01% starting utilization.
  The rows outside the macros start 68.25% full against 57.93% in the grade,
  and the placement density is derived from that figure (0.77). A trial at
  global route (run r45-trial) met timing without overflow and with the forward
  FFT and the per-bin stage in their present stages, so the RTL is that of
  release 1.4 (plan, section Compact derivative).
- A power grid for any offset of a uniform 10 um M8 grid in the parent: the
  block holds at most 1.3% per rail at every offset, swept at 0.5 um in R0 and
  MX by `make feed-sweep` in the release run, so the parent keeps 0.7% and may
  use a uniform grid. M7 straps at 4.05 um run to the die edges; M5 over the
  macros is 0.312 um wide.
- Its own spares (115 groups), scan chains and trees, and hand-off views named
  `fde_engine_1100_c65`.
- `make signoff` signs off all three configurations, release 1.4 now built
  from its commit c906693, and runs every own script of each with the capture
  paths, the abutment check and the derivative's feed sweep; CI runs the tests
  of all three.

Open (release notes, section Release 1.5):

- The sweep judges 40 offsets. Runs at the offsets where the last strap of a
  net leaves the die (2.2 and 7.2 um, R0 and MX, design review CD-03) read up
  to 1.207% on VSS, within 1.3%, on the development build with the release
  layout by digest, outside the release run; offsets between samples were not
  run.
- The abutment check sees shapes, not nets: that the M7 straps meet net for net
  at the seams rests on their x in R0 and MX, for the parent's LVS to confirm.
  The derivative routes deeper into its margins than the grade (2 nets north,
  10 south down to 1.771 um).
- Setup at SS is +19.2 ps, 5.6 ps under the grade's; 3 fe_clk and 2 fec_clk
  flops have no spare flop of their own domain within 17 um.
- The build and sign-off name the derivative's cell `fde_engine`; its hand-off
  views are renamed and checked equal but for the name. Both grades' cells are
  named `fde_engine`, so a parent holding both must rename one.
- Release 1.4 keeps its 2.14% VDD at the 3.4 um feed offset; the releases' six
  feed offsets were not rerun in r47-release. The derivative's grid would be
  expected to serve the grade in a later base-layer release; not run on the
  grade's layout.
- Carried: credit return slack of 5 fec cycles at 1.1 GHz, capture one
  zero-delay pattern, scan-mode mutants set aside, padded scan hops, RVT scan
  flops untried, the third clock rule, the parent's own M8 drop, typical-only
  macro views, no register clock gates, and release 1.3.1's keep logic not
  scan-tested, depleted spares near cfg and its M1 except.

The release notes ([doc/release_notes.rst](doc/release_notes.rst)) list the
views, the figures and the known weaknesses. What changed to get here is in
runs/. The engine is one flat level, so flat timing across a hierarchy does not
arise.

## Targets of the compact derivative

Figures from the release run r47-release, `make signoff` on a clean clone of
commit 01dcf12: the sign-off command and the project's own scripts on the
layout of `fde_engine_1100_c65`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput | 48 samples per 32 cycles | 48.00 | bench at 0.909 ns, workload run |
| tap loop | at most 257 cycles | 252 | bench, status message |
| samples per ns | at least 1.65 | 1.650 (48 / 32 / 0.909) | sign-off, goals |
| energy per core cycle | at most 168.5 pJ | 152.90 pJ: 168.21 mW at TT on the workload (estimate: macros typical only) times 0.909 ns | sign-off, power and goals |
| die area | at most 27,463 um2 | 27,462.3 um2 (234.36 x 117.18 um) | sign-off, goals |
| starting utilization | 65% | 65.01% (cells with scan twins and macros over the core); starting row density 68.25%, placement density 0.77 | own checks; floorplan |
| standard-cell area | no goal | 13,838.61 um2, spares 229.71 um2 of it | sign-off; own checks |
| setup slack, SS, 5% OCV | at least 0 | +19.2 ps (func), +144.3 ps (shift), +144.3 ps (capture) | sign-off, slack |
| hold slack, SS, TT and FF, every mode | at least 0 | +9.3 ps (FF), +18.6 ps (TT), +30.9 ps (SS), the same in func, shift and capture | sign-off, slack |
| TT hold from the routed database, func / shift / capture | at least 0 | +18.66 / +18.66 / +18.66 ps; 0 endpoints within 10 ps in each | own checks, hold report |
| hold-buffer area, routed database | under 10% of standard-cell area | 1.10% (2,546 buffers, 152.19 um2 of 13,838.61 um2) | own checks, hold report |
| hold buffers by stage and mode | -- | clock trees 773, routing 1,772, ECO 1; func 788, shift 1,758, capture 0 | own checks, hold report |
| capture paths between trees or at ports | at least 0 | 262 endpoints in 5 classes, worst hold +13.0 ps (FF, a Gray pointer into its synchronizer) | make capture-paths |
| core_clk skew / insertion at SS, every sink | 80 ps / 350 ps | 31.3 ps / 325.3 ps (24.7 ps of margin) | own checks |
| fe_clk skew / insertion at SS | 80 ps / 350 ps | 5.0 ps / 185.8 ps (164.2 ps of margin) | own checks |
| fec_clk skew / insertion at SS | 80 ps / 350 ps | 14.2 ps / 273.0 ps (77.0 ps of margin) | own checks |
| Gray and credit bus bit-to-bit skew, SS | at most 500 ps | 133.4 ps worst (input write pointer) | own checks |
| SLVT share | at most 28% of cells | 11.14% | own checks |
| ports and pin order | those of release 1.3.1 | unchanged (frozen ports and pin_order, 0 changes) | sign-off, frozen |
| signals on M1 to M7 | M1 to M7 | M2 to M7 | flow settings, sign-off routing |
| static IR drop per rail, nominal feeds | at most 2% | 0.71% VDD, 1.08% VSS (7.57 mV) with the feeds of the integration notes | sign-off, ir |
| static IR drop per rail, every offset of a uniform 10 um M8 grid | at most 1.3% (the block's share) | 40 of 40 offsets (0 to 9.5 um, R0 and MX) within 1.3%: worst 1.168% VDD (8.17 mV, R0 7.5 um), 1.142% VSS (7.99 mV, MX 2.5 um); self-test on thinned north straps over the limit (R0 2.5 um: 8.24% VSS; MX 2.5 um: 1.53% VDD, 1.91% VSS) | make feed-sweep |
| clock-pin slew at TT | at most 60 ps | 28.47 ps | sign-off, clocks |
| DRC, LVS | no violation | 0, 0 | sign-off |
| cells | about 50,000; the locked ceiling of 100,000 is twice the plan's estimate | 79,194 at synthesis; 88,650 placed | sign-off, size |
| scan | 16 chains | 16 chains of 1,079 to 1,080, all shifted; one capture, 17,276 of 17,276 bits and 63,715 other bits equal | own checks |
| spare cells | every cell within 17 um of a group of each kind | 115 groups, 1,610 cells; farthest cell 16.25 um, 0 beyond | own checks, make spares |
| mutants, coverage | 85%, 90% | 100% caught (30 of 30, control 20 of 20); 100% lines, 99.68% branches | sign-off |
| views | LEF, Liberty, names, cell name | all pass; every view names `fde_engine_1100_c65`, the view GDS equals the signed-off one but for its top cell; Liberty within 6 ps at SS, TT, FF in function, shift and capture | view checks |
| FIFO proofs | every proof decided | 56 of 56 pass | own scripts, formal |
| equivalence | proved | RTL to synthesis (42 s) and synthesis to the layout's netlist (43 s) proved; sign-off equiv 17,524 of 17,524 registers | own scripts; sign-off |
| abutment | no new marker at the seams | 0 new (29,572 markers, stacked R0, MX, R0 and apart); self-test, middle copy moved 4.0 um, 43 new markers in 4 rules | make abutment |

Paths into and out of the macros are estimates, since the macros have a typical
view only.

## Targets of the 1.1 GHz grade

The 1.1 GHz grade is release 1.4 as built from its commit. Its figures are
those of its release run r44-release, `make signoff` on a clean clone of commit
c906693; feeds and abutment ran on a build of the same commit whose DEF and
netlist equal the release run's by digest. The release run r47-release built
it again from its commit, with the same DEF and netlist by digest, and its sign-off gave the same recorded figures (power 168.99 mW, setup +24.8 ps, hold
+8.7 ps, 13,885.03 um2).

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
| abutment | no new marker at the seams | 0 new (24,208 markers, stacked and apart); self-test, middle copy moved 4.0 um, 8 new markers in 4 rules (r47-release, the abutment check of this branch on the release 1.4 build) | make abutment |

Paths into and out of the macros are estimates, since the macros have a typical
view only.

## Targets of the 1.0 GHz grade

The 1.0 GHz grade is release 1.3.1 as built from its commit. Its figures are
those of its release run r41-release; the release runs r44-release and
r47-release built it again, with the same DEF and netlist by digest, and their
sign-offs gave the same recorded figures (power 153.59 mW, setup +28.9 ps, hold +8.6 ps, 13,813 um2).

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
| `make ci` | the test command: model tests, unit benches (the FIFO and engine control benches at the core_clk period of both speeds), the whole top-level bench at 0.909 ns (the RTL of both 1.1 GHz configurations) and of release 1.3.1 at 1.0 ns (`make bench`, `make bench-1.3.1`), the credit margin test at both periods (`make credits`), the FIFO proofs, the sign-off's lock, design and bench checks of the derivative with coverage and mutants, of release 1.3.1 on its tree, and the lock and design checks of release 1.4 on its tree with a check that its RTL equals the derivative's, synthesis, the derivative's flow through global placement with the floorplan check and the early sign-off, and equivalence of the synthesized and placed netlists with the RTL |
| `make place` | synthesis, floorplan, scan swap, global placement and scan stitching of the compact derivative |
| `make grt` | clock trees and global routing with its repairs, where a layout is judged before detailed routing |
| `make final`, `make gds` | clock trees, routing, finishing and the merged GDS |
| `make eco` | the ECO on the routed database (a pass-through where nothing is under its margins) |
| `make views` | the hand-off views, named `fde_engine_1100_c65`: GDS, LEF, Liberty per corner in function, shift and capture, netlist, SPEF and the SDC of each mode |
| `make signoff` | all three configurations as one command: the three builds side by side, then the sign-off command with its record for each configuration in turn, each beside the own scripts of another (own checks, capture self-test, equivalence of the signed-off netlist, FIFO proofs, view checks, spare-cell check, and for release 1.3.1 the mask report), then the capture paths and abutment of each and the derivative's feed sweep and its self-test; one summary line per configuration |
| `make release-1.3.1` | release 1.3.1 built from commit 9b0f7b4 in `build/release-1.3.1` (the base of release 1.3, synthesis, the metal-only change and the views), checked against the DEF and netlist of run r41-release by digest |
| `make release-1.4`, `make release-1.4-TARGET` | release 1.4 built from commit c906693 in `build/release-1.4`, checked against the DEF and netlist of run r44-release by digest, and a target of its tree on that build |
| `make release-1.3.1-TARGET` | a target of the release 1.3.1 tree on that build, for example `make release-1.3.1-breakdown` after `make signoff` |
| `make bench`, `make bench-1.3.1` | the whole top-level bench of the derivative's RTL (that of both 1.1 GHz configurations) at 0.909 ns, or of release 1.3.1 on its own RTL at 1.0 ns |
| `make credits` | the full-rate part of the top-level bench at pools and return delays on both sides of each grade's credit margin, both grades side by side, with the margins as figures ([tests/credits/README.rst](tests/credits/README.rst)) |
| `make own-checks`, `make check-views`, `make formal` | the project's own scripts one by one (the FIFO proofs take about 10 minutes) |
| `make capture-paths` | the worst capture path to every endpoint at FF, TT and SS on the sign-off's parasitics, counted and judged by class |
| `make capture-self-test` | the scan capture check of the own checks on a chain list with two flops swapped and on a netlist with one inverter made a buffer, each of which must fail for its own reason |
| `make abutment` | the kit's DRC deck on three engines stacked as the lane places them, with its self-test (about 30 minutes) |
| `make feed-sweep`, `make feed-sweep-self-test` | the sign-off's IR check at each of 40 offsets of a uniform 10 um M8 grid (0 to 9.5 um in 0.5 um steps, R0 and MX), each rail judged against the block's 1.3% share; the self-test thins the north M7 straps and must fail (about 16 minutes a run at one thread) |
| `make feeds`, `make feeds-worst` | the sign-off's IR check at the six feed offsets of the releases, or at the worst one |
| `make congestion-map CONGESTION_DEF=...` | the routing-congestion map of a global-routed DEF and its table by unit |
| `make spares` | the spare-cell check on the signed-off DEF and netlist and its self-test (part of `make signoff`) |
| `make spare-plan SPARE_LAYOUT=... [SPARE_KEEP=flow/spares.csv]` | plans the spare-cell groups from a layout and writes the inventory `flow/spares.csv` |
| `make tree-report TREE_DEF=... TREE_SPEF=...` | one stage's clock trees at SS: latest sink, skew, the paths of the latest sink and of every macro clock pin |
| `make pictures` | the pictures of runs/ from the signed-off layout |
| `make breakdown` | the signed-off layout's power and area by class and its hold buffers by path and stage, from the sign-off's power results |

`.ci/run` installs what CI needs and calls `make ci`, which runs its suites
side by side on the cores that `nproc` reports (7 min 30 s for the 14 suites
of the three configurations on a clean clone of 6be9e50 with 15 cores, HOME
empty and `env -i`, recorded in r47-release; 8 min 59 s for the 13 suites of
release 1.4, r44-release). `build/` holds every result and is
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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.5, 1.4, 1.3.1, 1.3, 1.2, 1.1, 1.0.1 and 1.0,
  their views, figures, known misses and weaknesses.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
