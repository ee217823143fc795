# Colymbus-FDE engine

Colymbus-FDE is the frequency-domain equalizer engine of a direct-detection
single-sideband optical receiver. Each engine takes overlap-save blocks of 64
complex samples, removes chromatic dispersion with a programmed quadratic-phase
all-pass, applies one adaptive complex tap per bin (block LMS), and returns 24
PAM4 symbols with soft values per block. It is built in ASAP7 at a 1.0 GHz core
clock, with an 830 MHz input clock and a 664 MHz output clock, 19 SRAM and
regfile macros, and scan in 16 chains.

![Routed engine](runs/layout.png)

The routed engine (run r10-route): 251.1 x 125.55 um, input on the west edge, output on the
east edge, tap, spectra and phase macros in two columns beside the per-bin and
update logic.

## Status

The engine is **not signed off**. The last whole sign-off (run r11-signoff,
layout r10-route, commit 137c403) passed every check of the sign-off command
(SIGNOFF PASS, 28 checks), but the project's own clock-tree check misses on core_clk once the
macro clock pins are counted, and the FIFO proofs are incomplete. Both stand in
`signoff/pending` with their figures. Everything else below is met.

- Closed: RTL, model and testbench at full size (N = 64), 12 bench runs on the
  RTL and on both netlists, mutants, coverage (100% of lines, 99.4% of
  branches), equivalence, crossings, setup and hold in both modes at SS, TT and
  FF, DRC, LVS, IR drop, port budgets, scan through all 16 chains, and the
  hand-off views.
- Open: core_clk insertion and skew with the macro pins (385.7 ps and 205.3 ps
  at SS against 350 and 80; the registers alone read 332.7 and 15.0 ps); four
  undecided FIFO proofs; the locked planned size of 100,000 cells, which is not
  the requirements' 50,000 (the engine has 80,155 cells at the smallest FFT
  size that meets the throughput).
- The engine is one flat level, so flat timing across a hierarchy does not
  arise.

## Targets

Figures from run r11-signoff (sign-off command) and the own checks of the same
layout (`make own-checks`), commit 137c403, unless noted.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput | 48 samples per 32 cycles | 48.00 | bench, workload run |
| tap loop | at most 257 cycles | 252 | bench, status message |
| setup slack, SS, 5% OCV, both modes | at least 0 | +8.4 ps (func), +169.5 ps (shift) | sign-off, slack |
| hold slack, SS, TT and FF, both modes | at least 0 | +1.2 ps (FF, both modes) | sign-off, slack |
| TT hold, func and shift, routed | at least 0 | +20.3 ps, +16.3 ps | own checks |
| core_clk skew, registers and macros, SS | at most 80 ps | 205.3 ps (registers 15.0) | own checks, **open** |
| core_clk insertion, SS | at most 350 ps | 385.7 ps (registers 332.7) | own checks, **open** |
| fe_clk skew and insertion, SS | 80 ps, 350 ps | 2.8 ps, 146.5 ps | own checks |
| fec_clk skew and insertion, SS | 80 ps, 350 ps | 34.6 ps, 270.7 ps | own checks |
| Gray and credit bus bit-to-bit skew, SS | at most 500 ps | 123.9 ps worst | own checks |
| hold-buffer area | under 10% of cell area | 6.69% (12,807 buffers) | own checks |
| SLVT share | at most 28% of cells | 10.18% | own checks |
| starting utilization | 56% | 56.19% | own checks, floorplan |
| outline | 2:1 | core 242.46 x 121.23 um, die 251.10 x 125.55 um | floorplan, r10-route |
| static IR drop per rail | at most 2% | 1.28% (9.0 mV) | sign-off, ir |
| clock-pin slew at TT | at most 60 ps | 25.5 ps | sign-off, clocks |
| DRC, LVS | no violation | 0, 0 | sign-off |
| cells | about 50,000 | 80,155 at synthesis | synthesis, r10-route |
| scan | 16 chains within 5% | 16 chains of 1,079 to 1,080 | own checks, scan shift |
| power at the workload | -- | 179.7 mW (estimate: macros typical only) | sign-off, power |


## Building

The flow runs on a Debian machine of the `chip` kind with the team's synthesis,
layout, simulation and equivalence tools and the open tools installed. The tools
and their versions are listed in [tools/README.rst](tools/README.rst). The
project also needs the installed sign-off command `signoff`, which judges every
result; only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, the top-level bench, coverage, mutants, the flow through global placement with the floorplan check and the early sign-off, and equivalence of the placed netlist with the RTL |
| `make place` | synthesis, floorplan, scan swap, global placement and scan stitching |
| `make final`, `make gds` | clock trees, routing, finishing and the merged GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode |
| `make eco`, `make closing` | the ECO on the routed database and its GDS (a pass-through where nothing is violated); `closing` runs it only where the sign-off's slack or electrical check fails on the final layout (run r13-eco) |
| `make signoff` | rebuilds everything and runs the sign-off command and the project's own checks |
| `make formal` | the FIFO proofs (outside CI, about 13 minutes) |

`.ci/run` installs what CI needs and calls `make ci`. `build/` holds every
result and is never committed. The CI suites run side by side on the cores
that `nproc` gives; `build/ci/results.txt` lists each suite with its verdict
and time, and `build/ci/<suite>.log` holds its output.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the arithmetic, the
  slot pipeline and tap loop, memories, clocks, floorplan and power grid.
- [doc/interface.rst](doc/interface.rst): ports, packets, status, credits and
  resets.
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan
  and what covers each.
- [doc/integration.rst](doc/integration.rst): notes for the integration of the
  engine into the lane.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
