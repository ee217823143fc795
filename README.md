# Colymbus-FDE engine

Colymbus-FDE is the frequency-domain equalizer engine of a direct-detection
single-sideband optical receiver. Each engine takes overlap-save blocks of 64
complex samples, removes chromatic dispersion with a programmed quadratic-phase
all-pass, applies one adaptive complex tap per bin (block LMS), and returns 24
PAM4 symbols with soft values per block. It is built in ASAP7 with the core
clock at 1.0 GHz or 1.1 GHz, an 830 MHz input clock and a 664 MHz output clock,
19 SRAM and regfile macros, and scan in 16 chains. Release 1.7 lays out both
current engines again with two RTL faults mended: a block cancelled by an input
reset no longer updates the taps, and a receiver's pool of any size keeps the
output running.

![Standard cells by unit, release 1.7](runs/r52-release-units.png)

The routed layout of `fde_engine`, release 1.7, in run r52-release: 251.10 x
125.55 um, input on the west edge, output on the east edge, the macros where
releases 1.3 to 1.6 have them. The gates are coloured by unit by connectivity,
an estimate (Runs, section Pictures). The derivative's picture from the same
run is `runs/r52-release-c65-units.png`.

## Configurations

Each configuration is one sign-off configuration with its own layout. Release
1.7 holds the two current engines:

| Configuration | Release | core_clk | Engines per lane | Die | Built from | Use |
|---|---|---|---|---|---|---|
| `fde_engine` | 1.7 | 1.0 ns (1.0 GHz) | 36 | 251.10 x 125.55 um | `rtl/`, `constraints/fde_engine.*.sdc` and the flow of this branch, in `build/fde_engine` | current at 1.0 GHz |
| `fde_engine_1100_c65` | 1.7 | 0.909 ns (1.1 GHz) | 33 | 234.36 x 117.18 um | `rtl/` with the flow, constraints and settings of commit 01dcf12 (release 1.5), in `build/derivative` | current at 1.1 GHz |
| `fde_engine_1100` | 1.4 | 0.909 ns (1.1 GHz) | 33 | 251.10 x 125.55 um | commit c906693, in `build/release-1.4` | kept for its parents, superseded for new ones; has both faults (section Status); open: 2.14% on VDD when fed at the 3.4 um offset |
| `fde_engine_1_3_1` | 1.3.1 | 1.0 ns (1.0 GHz) | 36 | 251.10 x 125.55 um | commit 9b0f7b4 (release 1.3 with its metal-only change), in `build/release-1.3.1` | kept buildable for the parents of release 1.3.1; has both faults (section Status) |

All four are the same engine cycle for cycle, but for the two faults that
releases 1.3.1 and 1.4 keep. Both configurations of release 1.7 run the RTL of
`rtl/`, and release 1.3.1 has the function of release 1.4 with its keep bit
added in metal. `fde_engine` takes the constraints of release 1.3.1 unchanged.
The derivative has the timing, ports and pin order of release 1.4 on a smaller
outline, so a new parent at 1.1 GHz takes the derivative. `fde_engine` keeps
the outline, the pins, the pin order and the M7 strap centres of release 1.3.1,
so a parent of release 1.3.1 can take it in place of that cell (Integration
notes, section From release 1.3.1 to release 1.7). The cells of releases 1.3.1,
1.4 and `fde_engine` of release 1.7 are all named `fde_engine`, and the
derivative's `fde_engine_1100_c65`. A die of four lanes takes 4.540 mm2 of
engine area with 144 engines at 1.0 GHz and 3.625 mm2 with 132 derivatives.
The design files are `designs/<configuration>.json` and the locked limits
`signoff/<configuration>.limits.toml`.

## Status

Release 1.7 is commit e61e197. Its release run r52-release, `make signoff` as
one command on a clean clone of that commit beside the locked limits and
testbench (build/ and HOME empty), exited 0 in
7,289 s (2 h 1 min 29 s):

- `fde_engine`, release 1.7: **SIGNOFF PASS** (29 checks, the
  lock check and a frozen check of ports, pin shapes, pin order and outline
  against release 1.3.1 among them, in func, shift and capture). Own scripts,
  capture paths, abutment with the strap check at the seams, feed sweep and
  its self-test: all passed. Power 154.66 mW (at most 170) and standard-cell
  area 13,865.78 um2 (at most 14,000).
- `fde_engine_1100_c65`, release 1.7: **SIGNOFF PASS** (29 checks,
  the lock check and a frozen check of ports and pin order against release
  1.3.1 among them). Own scripts in its tree, capture paths, abutment, feed
  sweep and its self-test: all passed. Die 27,462.3 um2 (at most 27,463),
  1.650 samples per ns, 152.97 pJ per core cycle (at most 168.5).
- `fde_engine_1_3_1` and `fde_engine_1100`, built from 9b0f7b4 and c906693:
  DEF and netlist equal to those of r41-release and r44-release by digest.
  Their sign-offs of those runs stand for them and were not run again.

A first try on a clean clone of 562ee26 built the same layouts by digest and
passed both sign-offs. It failed the derivative's FIFO-proof script, whose
credit-leak mutant no longer applied to the mended RTL, and the abutment
self-test of `fde_engine`, whose 4.0 um move overlapped margins that hold no
signal wire; commits 4b7d7ff and e61e197 mend both (runs, r52-release).

Commits after e61e197 change documents, run records, pictures,
`runs/signoff.csv` (the run's record) and a comment of the CI script; no
layout changes.

Closed in release 1.7 (figures of run r52-release on commit e61e197 unless another run is named):

- A block cancelled by an input reset no longer updates the taps. The tap
  update takes the cancel bit from the slot tokens, which run on the core
  clock, for its read, its tap write, its completion and its saturation flag,
  and keeps no state of the gated error-path clock that is read after that
  clock starts again. The datapath's unit bench runs a cancelled adapting
  block followed seven slots later by an adapting block, with its clock gate
  modelled as the engine's: it failed on the RTL before the mend (867 failed
  checks: 21 tap writes and a completion for each cancelled block) and passes
  now (`make -C tests/unit datapath`, CI's unit suite).
- No receiver pool stops or slows the output. The engine holds at most 991
  credits and ignores a credit that arrives while it holds 991, so the room
  (32 plus the credits held less the beats in flight) never wraps its 10 bits.
  The output FIFO's control bench runs pools of 992, 1,000, 1,024 and 2,048 at
  full rate, idle and at full rate again, at both core periods: all 8 runs
  failed on the RTL before the mend and pass now (CI's control suite).
- Both current configurations laid out again with both mends by their own
  flows: `fde_engine` by the flow of release 1.6 with the spare groups planned
  again (169 groups), the derivative by the flow of release 1.5. Both pass
  the sign-off (SIGNOFF PASS, 29 checks each) with every own script, capture
  paths, abutment and feed sweeps (sections below).

Open in release 1.7 (release notes, section Release 1.7):

- Releases 1.3.1 and 1.4, kept for their parents, have both faults: a block
  cancelled by an input reset whose slot is followed seven slots later by an
  adapting block writes wrong taps and sets the loop latency, and a receiver
  pool of 992 credits or more lowers the rate or stops the output. A parent of
  either must keep its pool at 991 credits or fewer and must not rely on the
  taps after an input reset that cancels an adapting block; or it takes release
  1.7.
- The feed sweeps of release 1.7 ran at the offsets where the whole sweeps of
  releases 1.6 and 1.5 (r50-release, r47-release) read their worst drops, on
  the same grids; the other offsets were not run again.
- The derivative keeps release 1.5's spare rule, which judges every cell
  against a group of each kind (passed). Its fe_clk and fec_clk flops are not
  judged against a spare flop of their own domain: 6 fe_clk flops lie beyond 17 um of one (farthest 143.26 um) and 22 fec_clk flops (farthest 81.05 um), against 3 and 2 in release 1.5.
- The spare groups of `fde_engine` were added over three development layouts
  until its own-domain rule held; the output FIFO's room cluster and the reset
  synchronizers moved by up to 45 um between those placements.
- The derivative's signal wires come to 1.040 um of its south edge (1.771 um
  in release 1.5), by wire centre lines; its abutment check passed.
- Carried: the sweep feeds one engine alone and no column of engines with
  joined straps or mixed releases was analysed; the core_clk tree moves with
  placement; the cells of releases 1.3.1, 1.4 and 1.7 share the name
  `fde_engine`; release 1.4's 2.14% on VDD at the 3.4 um feed offset; credit
  return slack of 5 fec cycles at 1.1 GHz; capture one zero-delay pattern;
  scan-mode mutants set aside; padded scan hops; RVT scan flops untried; the
  third clock rule; the parent's own M8 drop; typical-only macro views; no
  register clock gates; release 1.3.1's keep logic outside scan, depleted
  spares near the configuration unit and M1 except.

The release notes ([doc/release_notes.rst](doc/release_notes.rst)) list the
views, the figures and the known weaknesses. What changed to get here is in
runs/. The engine is one flat level, so flat timing across a hierarchy does not
arise.

## Targets of release 1.7

Figures from the release run r52-release, `make signoff` on a clean clone of
commit e61e197: the sign-off command and the project's own scripts on the
layout of `fde_engine`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput | 48 samples per 32 cycles | 48 | bench, workload run |
| tap loop | at most 257 cycles | 252 | bench, status message |
| power at the workload | at most 170 mW | 154.66 mW at TT (estimate: macros typical only), spares 0.42 mW of it | sign-off, power and goals; make breakdown |
| standard-cell area | at most 14,000 um2 | 13,865.78 um2, spares 337.57 um2 of it | sign-off, goals; make breakdown |
| setup slack, SS, 5% OCV | at least 0 | +30.7 ps (func), +178.2 ps (shift), +178.2 ps (capture) | sign-off, slack |
| hold slack, SS, TT and FF, every mode | at least 0 | +8.3 ps (FF; shift +8.4), +19.9 ps (TT), +33.4 ps (SS) | sign-off, slack |
| TT hold from the routed database, func / shift / capture | at least 0 | +20.28 / +20.28 / +20.28 ps; 0 endpoints within 10 ps | own checks, hold report |
| hold-buffer area, routed database | under 10% of standard-cell area | 1.12% (2,573 buffers, 155.31 um2) | own checks, hold report |
| hold buffers by stage and mode | -- | clock trees 803, routing 1,768, ECO 2; func 751, shift 1,822, capture 0 | own checks, hold report |
| capture paths between trees or at ports | at least 0 | 262 ends in 5 classes, worst hold +8.4 ps at FF (a scan input to its first flop) | make capture-paths |
| core_clk skew / insertion at SS, every sink | 80 ps / 350 ps | 25.65 ps / 337.93 ps | own checks |
| fe_clk skew / insertion at SS | 80 ps / 350 ps | 7.59 ps / 199.21 ps | own checks |
| fec_clk skew / insertion at SS | 80 ps / 350 ps | 5.67 ps / 261.79 ps | own checks |
| Gray and credit bus bit-to-bit skew, SS | at most 500 ps | 140.48 ps worst (input read pointer) | own checks |
| SLVT share | at most 28% of cells | 11.48% | own checks |
| starting utilization | 56% | 55.87% of the fixed outline (no spares) | own checks |
| outline, ports and pins | those of release 1.3.1 | die 251.10 x 125.55 um, 31,525.6 um2; frozen check PASS, 4 of 4 items | sign-off, goals and frozen |
| M7 supply straps | every strap of release 1.3.1 on a strap of its own net, none on the other | 45 of 45 straps per net on a strap of their net, 0 on the other, smallest margin 0.272 um | view checks, pin table |
| signals on M1 to M7 | M1 to M7 | M2 to M7 | flow settings, sign-off routing |
| static IR drop per rail, nominal feeds | at most 2% | 0.65% VDD (4.55 mV), 0.61% VSS (4.27 mV) with the feeds of the integration notes (1,157 VDD and 1,080 VSS points) | sign-off, ir |
| static IR drop per rail at the offsets of the worst drops of a uniform 10 um M8 grid | at most 8.2 mV on VDD and 8.4 mV on VSS (the block's share) | 9 of 9 runs read, 0 over a limit; worst VDD 6.953 mV (0.993%) at R0 5.56 um (MX 9.99 um the same), worst VSS 6.623 mV (0.946%) at release 1.3.1's crossings alone (OLD-2.5), on the uniform grid 5.760 mV at R0 0.56 um; the whole sweep of release 1.6 (r50-release, 49 runs) on the same grid stands for the other offsets; self-test on thinned north straps R0 5.56 um 46.52 / 12.94 mV, MX 4.99 um 8.57 / 31.22 mV, both runs over, as they must be | make feed-sweep at the strap ends and OLD-2.5 |
| clock-pin slew at TT | at most 60 ps | 23.67 ps | sign-off, clocks |
| DRC, LVS | no violation | 0 / 0 | sign-off |
| cells | about 50,000; the locked ceiling of 100,000 is twice the plan's estimate | 78,511 at synthesis; 88,639 placed | sign-off, size |
| scan | 16 chains, the keep registers in them | 16 chains of 1,079 to 1,080 flops shifted; the keep registers in chain 11; capture 17,276 of 17,276 bits and 63,715 other bits equal | own checks |
| spare cells | every cell within 17 um of a group of each kind; every fe_clk and fec_clk flop within 17 um of a spare flop of its domain | 169 groups, 2,366 cells; farthest cell 15.74 um; farthest fe_clk and fec_clk flops from a group of their domain 11.93 um and 10.15 um | own checks, make spares |
| mutants, coverage | 85%, 90% | mutants 100% and control mutants 100%; coverage 100% of lines, 99.67% of branches | sign-off |
| credit margin | full rate with 16 credits returned within 30 fec cycles; any larger pool | margin 40 fec cycles, smallest pool 15 (make credits on commit e61e197); pools of 992, 1,000, 1,024 and 2,048 at full rate with no beat lost (control bench, both periods) | make credits; control bench |
| views | LEF, Liberty, names, pin table | cell names (21 files), GDS (37 layers, 0 differences), LEF, Liberty (3 corners within 6 ps), names (12 sessions), pin table: all passed | view checks |
| FIFO proofs | every proof decided | 56 of 56 | own scripts, formal |
| equivalence | proved | synthesis and routed netlists EQUIVALENT (36 s, 38 s); the sign-off's equiv and rtl checks passed | own scripts; sign-off |
| abutment | no new marker at the seams; straps meet net for net | 0 new markers (31,130 stacked and apart); self-test with the middle copy moved 6.0 um, 119,373 new markers in 67 rules; strap check at the seams 178 VDD and 180 VSS straps meet their net at each of 2 seams, none another; its self-test 3 of 3 | make abutment |

Paths into and out of the macros are estimates, since the macros have a typical
view only.

## Targets of release 1.7, the compact derivative

Figures from the release run r52-release, `make signoff` on a clean clone of
commit e61e197: the sign-off command and the project's own scripts on the
layout of `fde_engine_1100_c65`, run in its tree (`make derivative-TARGET`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput | 48 samples per 32 cycles | 48 | bench at 0.909 ns, workload run |
| tap loop | at most 257 cycles | 252 | bench, status message |
| samples per ns | at least 1.65 | 1.650 (48 / 32 / 0.909) | sign-off, goals |
| energy per core cycle | at most 168.5 pJ | 152.97 pJ: 168.28 mW at TT on the workload (estimate: macros typical only) times 0.909 ns | sign-off, power and goals |
| die area | at most 27,463 um2 | 27,462.3 um2 (234.36 x 117.18 um) | sign-off, goals |
| starting utilization | 65% | 64.73% (cells with scan twins and macros over the core) | own checks |
| standard-cell area | no goal | 13,806.94 um2, spares 229.71 um2 of it | sign-off; own checks |
| setup slack, SS, 5% OCV | at least 0 | +23.2 ps (func), +157.5 ps (shift), +157.5 ps (capture) | sign-off, slack |
| hold slack, SS, TT and FF, every mode | at least 0 | +9.4 ps (FF; shift +12.1), +19.7 ps (TT), +35.1 ps (SS) | sign-off, slack |
| TT hold from the routed database, func / shift / capture | at least 0 | +22.26 / +18.59 / +18.81 ps; 0 endpoints within 10 ps in each | own checks, hold report |
| hold-buffer area, routed database | under 10% of standard-cell area | 1.10% (2,532 buffers, 152.33 um2) | own checks, hold report |
| hold buffers by stage and mode | -- | clock trees 776, routing 1,753, ECO 3; func 631, shift 1,901, capture 0 | own checks, hold report |
| capture paths between trees or at ports | at least 0 | 262 ends in 5 classes, worst hold +12.1 ps at FF (a scan input to its first flop) | make derivative-capture-paths |
| core_clk skew / insertion at SS, every sink | 80 ps / 350 ps | 17.49 ps / 319.97 ps | own checks |
| fe_clk skew / insertion at SS | 80 ps / 350 ps | 4.10 ps / 188.11 ps | own checks |
| fec_clk skew / insertion at SS | 80 ps / 350 ps | 7.63 ps / 273.48 ps | own checks |
| Gray and credit bus bit-to-bit skew, SS | at most 500 ps | 154.29 ps worst (output write pointer) | own checks |
| SLVT share | at most 28% of cells | 11.48% | own checks |
| ports and pin order | those of release 1.3.1 | unchanged (frozen ports and pin_order, 0 changes) | sign-off, frozen |
| signals on M1 to M7 | M1 to M7 | M2 to M7 | flow settings, sign-off routing |
| static IR drop per rail, nominal feeds | at most 2% | 0.70% VDD (4.93 mV), 1.08% VSS (7.57 mV) with the feeds of the integration notes | sign-off, ir |
| static IR drop per rail at the offsets of the worst drops of a uniform 10 um M8 grid | at most 1.3% (the block's share) | 4 of 4 runs read, 0 over 1.3%; worst VDD 1.168% (8.18 mV) at R0 7.5 um, worst VSS 1.206% (8.44 mV) at MX 2.2 um; the whole sweep of release 1.5 (r47-release, 40 runs) on the same grid stands for the other offsets; self-test on thinned north straps R0 2.5 um 8.245% VSS, MX 2.5 um 1.532% VDD and 1.912% VSS, both runs over, as they must be | make derivative-feed-sweep at 2.2 and 7.5 um in R0 and MX |
| clock-pin slew at TT | at most 60 ps | 28.48 ps | sign-off, clocks |
| DRC, LVS | no violation | 0, 0 | sign-off |
| cells | about 50,000; the locked ceiling of 100,000 is twice the plan's estimate | 79,041 at synthesis; 88,257 placed | sign-off, size |
| scan | 16 chains | 16 chains of 1,079 to 1,080, all shifted; one capture, 17,276 of 17,276 bits and 63,715 other bits equal | own checks |
| spare cells | every cell within 17 um of a group of each kind | 115 groups, 1,610 cells; farthest cell 16.87 um, 0 beyond | own checks, make derivative-spares |
| mutants, coverage | 85%, 90% | 100% caught, control 100%; 100% lines, 99.67% branches | sign-off |
| credit margin | full rate with 16 credits returned within 30 fec cycles; any larger pool | margin 35 fec cycles, smallest pool 15 at 0.909 ns (make credits on commit e61e197); pools of 992, 1,000, 1,024 and 2,048 at full rate with no beat lost (control bench, both periods) | make credits; control bench |
| views | LEF, Liberty, names, cell name | all pass; every view names `fde_engine_1100_c65`, the view GDS equals the signed-off one but for its top cell (37 layers, 0 differences); Liberty within 6 ps at SS, TT, FF in function, shift and capture | view checks |
| FIFO proofs | every proof decided | those of `rtl/`, 56 of 56, with the scripts of `fde_engine` | own scripts, formal |
| equivalence | proved | RTL to synthesis (44 s) and synthesis to the layout's netlist (31 s) EQUIVALENT; the sign-off's equiv and rtl checks passed | own scripts; sign-off |
| abutment | no new marker at the seams | 0 new markers (29,492 stacked and apart); self-test with the middle copy moved 4.0 um, 64 new markers in 7 rules | make derivative-abutment |

Paths into and out of the macros are estimates, since the macros have a typical
view only.

## Targets of release 1.4

Release 1.4 is the 1.1 GHz grade `fde_engine_1100` as built from its commit,
kept for its parents and superseded for new ones by the derivative. It has
both faults that release 1.7 mends (section Status). Its figures are
those of its release run r44-release, `make signoff` on a clean clone of commit
c906693; feeds and abutment ran on a build of the same commit whose DEF and
netlist equal the release run's by digest. The release run r47-release built
it again from its commit, with the same DEF and netlist by digest, and its sign-off gave the same recorded figures (power 168.99 mW, setup +24.8 ps, hold
+8.7 ps, 13,885.03 um2). The release runs r50-release and r52-release built
it again and checked it by digest only. The targets named are those of commit
c906693.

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
| static IR drop per rail | at most 2% | 1.28% VDD, 1.32% VSS (9.23 mV) with the feeds of the integration notes; at the six other feed offsets VDD reads up to 2.14% (3.4 um), over the limit, and VSS up to 1.91% | sign-off, ir; make feeds of its commit |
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

## Targets of release 1.3.1

Release 1.3.1 is the 1.0 GHz engine `fde_engine_1_3_1` as built from its
commit, kept for its parents. It has both faults that release 1.7 mends
(section Status). Its figures are those of its release run r41-release. The
release runs r44-release and r47-release built it again, with the same DEF and
netlist by digest, and their sign-offs gave the same recorded figures (power
153.59 mW, setup +28.9 ps, hold +8.6 ps, 13,813 um2). The release runs
r50-release and r52-release built it again and checked it by digest only. The
targets named are those of commit 9b0f7b4.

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
| static IR drop per rail | at most 2% | 1.17% VDD, 1.20% VSS (8.42 mV) with the feeds of the integration notes; six other feed offsets within 1.95% (release 1.3, r39-release) | sign-off, ir; make feeds of its commit |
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
| `make ci` | the test command, 17 suites side by side: model tests (`model`), unit benches of the datapath, the transforms and the memories, and control benches of the FIFOs and engine control at the core_clk period of both speeds (`unit`, `control`), the whole top-level bench of `rtl/` at 1.0 ns and at 0.909 ns, of release 1.3.1 at 1.0 ns and of release 1.4 at 0.909 ns (`bench`, `bench-1100`, `bench-1.3.1`, `bench-1.4`), the credit margin test at both periods (`credits`), the FIFO proofs (`formal`), the sign-off's lock, design and bench checks of `fde_engine` with coverage and mutants (`signoff`), the lock and design checks of the derivative and of each kept release (`signoff-1100`, `signoff-1.3.1`, `signoff-1.4`), synthesis, the flow through global placement with the floorplan check and the early sign-off (`synthesis`, `flow`), and equivalence of the synthesized and placed netlists with the RTL (`equivalence-synth`, `equivalence-place`) |
| `make place` | synthesis, floorplan with the power grid and its design check, scan swap, global placement and scan stitching of `fde_engine` |
| `make grt` | clock trees and global routing with its repairs, where a layout is judged before detailed routing |
| `make final`, `make gds` | clock trees, routing, finishing and the merged GDS |
| `make eco` | the ECO on the routed database (a pass-through where nothing is under its margins) |
| `make views` | the hand-off views of `fde_engine`: GDS, LEF, Liberty per corner in function, shift and capture, netlist, SPEF and the SDC of each mode |
| `make derivative` | the derivative of release 1.7: commit 01dcf12 extracted into `build/derivative/src` with `rtl/` of this tree in place of its own, built through its views at 4 threads and checked against its committed feed points |
| `make derivative-TARGET` | a target of the derivative's tree on its build, for example `make derivative-spares` or `make derivative-capture-paths` |
| `make signoff` | release 1.7 and the kept releases as one command: the builds (`fde_engine`, release 1.3.1 and the derivative side by side, then release 1.4), each kept release checked against its release run by digest; the sign-off command with its record on `fde_engine` and then on the derivative, each beside its own scripts (own checks, capture self-test, equivalence of the signed-off netlist, view checks, spare-cell check, and the FIFO proofs of `rtl/` once, with `fde_engine`); then capture paths, abutment, feed-sweep self-tests and feed sweeps of both at the offsets of their worst drops; one summary line per configuration |
| `make release-1.3.1`, `make release-1.4`, `make release-1.5` | a release built from its commit (9b0f7b4, c906693, 01dcf12) in `build/release-X`, checked against the DEF and netlist of r41-release, r44-release or r47-release by digest and against its committed feed points; release 1.5 is superseded by the derivative of release 1.7 and not built by `make signoff` |
| `make release-X-TARGET` | a target of a release's tree on that build, for example `make release-1.4-spares` |
| `make bench`, `make bench-1100`, `make bench-1.3.1`, `make bench-1.4` | the whole top-level bench of `rtl/` at 1.0 ns or 0.909 ns, or of release 1.3.1 or 1.4 on its own RTL at its own period |
| `make credits` | the full-rate part of the top-level bench at pools and return delays on both sides of each period's credit margin, `rtl/` at 1.0 ns and 0.909 ns side by side ([tests/credits/README.rst](tests/credits/README.rst)) |
| `make own-checks`, `make check-views`, `make formal` | the project's own scripts one by one (the FIFO proofs take about 10 minutes); the view checks write the pin table again and compare the supply straps with release 1.3.1's |
| `make capture-paths` | the worst capture path to every endpoint at FF, TT and SS on the sign-off's parasitics, counted and judged by class |
| `make capture-self-test` | the scan capture check of the own checks on a chain list with two flops swapped and on a netlist with one inverter made a buffer, each of which must fail for its own reason |
| `make abutment` | the kit's DRC deck on three engines stacked as the lane places them, with its self-test, and the check that the M7 straps meet net for net at the seams with its own self-test (`make abutment-straps`); about 30 minutes |
| `make feed-sweep` | the sign-off's IR check on `fde_engine` fed alone at each offset of a uniform 10 um M8 grid: R0 at 0 to 9.5 um and MX at 0.25 to 9.75 um in 0.5 um steps, the strap-end offsets read from the layout (0.56, 4.99, 5.56 and 9.99 um in both orientations), and release 1.3.1's crossings alone (OLD-2.5), 49 runs; each rail judged against 8.2 mV (VDD) and 8.4 mV (VSS) from the run's report, a missing or unread figure failing; each run at two threads. `make signoff` runs the strap ends and OLD-2.5 alone (`FEED_SWEEP_R0_OFFSETS= FEED_SWEEP_MX_OFFSETS=`), four at a time, and `make derivative-feed-sweep` the derivative's sweep of its own tree at 2.2 and 7.5 um in R0 and MX (`FEED_SWEEP_OFFSETS=2.2 7.5`), two at a time |
| `make feed-sweep-self-test` | the sweep on a copy with the north 40 um of the M7 straps thinned to 32 nm, at R0 5.56 and MX 4.99 um; every run must be over a limit and each rail over in at least one (the derivative's, `make derivative-feed-sweep-self-test`, at R0 2.5 and MX 2.5 um) |
| `make grid-check-self-test` | the floorplan stage's grid check on the floorplan database (must pass) and on copies damaged in memory (must fail): a companion strap removed or moved 10 nm, a strap short of the north edge, a strap added |
| `make drop-estimate`, `make drop-sweep` | the router's own static drop analysis of a layout at any stage at listed offsets or at 0 to 9.5 um in 0.5 um steps in R0 and MX, scaled by the calibration on release 1.3.1's sign-off; estimates for design, never a sign-off figure |
| `make congestion-map CONGESTION_DEF=...` | the routing-congestion map of a global-routed DEF and its table by unit |
| `make spares` | the spare-cell check on the signed-off DEF and netlist, every fe_clk and fec_clk flop against a group of its own domain, and its self-test (part of `make signoff`) |
| `make spare-plan SPARE_LAYOUT=... [SPARE_KEEP=flow/spares.csv]` | plans the spare-cell groups from a layout and writes the inventory `flow/spares.csv` |
| `make tree-report TREE_DEF=... TREE_SPEF=...` | one stage's clock trees at SS: latest sink, skew, the paths of the latest sink and of every macro clock pin |
| `make pictures` | the pictures of runs/ from the signed-off layout |
| `make breakdown` | the signed-off layout's power and area by class and its hold buffers by path and stage, from the sign-off's power results |

`.ci/run` installs what CI needs and calls `make ci`, which runs its suites
side by side on the cores that `nproc` reports. CI (.ci/run on a clean clone, env -i, HOME
empty, 15 cores) passed 17 of 17 suites at commit dd796ae in 561 s. `build/` holds every
result and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the arithmetic, the
  slot pipeline and tap loop, memories, clocks and the tree budget, floorplan
  and power grid, the size by unit, and the plan of each release's layout.
- [doc/interface.rst](doc/interface.rst): ports, packets, status, credits,
  resets, and the outline and supply pins of each configuration.
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan
  and what covers each.
- [doc/integration.rst](doc/integration.rst): notes for the integration of the
  engine into the lane, with the pin table.
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.7, 1.6, 1.5,
  1.4, 1.3.1, 1.3, 1.2, 1.1, 1.0.1 and 1.0, their views, figures, known misses
  and weaknesses.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
