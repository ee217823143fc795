# Colymbus-FDE engine

Colymbus-FDE is the frequency-domain equalizer engine of a direct-detection
single-sideband optical receiver. Each engine takes overlap-save blocks of 64
complex samples, removes chromatic dispersion with a programmed quadratic-phase
all-pass, applies one adaptive complex tap per bin (block LMS), and returns 24
PAM4 symbols with soft values per block. It is built in ASAP7 at a 1.0 GHz core
clock, with an 830 MHz input clock and a 664 MHz output clock, 19 SRAM and
regfile macros, and scan in 16 chains.

![Standard cells by unit](runs/units.png)

The routed engine of release 1.1 (run r32-release): 251.10 x 125.55 um, input on the
west edge, output on the east edge, tap, spectra and phase macros in two
columns beside the per-bin and update logic. The gates are coloured by unit by
connectivity, an estimate (runs/README.rst); the core_clk tree is drawn in
[runs/clock_tree.png](runs/clock_tree.png).

## Status

Release 1.1 is commit a064335. Its release run r32-release, `make signoff` as
one command on a clean clone of that commit beside the locked limits (build/
and HOME empty), passed as a whole: the sign-off command gave **SIGNOFF PASS**
(28 checks, the lock check among them), and every own script of the project
passed. The engine is therefore signed off, and the two goals of this release
are met: 153.09 mW against at most 170 mW, and 13,533.14 um2 of standard cells
against at most 14,000 um2.

Since release 1.0.1 (commit 201d734, run r29-release, 176.44 mW and
14,460.97 um2), with the function, the outline and the targets unchanged:

- Each macro clock pin has its own clock gate, opened by that port's request.
  The macro views charge their clock-pin energy on every edge whatever the
  enable, and the gates cut the macros' power from 106.14 to 86.97 mW.
- Hold is repaired to 8 ps before routing, in place of 18 ps, and the ECO stage
  pads only the ends left under its margin on the routed extraction (3 buffers,
  where 1,439 were added in r29-release).
- The repairs may use the kit's hold cells and fractional sizes; the router
  reached every pin of them.
- The scan chains are stitched again after the clock trees, by leaf buffer, so
  consecutive flops share a leaf on 16,272 of the 17,257 hops.
- Together these take the hold buffers from 10,494 (782.86 um2) to 2,448
  (147.62 um2). Runs r30-baseline and r31-levers give the breakdown and each
  change's figures.

Open, with nothing failing (release notes, section Release 1.1):

- The repair after global routing still pads 1,395 scan hops, most of them
  launched by LVT flops, whose clock-to-output is short of the hold
  uncertainty and hold time at FF (r31-levers).
- Power recovery by downsizing or threshold voltage found no slack over its
  guard (r31-levers), and registers have no clock gates: the idle ones draw
  about 1.9 mW.
- The fec_clk tree's latest sink, the output regfile's read clock behind its
  gate, arrives 8.7 ps over the plan's stage budget, within the 350 ps limit.
- From earlier releases: the flow proof's third clock rule, the abutment strips,
  the parent's own M8 drop, the shift views' port arcs, one bad-packet message,
  typical-only macro views, no capture timing mode and the reset ports in the
  Liberty check.

The release notes ([doc/release_notes.rst](doc/release_notes.rst)) list the
views, the figures and the known weaknesses. What changed to get here is in
runs/. The engine is one flat level, so flat timing across a hierarchy does not
arise.

## Targets

Figures from the release run r32-release, `make signoff` on a clean clone of commit
a064335: the sign-off command and the project's own scripts on the same
layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput | 48 samples per 32 cycles | 48.00 | bench, workload run |
| tap loop | at most 257 cycles | 252 | bench, status message |
| power at the workload | at most 170 mW | 153.09 mW at TT (estimate: macros typical only) | sign-off, power and goals |
| standard-cell area | at most 14,000 um2 | 13,533.14 um2 | sign-off, goals |
| setup slack, SS, 5% OCV | at least 0 | +21.7 ps (func), +224.0 ps (shift); recovery +194.5 ps | sign-off, slack |
| hold slack, SS, TT and FF, both modes | at least 0 | +8.2 ps (FF), +17.0 ps (TT), +31.8 ps (SS) | sign-off, slack |
| TT hold from the routed database, func / shift | at least 0 | +17.62 ps / +21.00 ps; 0 / 0 endpoints within 10 ps | own checks, hold report |
| hold-buffer area, routed database | under 10% of standard-cell area | 1.09% (2,448 buffers, 147.62 um2 of 13,533.14 um2) | own checks, hold report |
| hold buffers added by stage | -- | clock trees 693, routing 1,752, ECO 3 | own checks, hold report |
| core_clk skew / insertion at SS, every sink | 80 ps / 350 ps | 19.7 ps / 318.6 ps | own checks |
| fe_clk skew / insertion at SS | 80 ps / 350 ps | 3.4 ps / 174.1 ps | own checks |
| fec_clk skew / insertion at SS | 80 ps / 350 ps | 5.7 ps / 258.7 ps | own checks |
| Gray and credit bus bit-to-bit skew, SS | at most 500 ps | 128.9 ps worst | own checks |
| SLVT share | at most 28% of cells | 13.00% | own checks |
| starting utilization | 56% | 55.80% of the fixed outline (55.67% before the macro clock gates) | own checks |
| outline | 2:1, fixed at RTL freeze | core 242.46 x 121.23 um, die 251.10 x 125.55 um (31,526 um2) | sign-off, goals |
| signals on M1 to M7 | M1 to M7 | M2 to M7 | flow settings, sign-off routing |
| static IR drop per rail | at most 2% | 1.17% VDD, 1.20% VSS (8.42 mV) with the feeds of the integration notes | sign-off, ir |
| clock-pin slew at TT | at most 60 ps | 28.7 ps | sign-off, clocks |
| DRC, LVS | no violation | 0, 0 | sign-off |
| cells | about 50,000 (planned 100,000) | 78,507 at synthesis | sign-off, size |
| scan | 16 chains | 16 chains of 1,079 to 1,080, all shifted | own checks |
| mutants, coverage | 85%, 90% | 100% caught (30 of 30); 100% lines, 99.68% branches | sign-off |
| views | LEF, Liberty, names | all pass; Liberty within 6 ps at SS, TT, FF, scan_clk tables in shift included | view checks |
| FIFO proofs | every proof decided | 56 of 56 pass | own scripts, formal |
| abutment | no new marker at the seams | 0 new (24,524 markers in 13 rules, stacked and apart) | make abutment |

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
| `make capture-self-test` | the scan capture check of the own checks on a chain list with two flops swapped and on a netlist with one inverter made a buffer, each of which must fail for its own reason |
| `make abutment` | the kit's DRC deck on three engines stacked as the lane places them, with its self-test (about 30 minutes) |
| `make feeds`, `make feeds-worst` | the sign-off's IR check at each offset of a uniform 10 um M8 grid, or at the worst one (about 20 minutes an offset) |
| `make pictures` | the pictures of runs/ from the signed-off layout |
| `make breakdown` | the signed-off layout's power and area by class and its hold buffers by path and stage, from the sign-off's power results |

`.ci/run` installs what CI needs and calls `make ci`, which runs its suites
side by side on the cores that `nproc` reports (8 min 29 s for 10 suites on a
clean clone of 023ea2e with 15 cores and HOME empty, recorded in r32-release;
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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.1, 1.0.1 and 1.0,
  their views, figures, known misses and weaknesses.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
