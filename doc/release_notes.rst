Release notes
=============

Release 1.7
-----------

Release 1.7 of the Colymbus-FDE engine is commit e61e197, built and checked by
run r52-release: ``make signoff`` as one command on a fresh clone, build/
empty, beside the locked copies of the limits and the testbench. It exited
0 in 7,289 s (2 h 1 min 29 s). It
mends two faults of the RTL that every earlier release has, and lays out both
current configurations again with the mends:

* ``fde_engine``, the 1.0 GHz engine on the outline, pins, pin order and grid
  of release 1.6: SIGNOFF PASS (29 checks, the lock
  check and a frozen check of ports, pins, pin order and outline against
  release 1.3.1 among them). Own scripts, capture paths, abutment, feed sweep
  and its self-test: all passed. Goals: power 154.66 mW (at most 170),
  standard-cell area 13,865.78 um2 (at most 14,000).
* ``fde_engine_1100_c65``, the compact derivative at 1.1 GHz on the outline,
  pins and grid of release 1.5: SIGNOFF PASS (29 checks, the lock check and a frozen check of ports and pin
  order against release 1.3.1 among them). Own scripts, capture paths,
  abutment, feed sweep and its self-test: all passed. Goals: die 27,462.3 um2
  (at most 27,463), 1.650 samples per ns, 152.97 pJ per core cycle (at most
  168.5).
* ``fde_engine_1_3_1`` and ``fde_engine_1100``: releases 1.3.1 and 1.4 built
  from their commits 9b0f7b4 and c906693 and checked against the DEF and
  netlist of r41-release and r44-release by digest (OK and OK for each). Their
  sign-off and own scripts were not run again. They keep both faults.

Releases 1.5 and 1.6 are superseded by release 1.7, which has their layouts'
flows, outlines, pins and grids.

.. image:: ../runs/r52-release-units.png

``r52-release-units.png`` is ``make pictures RUN=r52-release`` on the
signed-off layout of ``fde_engine``: the standard cells coloured by unit, with
the macros outlined. ``r52-release-c65-units.png`` is the same for the
derivative (``make derivative-pictures``).

What changed
~~~~~~~~~~~~

* Tap update. A block that an input reset cancels no longer writes taps, sets
  the loop latency or the saturation flag when the error-path clock starts
  again in the middle of its update. The update's read of tap copy B, its
  write, its completion and its clip are qualified by the cancel bit of their
  own slot token, which runs on the core clock, and the flop that sampled
  the cancel bit on the gated error-path clock is gone. Before, with the clock
  stopped at the cancelled block's pair 0 and an adapting block admitted seven
  slots later, pairs 11 to 31 wrote ``W - rnd(conj(U) E, 20 - c)`` with a stale
  ``E`` to both tap copies at S + 232 to S + 252 and set the loop latency at
  S + 252. Every other state of that clock is read only under a term taken
  from the tokens, or restarts with the first pair of a block (the error FFT's
  count).
* Credits. The engine holds at most 991 credits and ignores a credit that
  arrives while it holds 991, so the room (32 plus the credits held, less the
  beats reserved and not yet read) is at most 1,023 and never wraps its 10
  bits, and the held count never wraps to 0. Before, a pool of 992 stopped
  admission once the output idled with the whole pool granted, pools of 998
  to 1,023 lowered the rate, and pools of 1,024 or more stopped the output.
  The interface allows any pool of at least 16 credits.
* Tests. The datapath's unit bench models the error-path clock gate as the
  engine drives it and runs a cancelled adapting block followed seven slots
  later by an adapting block, with flushes at S + 2, S + 24, S + 30 and S + 34,
  and checks every tap write. The output FIFO's control bench runs pools of
  992, 1,000, 1,024 and 2,048 at both core periods, at full rate, idle and at
  full rate again, and fails an output that idles 64 fec cycles with beats
  waiting. Each failed on the RTL before its mend (unit bench: 867 failed
  checks; control bench: 8 of 8 runs) and passes now.
* Layouts. ``fde_engine`` is built by the flow of release 1.6. Its spare
  groups were planned again over three development layouts (run r51-layout),
  since the output FIFO's room cluster and the reset synchronizers moved
  between placements: 169 groups, 2,366 cells. The derivative is built by the
  flow of release 1.5 from commit 01dcf12 with the RTL of this release
  (``make derivative``).
* Build and CI. ``make signoff`` signs off both configurations, each alone
  with its own scripts beside it, and rebuilds releases 1.3.1 and 1.4 by
  digest. The feed sweeps run at the offsets of the worst drops of the whole
  sweeps of r50-release and r47-release. CI runs 17 suites: bench-1100 runs
  the whole bench on ``rtl/`` at 0.909 ns and bench-1.4 on release 1.4's
  tree, and signoff-1100 checks the derivative's lock and design.

Before and after
~~~~~~~~~~~~~~~~

Each configuration of release 1.7 against the release whose flow it keeps:
``fde_engine`` against release 1.6 (r50-release) and the derivative against
release 1.5 (r47-release). The figures are the sign-off's, the own checks' and
``make breakdown``'s.

=========================================  ==============  ==============  ==============  ==============
Figure                                     1.6, r50        1.7, r52        1.5, r47        1.7 derivative,
                                                                                           r52
=========================================  ==============  ==============  ==============  ==============
cells of synthesis / placed                78,537 /        78,511 /        79,194 /        79,041 /
                                           88,564          88,639          88,650          88,257
standard-cell area                         13,837.89 um2   13,865.78 um2   13,838.61 um2   13,806.94 um2
spare groups / cells                       159 / 2,226     169 / 2,366     115 / 1,610     115 / 1,610
setup at SS, func                          +30.4 ps        +30.7 ps        +19.2 ps        +23.2 ps
setup at SS, shift and capture             +84.0 ps        +178.2 ps       +144.3 ps       +157.5 ps
hold at FF, worst mode                     +7.7 ps         +8.3 ps         +9.3 ps         +9.4 ps
hold at TT / SS, worst mode                +19.8 /         +19.9 /         +18.6 /         +19.7 /
                                           +35.0 ps        +33.4 ps        +30.9 ps        +35.1 ps
TT hold on the routed database, worst      +20.00 ps       +20.28 ps       +18.66 ps       +18.59 ps
hold buffers / area share                  2,524 / 1.10%   2,573 / 1.12%   2,546 / 1.10%   2,532 / 1.10%
core_clk latest sink / skew, SS            331.21 /        337.93 /        325.3 /         319.97 /
                                           25.80 ps        25.65 ps        31.3 ps         17.49 ps
fe_clk latest sink / skew, SS              174.32 /        199.21 /        185.8 /         188.11 /
                                           2.91 ps         7.59 ps         5.0 ps          4.10 ps
fec_clk latest sink / skew, SS             263.47 /        261.79 /        273.0 /         273.48 /
                                           5.71 ps         5.67 ps         14.2 ps         7.63 ps
SLVT share                                 12.78%          11.48%          11.14%          11.48%
power at TT, workload                      153.96 mW       154.66 mW       168.21 mW       168.28 mW
IR drop at the nominal feeds, VDD / VSS    0.65% / 0.61%   0.65% / 0.61%   0.71% / 1.08%   0.70% / 1.08%
signal wire                                420,301 um      407,747 um      395,047 um      388,575 um
=========================================  ==============  ==============  ==============  ==============

Synthesis gives 26 cells fewer for ``fde_engine`` and 153 fewer for the
derivative than their releases before; the mends themselves are a compare and
an enable in the output FIFO and three terms in the update, less one flop. The
core_clk tree of ``fde_engine`` reads 337.93 ps, 12.07 ps inside its 350 ps
limit, where release 1.6 read 331.21 ps on another placement (Known
weaknesses).

The feed sweeps and abutment checks of r52-release:

=========================================  =================================  =================================
Check                                      ``fde_engine``                     derivative
=========================================  =================================  =================================
feed sets run                              9: the strap ends 0.56, 4.99,      4: 2.2 and 7.5 um in R0 and MX
                                           5.56 and 9.99 um in R0 and MX,
                                           and OLD-2.5
worst VDD                                  6.953 mV (0.993%), R0 5.56 um      1.168% (8.18 mV), R0 7.5 um
worst VSS                                  6.623 mV (0.946%), OLD-2.5;        1.206% (8.44 mV), MX 2.2 um
                                           5.760 mV on the uniform grid
limit per rail                             8.2 mV VDD, 8.4 mV VSS             1.3%
self-test, north M7 thinned                R0 5.56 um 46.52 / 12.94 mV,       R0 2.5 um 8.245% VSS, MX 2.5 um
                                           MX 4.99 um 8.57 / 31.22 mV,        1.532% VDD and 1.912% VSS, both
                                           both over                          over
abutment, stacked against apart            0 new in 31,130                    0 new in 29,492
abutment self-test                         119,373 new markers in 67 rules    64 new markers in 7 rules (4.0
                                           (6.0 um move)                      um move)
M7 straps at the seams                     178 VDD and 180 VSS meet their     by their x in R0 and MX
                                           net at each of 2 seams
=========================================  =================================  =================================

Known weaknesses
~~~~~~~~~~~~~~~~

* Releases 1.3.1 and 1.4, kept for their parents, keep both faults. A block
  that an input reset cancels, followed seven slots later by an adapting block
  with no adapting block between, writes taps with a stale error and sets the
  loop latency; a receiver pool of 992 credits or more stops admission, lowers
  the rate or stops the output. Their parents must keep the pool at 991
  credits or fewer and load the taps again after an input reset that cancels
  an adapting block, or take release 1.7. Releases 1.5 and 1.6 have the same
  faults and are superseded.
* The feed sweeps ran at the offsets where the whole sweeps of r50-release and
  r47-release read their worst drops, on the same grids. The other offsets
  were not run again, and offsets between samples never were; no column of
  engines with joined straps or mixed releases was analysed.
* The spare groups of ``fde_engine`` were added over three development
  layouts until the own-domain rule held (run r51-layout): the output FIFO's
  room cluster, with the fec_clk credit total and its Gray copy, and the reset
  synchronizers moved by up to 45 um between placements. A later placement
  change needs the spare check again.
* The derivative's spare check is release 1.5's, which judges every cell
  against a group of each kind (16.87 um, 0 beyond) but reports the own-domain
  distances only: 6 fe_clk flops (farthest 143.26 um) and 22 fec_clk flops
  (farthest 81.05 um) lie beyond 17 um of a spare flop of their domain,
  against 3 and 2 in release 1.5.
* The core_clk tree moves with placement: 316 to 361 ps on the development
  placements of release 1.6, 332.55 ps on the first development layout of
  release 1.7 and 337.93 ps in the release, against 350 ps.
* The datapath's unit bench checks that a cancelled block raises no clip from
  its update, but no case clips a tap there, so that term was not seen to
  fire. The formal receiver's pool is at most 255 credits, so the FIFO proofs
  never reach the credit bound; the control bench covers it at four pools.
* Carried from release 1.6: the cells of releases 1.3.1, 1.4 and 1.7 share the
  name ``fde_engine``; release 1.4's 2.14% on VDD at the 3.4 um feed offset;
  credit return slack of 5 fec cycles at 1.1 GHz (10 at 1.0 GHz); capture one
  zero-delay pattern; scan-mode mutants set aside; padded scan hops; RVT scan
  flops untried; the third clock rule; the parent's own M8 drop; typical-only
  macro views; no register clock gates; for release 1.3.1 the keep logic not
  tested by scan, depleted spares near the configuration unit and the frozen
  check's M1 except.


Release 1.6
-----------

Release 1.6 of the Colymbus-FDE engine is commit 6dd5359, built and
checked by run r50-release: ``make signoff`` as one command on a fresh clone,
build/ empty, beside the locked copies of the limits and the testbench. It
exited 0 in 7,864 s (2 h 11 min 4 s). It gives the 1.0 GHz engine,
configuration ``fde_engine``, new base layers on the outline, pins and pin
order of release 1.3.1, with a power grid that a parent may feed from a
uniform M8 grid:

* ``fde_engine``: SIGNOFF PASS (29 checks, the lock
  check and a frozen check of ports, pins, pin order and outline against
  release 1.3.1 among them). Own scripts, capture paths, abutment, feed sweep
  and its self-test: all passed. Goals: power 153.96 mW (at
  most 170), standard-cell area 13,837.89 um2 (at most 14,000).
* ``fde_engine_1_3_1``, ``fde_engine_1100`` and ``fde_engine_1100_c65``:
  releases 1.3.1, 1.4 and 1.5 built from their commits 9b0f7b4, c906693 and
  01dcf12 and checked against the DEF and netlist of r41-release, r44-release
  and r47-release by digest (OK and OK for each). Their sign-off and own
  scripts were not run again in this release run. Those of run r47-release
  stand for them.

Release 1.3.1 is now configuration ``fde_engine_1_3_1``, kept buildable for
its parents. Release 1.6 keeps its outline, signal pins, pin order and M7
strap centres, so such a parent can take release 1.6 in its place and keep
its V7 vias (integration notes, section From release 1.3.1 to release 1.6).
Release 1.4 is superseded for new parents by the derivative of release 1.5,
which is current at 1.1 GHz.

.. image:: ../runs/r50-release-units.png

``r50-release-units.png`` is ``make pictures RUN=r50-release`` on the signed-off
layout of release 1.6: the standard cells coloured by unit, with the macros
outlined.

What changed
~~~~~~~~~~~~

* Base layers. The RTL of ``rtl/``, that of releases 1.4 and 1.5, at 1.0 ns
  with the constraints of release 1.3.1, on its outline (449 rows, the logic
  strip at 0.2 of the core, 56% starting utilization, the macros where
  releases 1.3 and 1.4 have them). Placement, trees, scan chains and spares are
  new. The sign-off's frozen check compares ports, pin shapes, pin order and
  outline with the signed-off DEF of release 1.3.1 (Colymbus-FDE engine plan,
  section Base layers 1.6).
* Power grid. Release 1.3.1's M7 straps (0.544 um, VSS at 6.32 + 5.4k um, VDD
  at 9.02 + 5.4k um) keep their centres, and each gains a 0.288 um companion of
  its own net 0.184 um to its east. Both run to the north and south die edges.
  The M5 straps over the macros are 0.312 um in place of 0.12 um. The first
  development layout had 0.724 um straps in their place, and the sign-off's DRC
  flagged them on the kit's maximum M7 width (M7.W.2, 81 markers, run
  r49-layout). The floorplan stage's design check fails a strap or companion
  off those centres and widths or short of either die edge.
* Feed sweep. The block holds at most 8.2 mV on VDD and 8.4 mV on VSS at every
  offset of a uniform 10 um M8 grid in R0 and MX, what release 1.3.1 left its
  parent at its own crossings (design review, BL-04). ``make feed-sweep`` runs
  the sign-off's IR check at 49 sets of feeds: R0 at 0 to 9.5 um and MX at
  0.25 to 9.75 um in 0.5 um steps, the strap-end offsets read from the layout
  (0.56, 4.99, 5.56 and 9.99 um in both orientations) and release 1.3.1's
  crossings alone (OLD-2.5). Each rail is judged in mV from the run's report,
  and a missing or unread figure fails. Its self-test thins the north M7
  straps and must see every run over a limit. The six feed offsets of release
  1.4 (``make feeds``, ``make feeds-worst``) left this tree.
* Spares. 159 groups, 2,226 cells, planned afresh from the trial placement
  (run r48-trial) and completed for coverage on two development layouts (run
  r49-layout): 148 core_clk, 6 fe_clk and 5 fec_clk groups. The spare-cell
  check now fails any fe_clk or fec_clk flop beyond 17 um of a group of its own
  domain.
* Scan. The three keep registers that release 1.3.1 added in metal on spare
  flops (``u_cfg.tok[73]``, ``[93]`` and ``[113]``) are synthesized scan flops
  in the chains, and the scan check fails unless each lies in a traced chain.
* Tree stage. It holds every buffered signal port's net, since the repairs
  after the tree once hung the reset synchronizers on the ``core_rst_n`` port
  net in a development build, which the sign-off's port check failed.
* Own checks. The view checks compare the supply straps of the LEF view with
  release 1.3.1's (every old strap centre on a strap of its net, none on the
  other) and write the comparison into the pin table. ``make abutment`` adds a
  check that the M7 straps meet net for net at the seams, with the nets read
  from the DEF. Each new check has a self-test on damaged copies.
  ``make drop-estimate`` gives the router's own drop analysis, calibrated on
  release 1.3.1's sign-off, for design work only.
* Configurations and build. Release 1.3.1 takes the configuration
  ``fde_engine_1_3_1`` with its own design file, sources file, locked limits,
  sign-off folder and CI suite. Release 1.5 is built from 01dcf12 (``make
  release-1.5``) and checked by full digests, as releases 1.3.1 and 1.4 are
  from their commits. ``make signoff`` builds release 1.6 beside the three
  releases, signs off release 1.6 alone and runs its own scripts, capture
  paths, abutment, feed sweep and self-test. CI runs 16 suites.
* Review. The plan was reviewed before the work (design review, section Base
  layers 1.6 review, BL-01 to BL-05), and again once the companion straps had
  replaced the wide ones (BL-06 to BL-12).

Before and after
~~~~~~~~~~~~~~~~

Release 1.3.1 (r41-release) against release 1.6 (r50-release), on the same
outline. Release 1.3.1's figures are those of run r41-release and of the
sections Release 1.3.1 and Release 1.3 below, whose layout release 1.3.1
keeps. The tracks taken and release 1.3's global route are those of run
r48-trial, which counted release 1.6's tracks on the floorplan of its
development build. Release 1.6's figures are the sign-off's, the own checks',
``make breakdown``'s, the global route's log and, for the setup endpoints,
``scripts/setup_endpoints.tcl`` on the routed layout with the sign-off's SS
extraction.

=========================================  ======================  ============================
Figure                                     release 1.3.1, r41      release 1.6, r50
=========================================  ======================  ============================
die                                        251.10 x 125.55 um      251.10 x 125.55 um
                                           (31,526 um2)            (31,525.6 um2)
core                                       242.46 x 121.23 um      242.46 x 121.23 um
starting utilization                       55.77% (release 1.3)    55.64%
row density with the spares / placement    not recorded / 0.66     57.67% /
density                                                            0.66
M5 tracks taken by the grid                16.2%                   20.2% (r48-trial)
M6 tracks taken by the grid                15.3%                   15.4% (r48-trial)
M7 tracks taken by the grid                23.8%                   38.1% (r48-trial)
signal wire                                424,503 um              420,301 um
global-route overflow, first pass / left   13,223 tracks / 2       8,059 tracks on 3,358 edges / 0
                                           tracks on 2 edges
                                           (release 1.3)
setup endpoints within +50 ps at SS        226                     121 (0 within +25 ps)
setup at SS, func                          +28.9 ps                +30.4 ps
setup at SS, shift / capture               +146.1 / +146.1 ps      +84.0 /
                                                                   +84.0 ps
hold at FF, func / shift / capture         +8.6 / +9.3 / +8.6 ps   +7.7 /
                                                                   +9.1 /
                                                                   +7.7 ps
hold at TT, func / shift / capture         +21.0 / +19.0 / +19.0   +19.8 /
                                           ps                      +19.8 /
                                                                   +19.8 ps
hold at SS, func / shift / capture         +34.9 / +34.5 / +34.5   +35.0 /
                                           ps                      +35.0 /
                                                                   +35.0 ps
TT hold on the routed database,            +21.23 / +16.47 /       +20.00 /
func / shift / capture                     +17.25 ps               +20.00 /
                                                                   +20.00 ps
core_clk latest sink / skew, SS            331.4 / 28.2 ps         331.21 /
                                                                   25.80 ps
fe_clk latest sink / skew, SS              183.4 / 6.5 ps          174.32 /
                                                                   2.91 ps
fec_clk latest sink / skew, SS             274.8 / 10.7 ps         263.47 /
                                                                   5.71 ps
SLVT share                                 11.24%                  12.78%
hold buffers, cts / route / ECO            821 / 1,764 / 17        741 /
                                                                   1,781 /
                                                                   2
hold buffers, func / shift / capture       688 / 1,914 / 0         839 /
                                           (release 1.3)           1,685 /
                                                                   0
hold buffers, area                         156.82 um2, 1.14%       152.29 um2,
                                                                   1.10%
power at TT, workload                      153.59 mW               153.96 mW
of it, clock tree                          9.362 mW                9.45 mW
of it, spare cells                         0.369 mW                0.40 mW
leakage                                    2.56 mW                 2.57 mW
IR drop at the nominal feeds, VDD / VSS    1.17% / 1.20%           0.65% /
                                           (8.20 / 8.42 mV)        0.61%
worst offset of a uniform M8 grid, VDD     1.95% (13.7 mV) at      6.950 mV (0.993%) at R0 5.56 um
                                           3.4 um (six offsets,
                                           release 1.3)
worst offset of a uniform M8 grid, VSS     1.74% (12.2 mV) at      5.761 mV (0.823%) at R0 0.56 um
                                           7.15 um (six offsets,
                                           release 1.3)
release 1.3.1's crossings alone, VDD /     8.20 / 8.42 mV (its     6.143 / 6.622 mV
VSS                                        nominal feeds)
cells of synthesis / placed                78,537 / 88,399         78,537 /
                                                                   88,564
=========================================  ======================  ============================

Release 1.3.1's cells and hold buffers are those of release 1.3, whose
placement its metal-only change kept, and that change added no hold buffer. Its
split of the hold buffers by mode is that of r39-release (section Release
1.3). The six feed offsets of release 1.3 (0, 2, 3.4, 4, 5 and 7.15 um) were
run in R0 only, and an engine in MX meets the same kind of grid at another
offset. Release 1.6's sweep runs both orientations and the strap-end offsets.

Standard-cell area by class (``make breakdown``):

===============================  ==================  ==========================
Class                            release 1.3.1, r41  release 1.6, r50
===============================  ==================  ==========================
flops                            6,399.53 um2        6,398.21 um2
clock tree                       133.47 um2          139.21 um2
logic (units, estimate)          6,558.27 um2        6,548.10 um2
repair buffers, hold             156.82 um2          152.29 um2
repair buffers, other            277.54 um2          282.49 um2
spares                           287.63 um2          317.60 um2
total                            13,813.27 um2       13,837.89 um2
===============================  ==================  ==========================

Spares by domain and by kind (``make spares``; release 1.3.1 from section
Release 1.3.1). The rule is the distance from a standard cell to the nearest
unused spare of the kind:

================================  ===============================  ==========================
Spares                            release 1.3.1, r41               release 1.6, r50
================================  ===============================  ==========================
groups, core_clk / fe_clk /       139 / 3 / 2                      148 / 6 / 5
fec_clk
cells                             2,006 left of 2,016, 10 in use   2,226, none in use
SDFHx1, OAI22x1                   141 each; 23.73 um, 213 cells    159 each
                                  beyond 17 um (depleted)
NAND2x1                           142; 18.01 um, 18 cells beyond   159
                                  (depleted)
INVx2                             286; 15.98 um                    318
every other kind                  144 each; 15.98 um               159 each
farthest cell from a group        15.98 um over the unused kinds   15.69 um
with each kind
fe_clk and fec_clk flops without  8 and 22                         0
a spare flop of their domain
within 17 um
================================  ===============================  ==========================

Figures
~~~~~~~

==========================================  ==============================================
Quantity                                    release 1.6, r50-release
==========================================  ==============================================
sign-off                                    SIGNOFF PASS, 29 checks,
                                            lock and frozen (ports, pins, pin order and
                                            outline against release 1.3.1) frozen check PASS, 4 of 4 items
goals                                       153.96 mW, 13,837.89 um2,
                                            48 samples per 32 cycles, loop
                                            252 cycles
equivalence                                 synthesis and routed netlists EQUIVALENT (49 s, 36 s); the sign-off's equiv and rtl checks passed
scan                                        16 chains of 1,079 to 1,080 flops shifted; the keep registers in chains 11 and 14; capture 17,276 of 17,276 bits and 63,715 other bits equal
mutants, coverage                           mutants 100% and control mutants 100%; coverage 100% of lines, 99.68% of branches
bench                                       18 of 18 items
FIFO proofs                                 56 of 56
views                                       cell names (21 files), GDS (37 layers, 0 differences), LEF, Liberty (3 corners within 6 ps), names (12 sessions), pin table: all passed
supply straps against release 1.3.1         45 of 45 straps per net on a strap of their net, 0 on the other, smallest margin 0.272 um
capture paths                               262 ends in 5 classes, worst hold +13.4 ps at FF (a scan input to its first flop)
spares                                      159 groups, 2,226 cells; farthest cell
                                            15.69 um; farthest fe_clk and
                                            fec_clk flops from a group of their domain
                                            11.96 um and
                                            11.56 um; self-test
                                            7 of 7 damaged copies fail
feed sweep                                  49 of 49 runs read, 0 over a limit; worst VDD 6.950 mV (0.993%) at R0 5.56 um,
                                            worst VSS 5.761 mV (0.823%) at R0 0.56 um; OLD-2.5
                                            6.143 / 6.622 mV; self-test R0 5.56 um 46.50 / 12.94 mV, MX 4.99 um 8.57 / 31.21 mV, both runs over, as they must be
abutment                                    0 new markers (31,778 stacked) (apart
                                            31,778 markers); self-test
                                            177 new markers in 8 rules; straps at the seams
                                            178 VDD and 180 VSS straps meet their net at each of 2 seams, none another
credit margin                               margin 40 fec cycles, smallest pool 15 (CI, commit 0989bbd)
CI                                          CI (.ci/run on a clean clone, env -i, HOME empty, 15 cores) passed 16 of 16 suites at commit 0989bbd in 687 s and at ab31134, after the release commit, in 496 s.
==========================================  ==============================================

Releases 1.3.1, 1.4 and 1.5 were built again from their commits and checked
by digest. Their figures are those of their own release runs and of r47-release
(sections Release 1.5, Release 1.4 and Release 1.3.1).

Known weaknesses
~~~~~~~~~~~~~~~~

* The block's share is judged at the sweep's 49 sets of feeds, each feeding
  one engine alone. Offsets between the samples were not run, and no column
  of engines with joined straps was analysed.
* No column that mixes releases 1.3.1 and 1.6 was stacked in the abutment
  check. That release 1.3.1 keeps its M7 clear of release 1.6's strap ends
  rests on its measured clearances, its nearest M7 shape 1.552 um inside its
  south edge and its straps 2.151 um inside both edges (design review, BL-10).
  The north and south margins of release 1.6 were not measured shape by shape.
* The tree builder's result moves with the placement: on development
  placements that differed only by spare groups and the companion straps,
  core_clk read from 316.2 ps (extracted) to 363.8 ps (tree stage), and one
  extracted development layout read 360.69 ps, over its 350 ps (design
  review, BL-08). The release reads 331.21 ps. A placement
  change, spares included, needs the tree checked again.
* The floorplan stage's grid check got its self-test (``make
  grid-check-self-test``, in CI's flow suite) after the release run, so
  r50-release did not run it; it passed on the release build afterwards, with
  all four damaged copies failing (design review, BL-09).
* The grid's design figures, the router's drop estimate calibrated on release
  1.3.1, lay between 0.21 points under and 0.53 points over the sign-off
  (design review, BL-07). The sweep's sign-off figures are those of record.
* The control units keep the spare rule's 85 ps of setup slack on release
  1.6's layout: ``scripts/setup_endpoints.tcl`` with the sign-off's SS
  extraction of r50-release lists every core_clk endpoint under +150 ps, and
  the control units have two among them, the output buffer's reservation
  count (``u_outbuf.reserved_total[9]`` at +123.35 ps and ``[8]`` at
  +126.10 ps). The margin follows placement, so a metal-only change there is
  timed before it is cut.
* The cells of releases 1.3.1, 1.4 and 1.6 are all named ``fde_engine``, so a
  parent that holds two of them must rename one (integration notes, section
  Open items).
* Release 1.4 keeps its 2.14% on VDD at the 3.4 um feed offset. It is
  superseded for new parents, and its layout is not changed.
* Carried from releases 1.5, 1.4 and 1.3.1: credit return slack of 5 fec
  cycles at 1.1 GHz (10 at 1.0 GHz), capture one zero-delay pattern with
  shared models, scan-mode mutants set aside, most scan hops padded by the
  route stage, RVT scan flops untried, the flow proof's third clock rule, the
  parent's own M8 drop, typical-only macro views and no register clock gates;
  for release 1.3.1 the keep logic not tested by scan, depleted spares near
  the configuration unit and the frozen check's M1 except.

Release 1.5
-----------

Release 1.5 of the Colymbus-FDE engine is commit 01dcf12, built and checked by
run r47-release: ``make signoff`` as one command on a fresh clone, build/
empty, beside the locked copies of the limits and the testbench. It exited 0 in 9,251 s (2 h 34 min 11 s). It
adds the compact derivative of the 1.1 GHz grade, configuration
``fde_engine_1100_c65``, beside the two speed grades, and signs off all three:

* ``fde_engine_1100_c65``: SIGNOFF PASS (29 checks, the lock check and a
  frozen check of ports and pin order against release 1.3.1 among them), and
  every own script passed, the feed sweep and its self-test, the capture
  paths and the abutment check among them. All goals hold: die 27,462 um2 (at
  most 27,463), 1.650 samples per ns, 152.90 pJ per core cycle.
* ``fde_engine_1100``: release 1.4 built wholly from its commit c906693, with
  the DEF and netlist of r44-release by digest. SIGNOFF PASS (29 checks) with
  the recorded figures of r44-release, and every own script of that commit
  passed.
* ``fde_engine``: release 1.3.1 built wholly from its commit 9b0f7b4, with the
  DEF and netlist of r41-release by digest. SIGNOFF PASS (29 checks) with the
  recorded figures of r41-release, and every own script of that commit
  passed.

The derivative is the 1.1 GHz grade laid out again at 65% starting
utilization: the RTL, constraints, cycle timing, ports, pin order, modes,
clocks and scan chains of release 1.4 on a die of 234.36 x 117.18 um, with its
own floorplan, power grid, trees, chains and spares. Its hand-off views name
the cell ``fde_engine_1100_c65``. A die of 132 engines takes 3.625 mm2 of
engine area in place of 4.161 mm2.

What changed
~~~~~~~~~~~~

* Outline. 418 rows in place of 449: core 225.72 x 112.86 um, die 234.36 x
  117.18 um (27,462.3 um2, goal at most 27,463). The rows outside the macros'
  halos shrink by 15.5%, so the starting row density is 68.25% against 57.93%,
  and the placement density is now derived from it (row density plus the
  grade's 8 points, 0.77). The logic strip takes 0.188 of the core width, sized
  from each region's placed area in the grade (Colymbus-FDE engine plan,
  section Compact derivative). A trial without spares (run r45-trial) routed
  globally without overflow and met timing at SS with +17.6 ps, the forward
  FFT and the per-bin stage in their present stages, so the RTL is unchanged.
* Power grid. The block holds at most 1.3% per rail at every offset of a
  uniform 10 um M8 grid in R0 and MX, so that the parent keeps 0.7% and may use
  a uniform grid. M7 straps at 4.05 um in place of 5.4 um, run through the
  north and south margins to the die edge, and 0.312 um M5 over the macros in
  place of 0.12 um. ``make feed-sweep`` checks the 40 offsets with the
  sign-off's IR check, and its self-test must fail on thinned straps.
* Spares. 115 groups, 1,610 cells, planned from the trial's placement and
  completed for coverage on the first layout (run r46-layout).
* Views. Every hand-off view names the cell ``fde_engine_1100_c65``; the view
  checks hold the name and that the view GDS equals the signed-off GDS but for
  it.
* Build. Release 1.4 is built from its commit c906693 (``make release-1.4``,
  checked against r44-release by digest), as release 1.3.1 is from 9b0f7b4, and
  this branch builds the derivative. ``make signoff`` signs off the three and
  runs every own script of each, with the capture paths, the abutment check
  and the derivative's feed sweep. CI runs the tests of all three.
* Review. The derivative's plan was reviewed (design review, section Compact
  derivative review, CD-01 to CD-07).

Before and after
~~~~~~~~~~~~~~~~

The 1.1 GHz grade (r44-release) against the compact derivative
(r47-release). Sign-off figures, own checks, ``make breakdown``, the global
route's log, and for the setup endpoints ``scripts/setup_endpoints.tcl`` on
each routed layout with the sign-off's SS extraction:

=========================================  ==================  ==================
Figure                                     1.1 GHz, r44        derivative, r47
=========================================  ==================  ==================
die                                        251.10 x 125.55 um  234.36 x 117.18 um
                                           (31,526 um2)        (27,462 um2)
core                                       242.46 x 121.23 um  225.72 x 112.86 um
starting utilization                       56.34%              65.01%
starting row density                       57.93%              68.25%
placement density                          0.66                0.77
signal wire                                408,147 um          395,047 um
global-route overflow, first pass / left   -- / 0              12,011 tracks / 0
setup endpoints within +50 ps at SS        530                 530 (4 within +25)
setup at SS, func                          +24.8 ps            +19.2 ps
setup at SS, shift and capture             +136.1 ps           +144.3 ps
hold at FF, every mode                     +8.7 ps             +9.3 ps
hold at TT, every mode                     +20.7 ps            +18.6 ps
hold at SS, every mode                     +33.5 ps            +30.9 ps
TT hold on the routed database, each mode  +21.34 ps           +18.66 ps
core_clk latest sink / skew, SS            339.7 / 21.3 ps     325.3 / 31.3 ps
fe_clk latest sink / skew, SS              177.4 / 2.6 ps      185.8 / 5.0 ps
fec_clk latest sink / skew, SS             276.1 / 14.8 ps     273.0 / 14.2 ps
SLVT share                                 13.39%              11.14%
standard-cell area                         13,885.03 um2       13,838.61 um2
hold buffers, cts / route / ECO            575 / 1,762 / 3     773 / 1,772 / 1
hold buffers, func / shift / capture       546 / 1,794 / 0     788 / 1,758 / 0
hold buffers, area                         139.76 um2, 1.01%   152.19 um2, 1.10%
power at TT, workload                      168.99 mW           168.21 mW
energy per core cycle                      153.61 pJ           152.90 pJ
of it, clock tree                          10.46 mW            10.00 mW
leakage                                    2.58 mW             2.56 mW
IR drop at the nominal feeds, VDD / VSS    1.28% / 1.32%       0.71% / 1.08%
worst offset of a uniform M8 grid          2.14% VDD at 3.4    1.168% VDD, R0 7.5
                                           um (six offsets)    um (40 offsets);
                                                               1.142% VSS, MX 2.5
spares                                     145 groups, 2,030   115 groups, 1,610
                                           cells, 15.98 um     cells, 16.25 um
cells of synthesis / placed                79,194 / 88,755     79,194 / 88,650
=========================================  ==================  ==================

The derivative's setup margin at SS is 5.6 ps smaller, for the same netlist of
synthesis: its worst endpoint is in the per-bin stage's phase multiplier
(+19.2 ps) and the forward FFT's is +25.7 ps, all 530 endpoints within +50 ps
register to register, 524 of them inside multipliers; the rows are 10 points fuller and the M7 grid takes 8 more points
of its tracks. Its IR drop at the nominal feeds is lower than the grade's
despite 16% less row area, because the M7 straps are a third denser and reach
the die edges. The first-pass overflow of the grade's global route was not
kept in r44-release.

Standard-cell area by class (``make breakdown`` on each release run):

===============================  ==================  ==================
Class                            1.1 GHz, r44        derivative, r47
===============================  ==================  ==================
flops                            6,416.86 um2        6,416.32 um2
clock tree                       143.32 um2          132.42 um2
logic (units, estimate)          6,648.12 um2        6,673.85 um2
repair buffers, hold             139.76 um2          152.19 um2
repair buffers, other            247.34 um2          234.13 um2
spares                           289.63 um2          229.71 um2
total                            13,885.03 um2       13,838.61 um2
===============================  ==================  ==================

The smaller core takes 10.9 um2 off the clock tree and 13.2 um2 off the other
repair buffers. Hold buffers grow by 12.4 um2, and the 30 fewer spare groups
save 59.9 um2.

The die of four lanes (power at TT on the workload):

============================  ======================  ======================
Die, 132 engines              1.1 GHz, r44            derivative, r47
============================  ======================  ======================
engine outline                31,526 um2              27,462 um2
engine area                   4.161 mm2               3.625 mm2 (-12.9%)
engine power                  22.31 W                 22.20 W
bound (170 mW x 144)          24.48 W                 24.48 W
============================  ======================  ======================

Figures
~~~~~~~

==========================================  ==============================================
Quantity                                    compact derivative, r47-release
==========================================  ==============================================
sign-off                                    SIGNOFF PASS, 29 checks, lock and frozen
                                            (ports, pin order against release 1.3.1)
                                            passed
goals                                       27,462 um2 die, 1.650 samples per ns,
                                            152.90 pJ per cycle, 48 samples per 32
                                            cycles, loop 252 cycles
equivalence                                 RTL to netlist of synthesis (42 s) and
                                            netlist of synthesis to the layout's netlist
                                            (43 s) proved; sign-off equiv 17,524 of
                                            17,524 registers, rtl passes
scan                                        16 chains of 1,079 to 1,080, all shifted;
                                            capture 17,276 of 17,276 chain bits and
                                            63,715 other bits equal
mutants, coverage                           30 of 30 caught, control 20 of 20; 100%
                                            lines, 99.68% branches
bench                                       18 of 18 sign-off items at 0.909 ns
FIFO proofs                                 56 of 56
views                                       cell names (21 files), GDS equal but for
                                            the top cell, LEF, Liberty (3 of 3 corners
                                            within 6 ps) and names pass
capture paths                               262 endpoints in 5 classes, worst hold
                                            +13.0 ps at FF (a Gray pointer into its
                                            synchronizer)
spares                                      115 groups, 1,610 cells, 16.25 um, 0 beyond
feed sweep                                  40 of 40 offsets within 1.3% per rail: worst
                                            1.168% VDD (R0 7.5 um), 1.142% VSS (MX 2.5
                                            um); self-test over the limit on both runs
abutment                                    0 new markers (29,572, stacked and apart);
                                            self-test 43 new markers in 4 rules with the
                                            middle copy moved 4.0 um
==========================================  ==============================================

Release 1.4 and release 1.3.1 were built again from their commits with their
DEF and netlist equal to r44-release and r41-release by digest, and signed off
with the same recorded figures; every own script of both passed, and their
capture paths and abutment checks ran in the same release run (section Release
1.4 and Release 1.3.1 below for their figures).

Known weaknesses
~~~~~~~~~~~~~~~~

* The block's share of the drop is judged at the sweep's 40 offsets. The worst
  drop of each rail lies just past the offset where the last strap of that net
  leaves the die (7.18 um for VDD, 2.18 um for VSS, design review CD-03). Four
  runs at 2.2 and 7.2 um in R0 and MX on the development build, whose DEF and
  netlist equal the release run's by digest, read up to 1.168% VDD (R0 7.2
  um) and 1.207% VSS (MX 2.2 um), within 1.3%, but they are not part of the
  release run, and offsets between the samples were not run.
* The abutment check runs the DRC deck, which sees shapes and not nets. That
  the M7 straps of neighbouring engines meet net for net at the seams rests on
  their x positions, which R0 and MX keep, and is for the parent's LVS of the
  column to confirm (CD-04). The self-test's new markers come only from signal
  shapes, which overlap once the move exceeds the 3.542 um between two south
  edges.
* The derivative routes in its margins more than the grade: 2 signal nets reach
  into the north margin down to 2.000 um from the edge and 10 into the south
  margin down to 1.771 um (the grade: none north, 6 south down to 1.813 um).
* Setup at SS is +19.2 ps, 5.6 ps under the grade's, on the same netlist of
  synthesis.
* 3 fe_clk and 2 fec_clk flops have no spare flop of their own domain within
  17 um; a change there takes a core_clk spare flop and moves its clock.
* The sign-off and the build name the derivative's cell ``fde_engine``, the
  RTL's top; the hand-off views are renamed to ``fde_engine_1100_c65``, and
  the view checks hold that they equal the signed-off layout but for the name.
  Both grades' cells are named ``fde_engine``, so a parent holding both must
  rename one (integration notes, section Open items).
* Release 1.4's layout keeps its drop of 2.14% on VDD at the 3.4 um offset
  (r44-release's development build). The six feed offsets of the two releases
  (their commits' ``make feeds``) were not part of this release run. The
  derivative's grid design is expected to serve the grade in a later
  base-layer release, but it was not run on the grade's layout.
* The grid's design figures (the router's own drop analysis, calibrated on the
  grade against the sign-off within 0.015 points) are estimates in the plan;
  the sign-off's IR check in the sweep is the figure of record (CD-06).
* The setup slack of the control units under the spare rule's 85 ps was not
  measured on the derivative, and no column of engines with joined straps was
  analysed.
* Carried from releases 1.4 and 1.3.1: credit return slack of 5 fec cycles at
  1.1 GHz, capture one zero-delay pattern, scan-mode mutants set aside, most
  scan hops padded by the route stage, RVT scan flops untried, the flow
  proof's third clock rule, the parent's own M8 drop, typical-only macro
  views, no register clock gates; for release 1.3.1 the keep logic not tested
  by scan, depleted spares near the configuration unit and the frozen check's
  M1 except.

Release 1.4
-----------

Release 1.4 of the Colymbus-FDE engine is commit c906693, built and checked by
run r44-release: ``make signoff`` as one command on a fresh clone, build/
empty, beside the locked copies of the limits and the testbench. It exited 0
in 64 min 4 s. The release adds a speed grade with core_clk at 1.1 GHz,
configuration ``fde_engine_1100``, beside the 1.0 GHz grade of release 1.3.1,
and signs off both:

* ``fde_engine_1100``: SIGNOFF PASS (29 checks, the lock check and a frozen
  check of ports, pins, pin order and outline against release 1.3.1 among
  them), and every own script of the project passed. Both goals hold: 1.650
  samples per ns (at least 1.65) and 153.61 pJ per core cycle (at most 168.5).
* ``fde_engine``: release 1.3.1 built wholly from its commit 9b0f7b4, with
  the DEF and netlist of r41-release by digest. SIGNOFF PASS (29 checks, the
  frozen check against release 1.3 among them) with the recorded figures of
  r41-release, and every own script of that commit passed.

The 1.1 GHz grade has the function, the cycle timing, the ports, the pins,
the outline, the power grid, the scan chains and the spare fabric of release
1.3.1. A lane takes 33 engines of it in place of 36.

What changed
~~~~~~~~~~~~

* Speed grade. The RTL of release 1.3.1 is synthesized and laid out anew for a
  core period of 0.909 ns. A trial (run r43-trial) on the floorplan of release
  1.3 found no endpoint below 0 ps at SS on the routed layout: synthesis maps
  the multipliers' trees for the tighter clock for 0.6% more area, and the
  forward transform (+22.8 ps) and the per-bin stage (+21.9 ps), which may not
  take a new cycle, close in their present stages. The RTL is unchanged, and
  no lever beyond synthesis at the grade's period and the usual repairs was
  needed (Colymbus-FDE engine plan, section Speed grade 1.1 GHz).
* Review. The grade's plan was reviewed before the work (design review,
  section Speed grade review). SG-01 to SG-05 shaped the plan and the locked
  limits; SG-06 to SG-10 came from the trial. The section Credit pool of the
  plan gave the credit's chain 6 fec cycles short: the smallest pool is 15
  credits, not 13, and with 16 credits full rate holds for returns of up to
  40 fec cycles at 1.0 GHz and up to 35 at 1.1 GHz. The interface's 30 cycles
  hold at both.
* Tests. ``make credits`` (in CI) runs the bench's credit case with the pool
  and return delay varied on both sides of each grade's bound. The FIFO and
  engine control benches run at both core periods (82 of 82), and the FIFO
  proofs' notes state the range of clock ratios their rules cover. The
  top-level bench runs each grade's RTL at its own period, the random-start run
  among them.
* Build. ``make release-1.3.1`` builds the 1.0 GHz grade from its commit and
  checks the DEF and netlist of r41-release by digest; ``make signoff`` builds
  both grades side by side and signs off each; CI runs the tests of both.
  Root ``design.json`` gave way to ``designs/fde_engine.json`` and
  ``designs/fde_engine_1100.json``, and the grade's constraints are
  ``constraints/fde_engine_1100.*.sdc`` (core_clk 909 ps, nothing else
  changed). The metal-only targets of release 1.3.1 stay in its commit.
* Spare cells. The grade takes the full inventory of release 1.3 back, since
  the keep bit is in its RTL, and one group was added for coverage where one
  full adder of the bottom row lay 17.17 um from every group on the grade's
  first layout: 145 groups, 2,030 cells.
* Sign-off configuration of release 1.3.1. The frozen check's except list
  names the 19 nets of the patch, in place of the pattern ``eco_*``.
* Abutment check. The self-test moves the middle copy 4.0 um, since the
  grade's nearest shapes lie 1.813 um inside its south edge and the move of
  2.5 um made no overlap (section Known weaknesses below).

Before and after
~~~~~~~~~~~~~~~~

Release 1.3.1 (r41-release, 1.0 GHz) against the 1.1 GHz grade (r44-release).
Sign-off figures, own checks, and for the setup endpoints
``scripts/setup_endpoints.tcl`` on each routed layout with its extraction:

=========================================  ==================  ==================
Figure                                     1.0 GHz, r41        1.1 GHz, r44
=========================================  ==================  ==================
core_clk period                            1.000 ns            0.909 ns
setup endpoints within +50 ps at SS        226                 530
setup at SS, func                          +28.9 ps            +24.8 ps
setup at SS, shift and capture             +146.1 ps           +136.1 ps
hold at FF, func and capture / shift       +8.6 / +9.3 ps      +8.7 / +8.7 ps
hold at TT, func / shift and capture       +21.0 / +19.0 ps    +20.7 / +20.7 ps
hold at SS, func / shift and capture       +34.9 / +34.5 ps    +33.5 / +33.5 ps
TT hold on the routed database,            +21.23 / +16.47     +21.34 / +21.34
func / shift / capture                     / +17.25 ps         / +21.34 ps
core_clk latest sink / skew, SS            331.4 / 28.2 ps     339.7 / 21.3 ps
fe_clk latest sink / skew, SS              183.4 / 6.5 ps      177.4 / 2.6 ps
fec_clk latest sink / skew, SS             274.8 / 10.7 ps     276.1 / 14.8 ps
clock-pin slew at TT                       28.3 ps             27.95 ps
Gray and credit bus skew, SS               120.6 ps            157.2 ps
SLVT share                                 11.24%              13.39%
hold buffers, cts / route / ECO            821 / 1,764 / 17    575 / 1,762 / 3
hold buffers, area                         156.82 um2, 1.14%   139.76 um2, 1.01%
power at TT, workload                      153.59 mW           168.99 mW
energy per core cycle                      153.59 pJ           153.61 pJ
of it, macros (fixed figures of limits)    86.96 (35.50) mW    95.26 (39.05) mW
of it, clock tree                          9.36 mW             10.46 mW
leakage                                    2.56 mW             2.58 mW
IR drop VDD / VSS                          1.17% / 1.20%       1.28% / 1.32%
worst feed offset of the sweep, VDD        1.95% (3.4 um)      2.14% (3.4 um)
cells of synthesis / placed                78,537 / 88,399     79,194 / 88,755
signal wire                                424,503 um          408,147 um
=========================================  ==================  ==================

The macros' power for the drop and the workload are the limits' figures, which
the grade scales by 1.1. Energy per cycle holds because the logic's energy per
cycle changes little with the clock, and the grade's cells add 0.5% of area.

Standard-cell area by class (``make breakdown`` on each release run):

===============================  ==================  ==================
Class                            1.0 GHz, r41        1.1 GHz, r44
===============================  ==================  ==================
flops                            6,399.53 um2        6,416.86 um2
clock tree                       133.47 um2          143.32 um2
logic (units, estimate)          6,558.27 um2        6,648.12 um2
repair buffers, hold             156.82 um2          139.76 um2
repair buffers, other            277.54 um2          247.34 um2
spares                           287.63 um2          289.63 um2
total                            13,813.27 um2       13,885.03 um2
===============================  ==================  ==================

The grade costs 71.76 um2 of cells (0.5%), most of it in the transforms' and
per-bin stage's logic, which synthesis maps faster.

Spares by kind (``make spares``). The rule is the distance from a standard cell
to the nearest unused spare of the kind:

==================  =============================  ==========================
Kind                1.0 GHz, r41                   1.1 GHz, r44
==================  =============================  ==========================
SDFHx1, OAI22x1     141 each; 23.73 um, 213 cells  145 each; 15.98 um
                    beyond 17 um (depleted)
NAND2x1             142; 18.01 um, 18 cells        145; 15.98 um
                    beyond (depleted)
INVx2               286; 15.98 um                  290; 15.98 um
every other kind    144 each; 15.98 um             145 each; 15.98 um
total               2,006 in 144 groups            2,030 in 145 groups
==================  =============================  ==========================

The die of four lanes (engine outline 31,526 um2, power at TT on the workload):

============================  ======================  ======================
Die                           144 engines, 1.0 GHz    132 engines, 1.1 GHz
============================  ======================  ======================
engines per lane              36                      33
lane capacity                 54.0 GS/s               54.45 GS/s
engine area                   4.540 mm2               4.161 mm2 (-8.3%)
engine power                  22.12 W                 22.31 W (+0.9%)
bound (170 mW x 144)          24.48 W                 24.48 W
============================  ======================  ======================

Figures
~~~~~~~

==========================================  ==============================================
Quantity                                    1.1 GHz grade, r44-release
==========================================  ==============================================
sign-off                                    SIGNOFF PASS, 29 checks, lock and frozen
                                            (ports, pins, pin order, outline) passed
goals                                       1.650 samples per ns, 153.61 pJ per cycle,
                                            48 samples per 32 cycles, loop 252 cycles
equivalence                                 RTL to netlist of synthesis (48 s) and
                                            netlist of synthesis to the layout's netlist
                                            (38 s) proved; sign-off equiv 17,524 of
                                            17,524 registers, rtl passes
scan                                        16 chains of 1,079 to 1,080, all shifted;
                                            capture 17,276 of 17,276 chain bits and
                                            63,715 other bits equal
mutants, coverage                           30 of 30 caught, control 20 of 20; 100%
                                            lines, 99.68% branches
bench                                       18 of 18 sign-off items at 0.909 ns
FIFO proofs                                 56 of 56
views                                       LEF, Liberty (3 of 3 corners within 6 ps)
                                            and names pass
capture paths                               262 endpoints in 5 classes, worst hold
                                            +17.2 ps at FF (a port under the tester
                                            budget)
spares                                      145 groups, 2,030 cells, 15.98 um, 0 beyond
abutment                                    0 new markers (24,208, stacked and apart);
                                            self-test 8 new markers with the middle copy
                                            moved 4.0 um (development build of c518341)
credit margin                               full rate up to a 35-cycle return with 16
                                            credits, smallest pool 15 (``make credits``)
CI                                          13 of 13 suites on a clean clone of
                                            a022533, 8 min 59 s
==========================================  ==============================================

Known weaknesses
~~~~~~~~~~~~~~~~

* At the grade's power, the feed sweep of the integration notes (a uniform
  10 um M8 grid at six offsets) reads 2.14% on VDD at 3.4 um, over the 2%
  limit, and 1.99% at 4 um. The worst point is a phase memory of the per-bin
  stage at the north edge, where the last VDD feed of that offset lies 10 um
  below the end of the M7 straps. With the signed-off feeds the drop is 1.28%
  and 1.32%, and the integration notes require those feeds and forbid a
  uniform grid, but the margin of the sweep that release 1.3.1 had (1.95%) is
  gone. No fix was tried in this release; a wider or denser M7 over the
  north-edge memories would change the supply pins that the parent meets.
* The parent's share of the 2% falls to 4.77 mV on VSS and 5.02 mV on VDD,
  and each engine draws 1.10 times the current, so a parent grid sized for the
  1.0 GHz grade drops about 2.2% over a 1.1 GHz engine (design review,
  SG-07). The parent's grid must be about 22% less resistive per engine.
* The credit return slack at 1.1 GHz is 5 fec cycles beyond the interface's 30
  (10 at 1.0 GHz).
* core_clk's latest sink is 339.7 ps at SS, 10.3 ps under its limit; the Gray
  and credit buses' skew rose to 157.2 ps (limit 500 ps).
* The abutment self-test's move of 2.5 um saw no new marker on the grade's
  GDS, whose margins are wider than those of release 1.3.1, so the check could
  not show that it sees a fault there until the move became 4.0 um.
* 1 fe_clk and 22 fec_clk flops of the grade have no spare flop of their own
  domain within the rule (up to 77.65 and 221.89 um).
* The 1.0 GHz grade keeps the weaknesses of release 1.3.1 (below).
* From earlier releases, for both grades: the capture check is one zero-delay
  pattern with shared models, the mutation check sets scan-mode mutants aside,
  the route stage pads most scan hops, RVT scan flops are untried, the third
  clock rule of the flow proof, the abutment strips, the parent's own M8 drop,
  typical-only macro views and no register clock gates. Releases before 1.3
  were not rebuilt for this release.

Release 1.3.1
-------------

Release 1.3.1 of the Colymbus-FDE engine is commit 9b0f7b4, built and checked
by run r41-release: ``make signoff`` as one command on a fresh clone, build/
empty, beside the locked copy of the limits. It exited 0 in 62 min 0 s. The
sign-off command gave SIGNOFF PASS (30 checks, the lock and frozen checks among
them) and every own script of the project passed, so the engine is signed off.
The release changes one function, status packets that keep the flags, in
metal and vias alone on the base layers of release 1.3: the placement, the
cells, the clock trees, the pins and the outline are those of release 1.3, and
both goals still hold.

What changed
~~~~~~~~~~~~

* Function. A status packet with header bit [75] set returns its message and
  leaves the saturation, FIFO-error and bad-packet flags set (Colymbus-FDE
  engine interface, section Status message). The RTL change is one term of the
  configuration unit's status clear. The interface now also states the cut of
  an output reset: a clearing packet clears nothing only when the output reset
  comes by cycle S + 163 (design review, KR-1; release 1.3 behaves the same).
* Verification. A control bench of the configuration unit drives flag events,
  bad packets and output resets at exact cycles against keeping and clearing
  packets, a generated case replays them at the engine's ports in the golden
  run, and the reset runs send keeping packets into input and core resets. Each
  new check was seen to fail on a copy of the RTL without the new term, with it
  inverted or with the output enable read late. A review of the change (design
  review, Fourth review) found three cases, each now covered.
* Metal-only layout. ``make base`` builds the database of release 1.3 from
  commit 4355d64, which equals the signed-off DEF and netlist of r39-release by
  digest. ``make metal`` applies the patch ``flow/patch-1.3.1.csv`` (35 pins,
  10 spares of groups core_84, core_93, core_90 and core_126, 4 pins of base
  cells) and routes its 19 nets with every other net held as fixed metal in the
  router's copy. The logic came from comparing the netlists of synthesis of the
  two RTLs (``make patch-cones``): three registers that synthesis had dropped
  in release 1.3 (the header bit at token ages 3 to 5) and the three flags.
  The three spare flops hold that bit, with their enable and reset built from
  spare gates. No hold or setup fix was needed (run r40-patch).
* Sign-off configuration. The frozen check compares the layout with the DEF of
  release 1.3 and keeps base layers, placement, clock tree, ports, pins, pin
  order, outline and M1. The 19 nets of the patch are excepted from the M1 item
  because their new V1 vias draw their enclosures on the M1 pins; the merged M1
  layer of the GDS is unchanged. The equivalence checks compare with the
  netlist of synthesis of the new RTL.
* Own scripts. ``make spares`` checks each row of the patch on the layout and
  reports the distance rule by kind over the spares left; the inventory
  ``flow/spares.csv`` is written again without the used spares (``make
  spare-used``). ``make mask-report`` lists the GDS layers that the release
  changes against release 1.3 and now runs in ``make signoff``. The capture
  check compares the spare flops in use as registers outside the chains.
* Release 1.3 stays as it was: ``make signoff`` on a clean clone of commit
  4355d64 after this release's run exited 0 with SIGNOFF PASS and the figures
  of r39-release (run r42-release13).

Before and after
~~~~~~~~~~~~~~~~

Slack, trees and power (sign-off and own checks on both release runs):

=====================================  ================  ================
Figure                                 r39-release       r41-release
=====================================  ================  ================
setup at SS, func                      +28.9 ps          +28.9 ps
setup at SS, shift and capture         +146.1 ps         +146.1 ps
hold at FF, func and capture           +8.6 ps           +8.6 ps
hold at FF, shift                      +9.2 ps           +9.3 ps
hold at TT, func / shift and capture   +21.0 / +18.8 ps  +21.0 / +19.0 ps
hold at SS, func / shift and capture   +34.9 / +34.4 ps  +34.9 / +34.5 ps
TT hold on the routed database,        +21.23 / +16.25   +21.23 / +16.47
func / shift / capture                 / +17.33 ps       / +17.25 ps
hold buffers, cts / route / ECO        821 / 1,764 / 17  821 / 1,764 / 17
core_clk latest sink / skew, SS        331.3 / 28.2 ps   331.4 / 28.2 ps
fe_clk latest sink / skew, SS          183.4 / 6.5 ps    183.4 / 6.5 ps
fec_clk latest sink / skew, SS         274.8 / 10.7 ps   274.8 / 10.7 ps
clock-pin slew at TT                   28.2 ps           28.3 ps
Gray and credit bus skew, SS           120.6 ps          120.6 ps
power                                  153.59 mW         153.59 mW
of it, clock tree                      9.361 mW          9.362 mW
of it, spare cells                     0.369 mW          0.369 mW
standard-cell area                     13,813.27 um2     13,813.27 um2
cells placed / of synthesis            88,399 / 78,220   88,399 / 78,537
signal wire                            424,286 um        424,503 um
vias                                   802,452           802,655
IR drop VDD / VSS                      1.17% / 1.20%     1.17% / 1.20%
=====================================  ================  ================

The new paths themselves have +185 ps of setup at SS and +23.9 ps of hold at FF
at the least (run r40-patch), so no buffer was needed. The synthesis count
rises because the netlist of synthesis is that of the new RTL; the layout keeps
the cells of release 1.3.

Frozen check against the DEF of release 1.3 (sign-off):

==============================  ==========================================
Item                            r41-release
==============================  ==========================================
base layers, placement          0 changes
clock tree, ports, pins         0 changes
pin order, outline              0 changes
M1                              0 changes beyond the V1 vias of the 19
                                nets of the patch, which are excepted
cells added / removed           0 / 0
cells resized / moved           0 / 0
nets rerouted                   19
==============================  ==========================================

Masks (``make mask-report``, the GDS of release 1.3 rebuilt by ``make base``
against that of r41-release). Shapes are counted as drawn, and the mask
change is the area where the merged layer differs:

=====  ============  ==============  ================
Layer  Shapes added  Shapes removed  Mask change
=====  ============  ==============  ================
M1     80            72              none
V1     80            72              0.049 um2
M2     279           225             0.634 um2
V2     88            40              0.041 um2
M3     283           108             0.585 um2
V3     83            17              0.043 um2
M4     240           32              4.141 um2
V4     62            3               0.037 um2
M5     149           10              1.830 um2
V5     22            2               0.018 um2
M6     36            3               2.391 um2
V6     2             0               0.002 um2
M7     3             0               0.028 um2
=====  ============  ==============  ================

The masks to be cut are V1 to V6 and M2 to M7. The other 24 layers of the GDS,
every base layer among them, and the pin and label layers are unchanged.

Spares by kind (``make spares``). The rule is the distance from a standard cell
to the nearest unused spare of the kind:

==================  ===========  ===========  ==============================
Kind                r39-release  r41-release  Rule in r41-release
==================  ===========  ===========  ==============================
SDFHx1              144          141          23.73 um, 213 cells beyond
                                              17 um: depleted
OAI22x1             144          141          23.73 um, 213 cells beyond
                                              17 um: depleted
NAND2x1             144          142          18.01 um, 18 cells beyond
                                              17 um: depleted
INVx2               288          286          15.98 um
every other kind    144 each     144 each     15.98 um
total               2,016        2,006        --
==================  ===========  ===========  ==============================

The 10 spares in use were core_clk spares; the groups by domain are unchanged
(139 core_clk, 3 fe_clk, 2 fec_clk). The depleted cells lie around the
configuration unit and the per-bin stage, where groups core_84, core_93 and
core_90 gave their SDFHx1 and OAI22x1.

Figures
~~~~~~~

==========================================  ==============================================
Quantity                                    Measured in r41-release
==========================================  ==============================================
sign-off                                    SIGNOFF PASS, 29 checks, lock and frozen checks
                                            passed
power, cell area                            153.59 mW, 13,813.27 um2
equivalence                                 RTL to netlist of synthesis and netlist of
                                            synthesis to the layout's netlist both proved
                                            (44 s and 109 s); sign-off equiv and rtl pass
scan                                        16 chains of 1,079 to 1,080, all shifted;
                                            capture 17,273 of 17,273 chain bits and 63,718
                                            other bits equal, the 3 spare flops in use
                                            among them
mutants, coverage                           30 of 30 caught, control 20 of 20; 100% lines,
                                            99.68% branches
bench                                       18 of 18 sign-off items; control benches 47 of
                                            47
FIFO proofs                                 56 of 56
views                                       LEF, Liberty (3 of 3 corners within 6 ps) and
                                            names pass
capture paths                               262 endpoints in 5 classes, worst hold +9.3 ps
                                            at FF (a port under the tester budget)
abutment                                    0 new markers (24,706, stacked and apart),
                                            self-test 4 new markers
CI                                          10 of 10 suites on a clean clone of 78ef03c,
                                            9 min 41 s
==========================================  ==============================================

Open and weak
~~~~~~~~~~~~~

* The keep logic is not tested by scan. Its three flops are out of the chains,
  and the capture check deposits and compares them as registers outside the
  chains; a probe with the map of age 3 and age 5 swapped passed that check
  with seeds 1 to 4, because one capture from a random state loads those flops
  only at the slot's last cycle. Their function rests on the equivalence proofs.
* The sign-off's mutant draw did not land on the new term of the status clear
  or the flag registers in this run; the benches that test the term were each
  seen to fail on copies of the RTL without it.
* SDFHx1, OAI22x1 and NAND2x1 spares are depleted near the configuration unit
  (up to 23.73 um to the nearest unused one). A second change there takes them
  from groups farther away or uses other kinds.
* The frozen check's M1 item excepts the 19 nets of the patch, whose new V1
  vias draw their M1 enclosures inside the pins; the mask report shows the M1
  mask unchanged, but the check itself does not tell an enclosure inside a pin
  from new M1 metal.
* The integration notes keep the figures of r39-release outside section
  Metal-only changes where the change does not reach them; the view checks and
  the own checks of r41-release, listed above, pass on the new views.
* From release 1.3: fec_clk's latest sink 24.8 ps over the plan's stage budget,
  8 fe and 22 fec flops without an own-domain spare flop within the rule, the
  rule with 1 um in hand, the scan enable tree repaired only at the ECO stage.
* From earlier releases: the capture check is one zero-delay pattern with
  shared models, the mutation check sets scan-mode mutants aside, the route
  stage pads 1,572 scan hops, RVT scan flops untried, the third clock rule of
  the flow proof, the abutment strips, the parent's own M8 drop, typical-only
  macro views and no register clock gates.

Release 1.3
-----------

Release 1.3 of the Colymbus-FDE engine is commit 4355d64, built and checked by
run r39-release: ``make signoff`` as one command on a fresh clone, build/ empty,
beside the locked copy of the limits. It exited 0 in 45 min 28 s. The sign-off
command gave SIGNOFF PASS (28 checks, the lock check among them) and every own
script of the project passed, the new spare-cell check among them, so the
engine is signed off. The release adds spare cells in the base layers for
metal-only changes after first silicon. Function, pins, outline and targets are
those of release 1.2, and both goals still hold. The first metal-only change
will keep the placement of this release.

What changed
~~~~~~~~~~~~

* Spare cells. 144 groups of 14 cells (2,016 cells, 287.63 um2, 2.08%
  of the standard-cell area) stand FIXED in the core from placement on, with
  their inputs tied through the group's tie cells, their outputs open and the
  spare flops clocked as sinks of their domain's tree. 139 groups are on
  core_clk, 3 on fe_clk by the input regfiles and 2 on fec_clk by the output
  buffer. Every standard cell of the signed-off layout lies within
  15.98 um of a group (rule 17 um). The plan gives the mix, the distance
  rule and the placement (Colymbus-FDE engine plan, section Spare cells), and
  the integration notes give the inventory and how a change reaches it
  (section Metal-only changes). ``flow/spares.csv`` is the inventory,
  written by ``make spare-plan``.
* Spare-cell check. ``make spares``, one of the own scripts of ``make
  signoff``, reads the signed-off DEF and netlist and fails unless every spare
  is there at its place and master, every input is on its group's tie net of
  the right level, no output drives a pin, each spare flop clocks from its
  domain's tree without a clock gate, and every cell lies within the rule. Its
  self-test deletes a spare, floats an input, connects an output, moves a
  spare and puts a spare flop behind a clock gate; each fails for its own
  reason.
* Scan enable slews. Every timing mode holds ``scan_en`` by case analysis,
  and the router's timer gives held nets no slew, so no repair of the flow saw
  the scan enable tree. On the first build with the release's inventory the
  sign-off's electrical check found 38 of its pins over the 320 ps limit at SS
  (334.1 ps). The ECO stage now times a mode without clocks or case analysis
  for the limit repair, which saw the same 38 pins and mended them with 18
  cells.
* Tree stage. The release 1.2 growth of the core_clk tree came from the RTL
  change that closes the macro clock gates in shift, through placement (run
  r37-trees). A skew bound of 20 ps at the tree stage, which gave the margin
  back on the release 1.2 placement, made the trees later on the placements
  with spares, so the bound stays at 50 ps (run r38-spares). The stage
  digests now include the tools' make include, so a change of the tree
  builder's flags rebuilds the trees.
* Own scripts. The chain trace and the capture check leave the spare flops out
  and count them, and the breakdown gives spares classes of their own. ``make
  tree-report`` times one stage's trees at SS. ``make pictures`` also draws
  the spare groups (``runs/spares.png``).

Before and after
~~~~~~~~~~~~~~~~

Spare cells of release 1.3 by domain and by kind (``make spares``):

==================  ======  =====  ==========
Domain              Groups  Cells  Area (um2)
==================  ======  =====  ==========
core_clk            139     1,946  277.65
fe_clk              3       42     5.99
fec_clk             2       28     3.99
total               144     2,016  287.63
==================  ======  =====  ==========

Each group holds one of each kind below, two inverters: 288 INVx2, 144 each of
NAND2x1, NOR2x1, AOI22x1, OAI22x1, AO22x1, XOR2x1, XNOR2x1, BUFx4, SDFHx1,
DFFASRHQNx1, TIELOx1 and TIEHIx1. By kind the area is 107.08 um2 of flops and
180.56 um2 of gates and tie cells. Release 1.2 had no spare cell.

Power and area by class (``make breakdown`` on both release runs):

================================  ===============  ===============
Class                             r36-release      r39-release
================================  ===============  ===============
power, total                      152.64 mW        153.59 mW
spare cells                       --               0.369 mW
of it, spare flops' clock pins    --               0.366 mW
of it, spare leakage at TT        --               0.003 mW
clock tree                        9.127 mW         9.361 mW
flops                             33.050 mW        33.189 mW
standard-cell area                13,501.74 um2    13,813.27 um2
spare cells                       --               287.63 um2
repair buffers, hold included     415.40 um2       434.37 um2
starting utilization (floorplan)  55.77%           55.77%
================================  ===============  ===============

The spares enter at placement, so the floorplan of RTL freeze and its starting
utilization are those of release 1.2. With the spares the floorplan would be
56.75% full.

Trees at SS, every sink, spare flops included (own checks), in ps:

=========  =====================  =====================
Clock      r36-release            r39-release
=========  =====================  =====================
core_clk   336.0 latest, 32.9     331.3 latest, 28.2
fe_clk     174.6 latest, 4.9      183.4 latest, 6.5
fec_clk    271.6 latest, 5.3      274.8 latest, 10.7
=========  =====================  =====================

Slack by mode and hold buffers (sign-off and hold report):

=====================================  ============  ============
Figure                                 r36-release   r39-release
=====================================  ============  ============
setup at SS, func                      +25.5 ps      +28.9 ps
setup at SS, shift and capture         +180.1 ps     +146.1 ps
hold at FF, func                       +6.3 ps       +8.6 ps
hold at FF, shift                      +10.1 ps      +9.2 ps
hold at FF, capture                    +6.3 ps       +8.6 ps
hold at TT, func / shift and capture   +20.3 ps      +21.0 / +18.8 ps
hold at SS, func / shift and capture   +33.3 ps      +34.9 / +34.4 ps
TT hold on the routed database,        +21.03 ps     +21.23 / +16.25
func / shift / capture                               / +17.33 ps
hold buffers, clock trees              753           821
hold buffers, routing                  1,732         1,764
hold buffers, ECO stage                2             17
hold buffers by mode, func / shift     786 / 1,700   688 / 1,914
hold buffers, total and area           2,486,        2,602,
                                       148.95 um2    156.82 um2
=====================================  ============  ============

Setup in shift and capture is that of the reset paths from the ports under
their 300 ps bound. No hold buffer was asked for by capture in either release.

Figures
~~~~~~~

==========================================  ==============================================
Quantity                                    Measured in r39-release
==========================================  ==============================================
sign-off                                    SIGNOFF PASS, 28 checks, lock check passed
power, cell area                            153.59 mW, 13,813.27 um2
spare cells                                 144 groups, 2,016 cells, 287.63 um2; every
                                            cell within 15.98 um of a group (rule 17 um)
skew / insertion at SS, every sink          core_clk 28.2 / 331.3 ps, fe_clk 6.5 / 183.4 ps,
                                            fec_clk 10.7 / 274.8 ps
Gray bus skew at SS                         120.6 ps worst
IR drop                                     1.17% VDD, 1.20% VSS (8.42 mV)
clock-pin slew at TT                        28.2 ps
SLVT share, starting utilization            11.24%, 55.77%
scan                                        16 chains of 1,079 to 1,080, all shifted;
                                            capture 17,273 of 17,273 bits and 63,715
                                            other bits equal to the reference
mutants, coverage                           30 of 30 caught, control 20 of 20; 100% lines, 99.68% branches
FIFO proofs                                 56 of 56
feed offsets 0, 2, 3.4, 4, 5, 7.15 um       all pass, worst VDD 1.95% at 3.4 um, VSS 1.74%
                                            at 7.15 um
abutment                                    0 new markers (24,706 in 13 rules), self-test
                                            4 new markers
capture paths                               262 endpoints in 5 classes, worst hold +9.2 ps
                                            at FF (a port under the tester budget)
==========================================  ==============================================

Open and weak
~~~~~~~~~~~~~

* The fec_clk tree's latest sink, the output regfile's read clock, is 24.8 ps
  over the plan's stage budget of 250 ps (274.8 ps, within the 350 ps limit).
  The fec_clk port stands on the west edge and its sinks at the east edge; a
  pin move was not tried, since the pins are frozen.
* The core_clk growth of release 1.2 is traced to placement after an RTL
  change (run r37-trees). The skew bound that recovered it on that placement
  did not transfer to the placements with spares, and no other lever was
  built; core_clk ends 18.7 ps under its limit.
* 8 fe_clk and 22 fec_clk flops that placement draws away from their buffers
  have no spare flop of their own domain within the rule (up to 86.6 and
  215.4 um). A change there would move a core_clk spare flop's clock onto the
  local leaf, which has not been tried on the layout.
* The distance rule holds with 1 um in hand; a later placement change can push
  a cell out of it, and the spare-cell check would then fail.
* The spare flops are out of the chains, so a flop that an ECO takes into use
  is not scanned unless the same change stitches it in. DFFASRHQNx1 has no
  scan twin.
* No metal-only change has been made on the spares yet, so the steps of the
  integration notes, section Metal-only changes, are untried.
* The message of commit 11ec268 says 5 of 10 fe and fec groups became core
  groups; it was 6 of 11 (run r38-spares).
* The scan enable tree is now repaired for slew only at the ECO stage; the
  earlier stages still see it as a constant net.
* From release 1.2: the capture check is one zero-delay pattern with shared
  models, the mutation check sets scan-mode mutants aside, the route stage pads
  1,572 scan hops, RVT scan flops as a setup lever are untried.
* From earlier releases: the third clock rule of the flow proof, the abutment
  strips, the parent's own M8 drop, typical-only macro views, no register clock
  gates, and the two regfile wrappers repeat their clock gates.

Release 1.2
-----------

Release 1.2 of the Colymbus-FDE engine is commit 4293e4c, built and checked by
run r36-release: ``make signoff`` as one command on a fresh clone, build/ empty,
beside the locked copy of the limits. It exited 0 in 47 min 5 s. The sign-off
command gave SIGNOFF PASS (28 checks, the lock check among them), and every own
script of the project passed, so the engine is signed off. The locked limits now
bind the ``scan_clk`` clock and the tester's port budgets in a third timing
mode, capture. The function, the outline, the pins and the targets are those of
release 1.1, and both goals still hold.

What changed
~~~~~~~~~~~~

* Capture mode. ``constraints/fde_engine.capture.sdc`` (``test_mode`` 1,
  ``scan_en`` 0, ``scan_clk`` at 10 ns on all three trees, the tester's budgets
  of shift) is timed by the sign-off at SS, TT and FF. The paths between the
  functional domains are paths of one clock there. Timed on the release 1.1
  layout before any change (run r34-capture), no class missed: the scan_clk
  tree, which the tree builder sizes with the test modes loaded, keeps the
  three trees within 32 ps of each other at SS in test mode, although they
  differ by 145 ps in function. Nothing was padded for capture. The tree,
  routing and ECO repairs now see capture scenes beside shift, the own checks
  time TT hold in capture, and the hold report gives the hold buffers by stage
  and by the mode that asked for them. ``make capture-paths`` repeats the
  record by class.
* Capture check. A simulation of the own checks loads a random state through
  the 16 chains of the signed-off netlist, gives one capture edge and shifts
  the result out, and compares every bit with the netlist of synthesis, which
  computes one edge from the same state. Its self-test fails on a chain list
  with two flops swapped and on a netlist with one inverter made a buffer.
* Macros in test. Each macro wrapper gates its enables with ``scan_en``, so no
  macro is read or written in shift and the contents survive into capture.
  In release 1.1 every macro was clocked in shift at the random addresses of
  the chains (485 words of 16 macros changed in one load, on the release 1.1
  netlist); now none is. The capture check fails if any macro is clocked or
  any macro word changes in shift (it fails so on the release 1.1 netlist), and
  the wrappers assert the same in the RTL. Equivalence holds with ``scan_en``
  at 0.
* Views. Each corner also gets a capture Liberty view, and the capture SDC is
  handed off. The Liberty check compares the reset ports and every port arc of
  the shift and capture views with the block's own timing, and its self-test
  has 15 damaged views (run r35-views).
* Bench. The flag case of the golden run has a status packet four slots before
  a bad packet, which reports and clears the event, and compares the bad
  packet's own message bit for bit.
* Flow code. The scan stitch after placement and the re-order after the trees
  share one clock-root walk and stitch loop (``flow/scan_common.tcl``); the
  layout is byte for byte that of the old scripts.
* Setup at SS. The drop from +33.5 ps (r29-release) to +21.7 ps (r32-release)
  came mostly from the dont-use change of release 1.1, which let the repairs
  use fractional logic sizes: 76 of the 85 paths under +30 ps after the ECO
  stage of r32 ran through them. A narrower list gives +27.9 ps at 13,866 um2
  (run r33-setup). It was not taken, because setup is met and it costs 333 um2
  of the area goal's margin; this release reads +25.5 ps.

Before and after
~~~~~~~~~~~~~~~~

Capture paths by class, worst hold slack at FF and the count of endpoints
(``make capture-paths``, run r34-capture and the layout of r36-release):

======================================  =============  ==============
Class                                   r32-release    r36-release
======================================  =============  ==============
crossing pointer or toggle              29, +25.2 ps   29, +22.0 ps
reset synchronizer or reset hand-over   14, +29.4 ps   14, +32.5 ps
two-clock macro port                    0              0
lockup latch                            4, +20.4 ps    4, +20.4 ps
scan output                             16, +62.6 ps   16, +61.4 ps
other port (tester budget)              199, +16.2 ps  199, +10.5 ps
other between two trees                 0              0
within one tree (as in function)        +8.2 ps        +6.3 ps
======================================  =============  ==============

Hold buffers by the stage that added them and by the mode that asked for them
(hold report of the own checks; r32-release classified by the same script):

=====================================  ===========  ===========
Hold buffers                           r32-release  r36-release
=====================================  ===========  ===========
added by the clock trees' repair       693          753
added by the repair after routing      1,752        1,732
added by the ECO stage                 3            2
asked for by func                      831          786
asked for by shift                     1,617        1,700
asked for by capture                   0            0
total                                  2,448        2,486
area                                   147.62 um2   148.95 um2
=====================================  ===========  ===========

Sign-off figures by mode:

=====================================  ============  ============
Figure                                 r32-release   r36-release
=====================================  ============  ============
power at TT on the workload            153.09 mW     152.64 mW
standard-cell area                     13,533.14     13,501.74
setup at SS, func                      +21.7 ps      +25.5 ps
setup at SS, shift                     +194.5 ps     +180.1 ps
setup at SS, capture                   +194.5 (r34)  +180.1 ps
hold at FF, func                       +8.2 ps       +6.3 ps
hold at FF, shift                      +8.2 ps       +10.1 ps
hold at FF, capture                    +8.2 (r34)    +6.3 ps
hold at TT, every mode                 +17.0 ps      +20.3 ps
hold at SS, every mode                 +31.8 ps      +33.3 ps
TT hold on the routed database, func   +17.62 ps     +21.03 ps
TT hold on the routed database, shift  +21.00 ps     +21.03 ps
TT hold on the routed database,        +17.62 (r34)  +21.03 ps
capture
=====================================  ============  ============

Capture was not part of release 1.1. The figures marked (r34) time it on the
release 1.1 layout (run r34-capture). Setup in shift and capture is that of the
reset paths from the ports under their 300 ps bound. Cells at synthesis went
from 78,507 to 78,220 and standard cells from 86,951 to 86,345.

Figures
~~~~~~~

==========================================  ==============================================
Quantity                                    Measured in r36-release
==========================================  ==============================================
sign-off                                    SIGNOFF PASS, 28 checks, lock check passed
power, cell area                            152.64 mW, 13,501.74 um2
skew / insertion at SS, every sink          core_clk 32.9 / 336.0 ps, fe_clk 4.9 / 174.6 ps,
                                            fec_clk 5.3 / 271.6 ps
Gray bus skew at SS                         152.0 ps worst
IR drop                                     1.17% VDD, 1.20% VSS (8.42 mV)
clock-pin slew at TT                        28.1 ps
SLVT share, starting utilization            11.17%, 55.77%
scan                                        16 chains of 1,079 to 1,080, all shifted;
                                            capture 17,273 of 17,273 bits and 63,715
                                            other bits equal to the reference
mutants, coverage                           30 of 30 caught, control 20 of 20; 100% lines, 99.68% branches
FIFO proofs                                 56 of 56
feed offsets 0, 2, 3.4, 4, 5, 7.15 um       all pass, worst VDD 1.95% at 3.4 um, VSS 1.74%
                                            at 7.15 um
abutment                                    0 new markers (24,064 in 15 rules), self-test
                                            4 new markers
==========================================  ==============================================

Open and weak
~~~~~~~~~~~~~

* The capture check is one pattern of zero-delay simulation against the
  netlist of synthesis, with the same cell and macro models in both. Only 10 of
  the 19 macros are clocked at its capture edge, and 12,213 flops hold their
  value there, for which it only shows that they hold.
* That no macro is clocked in shift rests on the capture check's one load of
  the signed-off netlist. No bench run holds ``scan_en`` at 1, since on the
  netlist that shifts the chains (a stretch amid traffic timed out in the
  sign-off's netlist simulation of the first start of r36-release and was taken
  out). The sign-off's mutation check sets scan-mode mutants aside, so its draw
  never removes the ``scan_en`` term of the wrappers.
* The capture views give the same port figures as the shift views apart from
  ``scan_en``, since the timer keeps the scan flops' data and scan-input checks
  whatever ``scan_en`` holds. The 300 ps reset bound is in no Liberty view; a
  parent that needs it must read the netlist, SPEF and SDC.
* The core_clk tree's latest sink arrives at 336.0 ps at SS, within the 350 ps
  limit, and the fec_clk tree's latest sink, the output regfile's read clock
  behind its gate, is 21.6 ps over the plan's stage budget of 250 ps.
* The tail of endpoints under +50 ps at SS grew in release 1.1 for a reason
  that the reports could not separate (the hold margin or the new synthesis
  netlist, run r33-setup). About 79% of the scan flops are RVT although the
  dont-use list bars RVT flops, since the setup repair at placement swaps
  thresholds; that lever was not tried.
* The repair after global routing still pads 1,454 scan hops in shift.
* From earlier releases: the third clock rule of the flow proof, the abutment
  strips, the parent's own M8 drop, typical-only macro views, no register clock
  gates, and the two regfile wrappers repeat their clock gates.

Release 1.1
-----------

Release 1.1 of the Colymbus-FDE engine is commit a064335, built and checked by
run r32-release: ``make signoff`` as one command on a fresh clone, build/ empty,
beside the locked copy of the limits and testbench. The sign-off command gave
SIGNOFF PASS (28 checks, the lock check among them), and every own script of
the project passed, so the engine is signed off. The limits now hold two goals,
power at most 170 mW and standard-cell area at most 14,000 um2, and the
testbench is locked as of release 1.0.1. Both goals are met. The function, the
outline, the pins and the targets are those of release 1.0.1.

What changed
~~~~~~~~~~~~

* Macro clock gates. Each macro clock pin is gated by its port's request in the
  macro's wrapper. The macro views charge their clock-pin energy on every edge,
  whatever the enable. The macros' fixed figures of the limits (35.5 mW) stay.
* Hold repair. The flow repairs hold to 8 ps before routing, in place of 18 ps.
  The ECO stage times SS, TT and FF in both modes on the routed extraction and
  pads only the ends under its 8 ps margin.
* Cells. The repairs may use the kit's hold cells (HB1xp67 to HB4xp67) and the
  fractional sizes; the router reached every pin with no violation. Synthesis
  keeps the platform's bar on them.
* Scan order. The chains are stitched again after the clock trees, by leaf
  buffer, with the same chains, lengths and lockup latches.
* Checks. ``make breakdown`` splits the signed-off power and area by class and
  the hold buffers by path and stage (run r30-baseline). The hold report counts
  the hold cells as buffers, and its self-test copies the hold buffers until
  they take twice the limit. The Liberty view check leaves the lockup latches
  out of the functional clocks, as the timing model does.
* Documents. The plan gives the macro clock gates, the hold margins and the
  scan order, and its clock tree budget is measured again. The design review
  holds the six cases of a third review (TR-1 to TR-6).

Before and after
~~~~~~~~~~~~~~~~

Power at TT on the workload, by class (``make breakdown`` on r29-release, run
r30-baseline, and on the layout of r32-release):

=====================================  ==============  ==============
Class                                  r29-release mW  r32-release mW
=====================================  ==============  ==============
macros, clock pins                     67.932          48.774
macros, fixed figures of the limits    35.500          35.500
macros, leakage, internal and outputs  2.709           2.693
scan flops                             32.945          32.619
other flops and synchronizers          0.265           0.263
clock buffers and inverters            9.246           9.230
clock gates, root muxes, lockups       0.014           0.055
logic                                  19.880          18.991
hold buffers                           2.991           0.545
other repair buffers                   4.961           4.416
total                                  176.442         153.085
=====================================  ==============  ==============

Standard-cell area by class:

=====================================  ===============  ===============
Class                                  r29-release um2  r32-release um2
=====================================  ===============  ===============
scan flops                             6,318.51         6,309.96
other flops and synchronizers          83.78            83.78
clock buffers and inverters            124.70           129.94
clock gates, root muxes, lockups       1.25             8.25
logic                                  6,784.22         6,518.19
hold buffers                           782.86           147.62
other repair buffers                   365.65           335.40
total                                  14,460.97        13,533.14
=====================================  ===============  ===============

Hold buffers by the stage that added them and by the path they sit on:

=====================================  ===========  ===========
Hold buffers                           r29-release  r32-release
=====================================  ===========  ===========
added by the clock trees' repair       6,921        693
added by the repair after routing      2,134        1,752
added by the ECO stage                 1,439        3
scan hop in shift, within one tree     9,080        1,556
transform delay line                   127          38
tap read-modify-write                  211          137
macro input                            708          376
crossing or synchronizer               123          81
other (ports, short register paths)    245          260
total                                  10,494       2,448
=====================================  ===========  ===========

Other repair buffers went from 5,257 to 4,940, standard cells from 94,788 to
86,951 and cells at synthesis from 78,111 to 78,507 (the 26 macro clock gates
and their ties). The logic gained 1,448 gates of the timing repair's rebuilt
cones, against 228. The classes by unit and the leakage by threshold voltage
are in runs r30-baseline and r31-levers.

Figures
~~~~~~~

==========================================  ==============================================
Quantity                                    Measured in r32-release
==========================================  ==============================================
sign-off                                    SIGNOFF PASS, 28 checks, lock check passed
power, cell area                            153.09 mW, 13,533.14 um2
setup at SS                                 +21.7 ps (func), +224.0 ps (shift)
hold                                        +8.2 ps (FF), +17.0 ps (TT), +31.8 ps (SS)
TT hold on the routed database              +17.62 ps (func), +21.00 ps (shift)
hold-buffer area                            1.09% (2,448 buffers, 147.62 um2)
skew / insertion at SS                      core_clk 19.7 / 318.6 ps, fe_clk 3.4 / 174.1 ps,
                                            fec_clk 5.7 / 258.7 ps
IR drop                                     1.17% VDD, 1.20% VSS
SLVT share, starting utilization            13.00%, 55.80%
mutants, coverage                           30 of 30, control 20 of 20; 100% lines, 99.68%
                                            branches
FIFO proofs                                 56 of 56
abutment                                    0 new markers (24,524 in 13 rules), self-test
                                            16 new markers
==========================================  ==============================================

Open and weak
~~~~~~~~~~~~~

* The repair after global routing pads 1,395 scan hops. Most of the padded
  same-leaf hops are launched by LVT flops, whose clock-to-output leaves 11 to
  17 ps at FF against 10 ps of hold uncertainty and 7 to 9 ps of hold time, and
  that repair aims above its 8 ps margin for a reason not found (r31-levers).
* Recovery after closure found nothing to recover: the flow's setup slack after
  the tree is under the 15 ps guard, the ECO's recovery pass resized no cell,
  and the standard cells leak 0.11 mW in all. The timing repairs already move
  most flops to RVT. Setup at SS went from +33.5 ps (r29-release) and +30.9 ps
  (variant v6 of r31-levers, before the new scan order) to +21.7 ps, and the
  cause of the last step was not traced.
* No register has a clock gate. The 1,580 scan flops that the workload leaves
  idle draw 1.9 mW (r31-levers).
* The fec_clk tree's latest sink, the output regfile's read clock behind its
  gate and the gate's buffer, is 8.7 ps over the plan's stage budget of 250 ps,
  within the 350 ps limit.
* The scan order script repeats the stitch script's walk to the clock root and
  its stitch loop, and the two regfile wrappers repeat their clock gates.
* The uniform M8 grid was analysed again at six offsets only. All six now pass
  the 2% limit (worst VDD 1.95% at 3.4 um), but each takes more than the
  block's signed-off share, so the per-engine feed rule stays (integration
  notes, section Power).
* From release 1.0.1 and 1.0: the third clock rule of the flow proof, the
  abutment strips, the parent's own M8 drop, the shift views' port arcs, one
  bad-packet message, typical-only macro views, no capture timing mode and the
  reset ports in the Liberty check.

Release 1.0.1
-------------

Release 1.0.1 of the Colymbus-FDE engine is commit 201d734, built and checked
by run r29-release: ``make signoff`` as one command on a fresh clone, build/
empty, beside the locked copy of the limits. It exited 0 in 36 min 6 s. The
sign-off command gave SIGNOFF PASS (28 checks, the lock check among them), and
every own script of the project passed, so the engine is signed off. No row
stands in ``signoff/pending``.

The layout is that of release 1.0: the signed-off DEF is byte for byte the
same, and the GDS differs only in its dates.

What changed
~~~~~~~~~~~~

* FIFO proofs. The output FIFO's proof that no write meets a full FIFO was
  undecided in release 1.0, because no invariant related the writes of the flow
  model to the credited reads. A rate group now states that relation and is
  proved before the flow proof, under a third clock rule that follows from the
  interface's clock ratio (one or two core edges after each fec edge). The
  fault ``bad_ratio`` now gives its counterexample in 34 s, and two new faults
  fail the rate group (Formal proofs of the FIFO crossings, run r24-formal).
  The proofs joined CI.
* Bench. The three replays of the model's cases became one run, so that the
  runs ``smallstep`` and ``testmode`` fit in the sign-off's twelve. The
  sign-off's mutation check now catches 30 of 30 on its own draw. ``make
  bench``, CI and the sign-off read the same list. ``scan_clk`` has its period
  of 10.0 ns in the design description (run r25-bench).
* Reference model. The model raised the bad-packet event at the start of the
  packet's slot. It now raises it at S + 8, as the interface and the RTL do, and
  the flag case has a status packet exactly five slots before a bad packet, so
  the golden run compares that message bit for bit (run r25-bench).
* Views. Each corner's session also writes a shift-mode Liberty view
  (``fde_engine.<corner>.shift.lib``) whose ``scan_clk`` pin carries the
  insertion of all three trees through their root muxes. The Liberty check
  compares these tables with the block's own timing in shift (run r28-views).
* Abutment. ``make abutment`` runs the kit's DRC deck on three engines stacked
  R0, MX, R0 and finds no marker at the seams that the copies apart do not show
  (run r26-abutment).
* M8 feeds. ``make feeds`` runs the sign-off's IR check at each offset of a
  uniform 10 um M8 grid. Such a grid fails VDD at 2 to 5 um (worst 2.67% at 3.4
  um), so the integration notes now require every engine to be fed at the
  signed-off crossings in its own coordinates (run r27-feeds).

Figures
~~~~~~~

Every figure of release 1.0 below stands unchanged in r29-release, except:

==========================================  ==============================================
Quantity                                    Measured in r29-release
==========================================  ==============================================
``make signoff``                            exit 0, 36 min 6 s
sign-off                                    SIGNOFF PASS, 28 checks, lock check passed
mutants                                     30 of 30 (100%), control 20 of 20
coverage                                    100% lines, 99.68% branches
FIFO proofs                                 56 of 56
scan_clk insertion in shift, 10 ps slew     SS 262.9 to 304.7 ps, TT 203.0 to 231.5 ps,
(view tables)                               FF 170.0 to 191.4 ps
==========================================  ==============================================

Open and weak
~~~~~~~~~~~~~

* The flow proof holds only under the third clock rule, which drops the traces
  in which a fec edge shares a step with a core edge. ``bad_ratio`` finds its
  trace only with the core's inputs steered, and ``outbuf_room_ahead`` plants
  the same edit as ``outbuf_room_over`` in another group.
* The parent must place its M8 straps for every engine as the integration notes
  state. A uniform 10 um grid breaks the 2% limit, and the parent's own drop
  with the uneven strap spacing at the engine boundaries is not analysed.
* The abutment check runs on 5 um strips along the seams, because the deck did
  not finish on a whole engine. That the strips hold every interaction rests on
  the reach of the deck's rules (1 um at most, the latch-up rule aside), not on
  a run. Engines side by side and an R0-only column were not checked.
* The port arcs of the shift views (scan inputs, ``scan_en``, ``scan_out``) are
  not compared by any check.
* When a status packet four slots before a bad packet reports and clears the
  event, no bench run compares the bad packet's own message.
* Power and IR rest on typical-only macro views, the ECO stage adds 1,439
  buffers for two endpoints, capture has no timing mode, and the Liberty check
  does not compare the reset ports, as in release 1.0.

Release 1.0
-----------

Release 1.0 of the Colymbus-FDE engine is the routed ASAP7 block of commit
db0df24, built and checked by run r22-release: ``make signoff`` as one command on a
fresh clone, build/ empty. The sign-off command gave SIGNOFF PASS. Of the
project's own scripts every one passed except the FIFO proofs, which stay open
(below).

Contents
~~~~~~~~

* RTL of the engine (``rtl/``), with the four macro wrappers for the ASAP7
  fake SRAMs and regfiles, and the reference model (``model/``).
* Constraints of the functional and shift modes (``constraints/``), the flow
  from synthesis to GDS with the ECO stage (``flow/``, ``Makefile``), and the
  sign-off set-up with its limits (``signoff/``).
* The testbench, unit benches, formal FIFO proofs, scan and X-propagation
  tests (``tb/``, ``tests/``).
* Documents: the engine plan, the interface specification, the integration
  notes with the pin table, the design review and these notes.

Views
~~~~~

``make views`` builds the hand-off views from the signed-off layout into
``build/fde_engine/views``. They are built, never committed.

=====================  =================================================  ==================================
View                   Content                                            Checked by
=====================  =================================================  ==================================
GDS                    merged layout with the cells and macros            sign-off DRC and LVS
LEF abstract           pins, M7 supply straps, M1 to M7 closed elsewhere  LEF check, pin table
Netlist                routed Verilog, physical cells left out            names check, equivalence
SPEF                   slow, typical and fast extraction                  names check
Liberty                SS, TT and FF, each from a session of its corner   Liberty check
SDC                    functional and shift modes, as written resolved    names check, Liberty check
=====================  =================================================  ==================================

The view checks (``make check-views``) read the views as the lane would:

* LEF check: the abstract read into an empty parent has every signal pin on the
  west or east edge as the floorplan places it, its supply pins on M7 only, and
  obstructions over M1 to M7 except at the pins.
* Liberty check: a parent that holds one engine is timed from each corner's
  Liberty view against the block's own timing at that corner. Input setup and
  hold, clock to output and the clock insertion agree within 6 ps at every
  corner. The three reset ports are left out, because the block bounds them by
  a maximum delay to their synchronizers while the model gives them recovery
  arcs.
* Names check: the netlist, each corner's SPEF and each mode's SDC read
  together in the open timer leave no unmatched name, no unconstrained
  endpoint and no loaded net without parasitics.
* Pin table: the table of the integration notes is written again from the LEF
  and must equal the committed one.

Each check has a self-test on damaged views (``make check-views-self-test``),
and each damage was seen to fail.

Measured figures
~~~~~~~~~~~~~~~~

All figures are from run r22-release. The README's table of targets gives the
limit of each.

==========================================  ==============================================
Quantity                                    Measured
==========================================  ==============================================
setup slack at SS, 5% OCV                   +33.5 ps (func), +208.4 ps (shift)
hold slack, SS, TT and FF, both modes       +12.6 ps worst (FF)
TT hold from the routed database            +26.41 ps (func), +27.90 ps (shift), no
                                            endpoint within 10 ps
hold buffers                                10,494, 5.41% of the standard-cell area
                                            (clock trees 6,921, routing 2,134, ECO 1,439)
clock insertion / skew at SS                core_clk 323.2 / 22.3 ps, fe_clk 156.1 / 8.5
                                            ps, fec_clk 252.3 / 13.3 ps
static IR drop                              1.25% VDD, 1.28% VSS
DRC, LVS                                    0, 0
outline                                     251.10 x 125.55 um, 19 macros
cells                                       78,111 at synthesis
power at the workload, TT                   176.4 mW (estimate)
throughput, tap loop                        48 samples per 32 cycles, 252 cycles
coverage, mutants                           100% lines, 99.35% branches, 93.3% caught
==========================================  ==============================================

Known misses
~~~~~~~~~~~~

* FIFO proofs, 49 of 51: the output FIFO's proof that no write meets a full
  FIFO under the flow model has an induction step that fails on a state with 30
  beats in the FIFO and 7 credits at the fec half, and the planted fault ``outbuf_bad_ratio`` finds no trace in 300 s.
  Three methods were tried (Formal proofs of the FIFO crossings). The row
  stands in ``signoff/pending``.

Weaknesses
~~~~~~~~~~

* Power and IR drop are estimates. The macros have a typical view only, and
  their power is the figure that the sign-off set-up states for each macro.
  Paths into and out of the macros rest on the same view.
* The ECO stage repaired two shift-mode hold endpoints at FF with 1,439
  buffers, far more than the two paths need, because the repair works on every
  path within its margin. They take 105 um2, 0.73% of the standard-cell area.
* The IR figure holds only for the M8 feed offsets that were analysed. The
  engine pitch of a column (125.55 um) is not a multiple of the 10 um M8 pitch,
  so other engines of the column meet the parent's straps at other offsets.
* The router left wires down to 0.35 um inside the south edge. Abutted copies
  of the GDS were not checked for DRC, and the block is signed off in R0 only.
* Capture (``test_mode`` 1, ``scan_en`` 0) has no timing mode, and the views
  hold no clock-tree table for ``scan_clk``.
* The Liberty check does not compare the reset ports (above).
* Two mutants survive the sign-off's 12 bench runs: a stuck step-code bit that
  matters only for step code 2, and an inverted test clock at the fe tree's
  root mux. The bench runs ``smallstep`` and ``testmode``, added after the
  release, catch both, but the sign-off takes no more than 12 runs, so they run
  only in ``make bench`` and CI.
* The cell count, 78,111 at synthesis, is well above the 50,000 of the
  requirements' estimate, at the plan's sizes (Colymbus-FDE engine plan,
  section Rates and size).
