r50-release: release 1.6 signed off, releases 1.3.1, 1.4 and 1.5 rebuilt by digest
===================================================================================

Release 1.6 is commit 6dd5359. ``make signoff NUM_CORES=4`` ran as one
command on a clean clone of that commit beside the locked limits and
testbench, with build/ empty and HOME empty (``env -i``), on 15 cores and
47 GB. It exited 0 after 7,864 s (2 h 11 min 4 s)::

    make signoff: fde_engine (1.0 GHz, release 1.6): build passed, signoff passed, scripts passed, capture-paths passed, abutment passed, feed-sweep-self-test passed, feed-sweep passed
    make signoff: fde_engine_1_3_1 (1.0 GHz, release 1.3.1 from 9b0f7b4, checked by digest against r41-release): build passed
    make signoff: fde_engine_1100 (1.1 GHz, release 1.4 from c906693, checked by digest against r44-release): build passed
    make signoff: fde_engine_1100_c65 (1.1 GHz compact derivative, release 1.5 from 01dcf12, checked by digest against r47-release): build passed
    SIGNOFF PASS fde_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first try on a clean clone of eaef062 was stopped after its own scripts:
the view cell-name check failed release 1.6's views for keeping the name
``fde_engine``, a rule written for the renamed views of the compact
derivative. The check was corrected (commit 6dd5359), and this run started
again from an empty build. Both tries built the same layout: the routed DEF
and netlist of release 1.6 are ``f7e52788...`` and ``ca34e891...`` in both,
and in the development build 3 of run r49-layout.

Builds
------

The four builds ran in three lanes, release 1.4 after release 1.5. Each
release's DEF and netlist equal those of its release run
(``sha256sum --check``: ``OK``, ``OK`` for release 1.3.1 against r41-release,
release 1.4 against r44-release and release 1.5 against r47-release), and its
feed points equal the committed ones. Their sign-off and own scripts of run
r47-release stand for them and were not run again. Release 1.6's feed points
equal ``signoff/fde_engine.sources.toml`` (1,157 VDD and 1,080 VSS points on
89 and 90 straps with the companions).

Sign-off
--------

``SIGNOFF PASS fde_engine: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record`` (the record was written with this run):

=============================  ===========================================
Figure                         release 1.6
=============================  ===========================================
lock, frozen                   3 of 3; 4 of 4 against release 1.3.1's DEF
die                            251.10 x 125.55 um, 31,525.6 um2
setup at SS                    +30.4 ps func, +84.0 ps shift and capture
hold at FF / TT / SS           +7.7 (shift +9.1) / +19.8 / +35.0 ps
power at TT, workload          153.96 mW (goal at most 170)
cell area                      13,837.89 um2 (goal at most 14,000)
IR drop, nominal feeds         VDD 0.65% (4.55 mV), VSS 0.61% (4.27 mV)
DRC, LVS                       0 (68 of 338 windows), pass
bench, coverage, mutants       18 of 18; 100% / 99.68%; 100% and 100%
clock slew, port skew          28.11 ps, 6.4 ps
signal wire                    420,301 um
=============================  ===========================================

Own scripts
-----------

Beside the sign-off, every own script passed: own checks (trees at SS
core_clk 331.21 / 25.80 ps, fe_clk 174.32 / 2.91 ps, fec_clk 263.47 /
5.71 ps; Gray buses at most 146.67 ps; TT hold +20.00 ps in func, shift and
capture with no endpoint within 10 ps; 12.78% SLVT cells; 16 chains of 1,079
to 1,080 flops shifted, with ``u_cfg.tok[73]`` in chain 11 and ``[93]``,
``[113]`` in chain 14; capture 17,276 of 17,276 bits and 63,715 other bits
equal; no unknowns after reset in the RTL or the netlist; hold buffers 2,524,
1.10% of the cell area: trees 741, routing 1,781, ECO 2; func 839, shift 1,685,
capture 0), the capture self-test, equivalence of the synthesis and routed
netlists (49 s and 36 s), the FIFO proofs (56 of 56), the view checks (cell
names in 21 files, GDS equal in 37 layers, LEF, Liberty within 6 ps at 3
corners, names in 12 sessions, the pin table with 45 of 45 straps of each net
of release 1.3.1 on a strap of its net, smallest margin 0.272 um, and its
self-test failing 4 of 4 damaged copies) and the spare check (159 groups,
2,226 cells, 0 cells beyond 17 um, farthest 15.69 um; fe_clk and fec_clk flops
at most 11.96 and 11.56 um from a spare flop of their domain; self-test 7 of
7).

Capture paths
-------------

``make capture-paths`` on the sign-off's parasitics, in ps:

======================================  ====  =======  =======  =======
Class                                   ends  hold FF  hold TT  hold SS
======================================  ====  =======  =======  =======
crossing pointer or toggle              29    14.5     28.0     45.0
reset synchronizer or hand-over         14    17.9     27.7     43.0
lockup latch                            4     17.6     28.4     47.4
scan output                             16    62.5     90.5     135.8
other port (tester budget)              199   13.4     26.4     42.4
======================================  ====  =======  =======  =======

Feed sweep
----------

``make feed-sweep`` ran the sign-off's IR check at 49 sets of feeds, seven at a
time at two threads each: R0 at 0 to 9.5 um and MX at 0.25 to 9.75 um in
0.5 um steps, the strap-end offsets read from the layout (0.56, 4.99, 5.56 and
9.99 um in both orientations, each 0.01 um past a strap end) and release
1.3.1's crossings alone (OLD-2.5). Each rail was judged in mV, with the supply
read from the report (excerpt of the table)::

    orient  offset   VDD %  VDD mV   VSS %  VSS mV  verdict       worst point
    R0       0.560   0.762   5.333   0.823   5.761  PASS          VSS at u_datapath.u_bin.g_phase[1].u_phase.u_macro
    R0       5.560   0.993   6.950   0.672   4.704  PASS          VDD at u_datapath.u_bin.g_phase[0].u_phase.u_macro
    R0       6.000   0.924   6.467   0.605   4.236  PASS          VDD at u_datapath.u_bin.g_phase[0].u_phase.u_macro
    OLD      2.500   0.878   6.143   0.946   6.622  PASS          VSS at u_datapath.u_lms.g_tap[0].u_tap.u_macro (96
    MX       4.990   0.762   5.333   0.823   5.761  PASS          VSS at u_datapath.u_bin.g_phase[1].u_phase.u_macro
    MX       9.990   0.993   6.950   0.672   4.704  PASS          VDD at u_datapath.u_bin.g_phase[0].u_phase.u_macro
    worst VDD: 6.950 mV (0.993 %) at R0 5.56 um, u_datapath.u_bin.g_phase[0].u_phase.u_macro (91.987, 120.48)
    worst VSS: 6.622 mV (0.946 %) at OLD 2.5 um, u_datapath.u_lms.g_tap[0].u_tap.u_macro (96.244, 9.936)
    supply from the reports: 0.7 V
    49 of 49 runs read, 0 over a limit (VDD 8.2 mV in 0, VSS 8.4 mV in 0)
    FEED SWEEP PASS

The worst VDD drop, 6.950 mV at the per-bin stage's north phase memory, comes
where the parent's last VDD strap has just left the die's north edge (R0 5.56
um, the same feeds as MX 9.99 um); the 0.5 um sample MX 9.75 um reads the same
to the microvolt. It leaves 1.25 mV of the block's 8.2 mV share on VDD. On VSS
the uniform grid reads at most 5.761 mV (R0 0.56 um), and release 1.3.1's
crossings alone, with the companions fed through M6, 6.622 mV at the update's
first tap regfile, 1.8 mV under its 8.4 mV. The self-test thinned the north
40 um of the M7 straps to 32 nm::

    R0       5.560   6.642  46.496   1.848  12.939  OVER VDD+VSS
    MX       4.990   1.224   8.567   4.458  31.207  OVER VDD+VSS
    SELF-TEST PASS: every weakened run is over a limit, and each rail in some run

Offsets between the sweep's feed sets were not run, and each run feeds one
engine alone.

Abutment
--------

The stack of three copies (R0, MX, R0) shows no marker of the rule deck that
the copies 50 um apart do not, its self-test sees new markers, and the M7
supply straps meet net for net at both seams::

    markers: apart 31778, stack 31778, new in the stack 0 in 0 rules
    markers: apart 31778, stack 31907, new in the stack 177 in 8 rules (middle copy moved 4.0 um)
    seam at y = 125.550 um: VDD straps 89 from copy 0 and 89 from copy 1, 178 of them meet a VDD strap across, 0 touch another net; VSS straps 90 from copy 0 and 90 from copy 1, 180 of them meet a VSS strap across, 0 touch another net
    PASS seams: the M7 supply straps meet net for net at 2 seams (the DEF, checked against the GDS at both die edges)
    PASS seams self-test: 3 of 3 damaged middle copies fail as they should

With the same layout in every copy a strap that reaches the edge meets its
own mirror image, so on one layout the seam check adds the GDS against the DEF
and the count of straps at each seam; no column that mixes releases was
stacked.

After the run
-------------

On the release build, after the sign-off: ``make pictures RUN=r50-release``
(``r50-release-units.png``, ``r50-release-clock.png``,
``r50-release-spares.png`` beside this record), ``make breakdown`` (its
classes add up to the sign-off's 153.964 mW and 13,837.89 um2) and
``scripts/setup_endpoints.tcl`` with the sign-off's SS extraction: 121
core_clk endpoints within +50 ps, none within +25 ps, worst +30.4 ps (IFFT
stage 3's multiplier), all register to register, 109 of them inside
multipliers. The global route of the release build overflowed 8,059 tracks
on 3,358 gcell edges on its first routes and 0 at its end, with its tightest
area at 94%.

.. image:: r50-release-units.png

CI
--

``.ci/run`` on a clean clone (``env -i``, HOME empty, the system's python3,
15 cores) passed 16 of 16 suites at commit 0989bbd, before the release commit,
in 687 s, and at ab31134, after it, in 496 s (493 s of suites)::

    PASS signoff-1.3.1 10 s
    PASS signoff-1.4 11 s
    PASS signoff-1.5 11 s
    PASS credits 161 s
    PASS bench 164 s
    PASS bench-1.3.1 169 s
    PASS signoff 266 s
    PASS flow 393 s
    PASS formal 493 s
    16 passed, 0 failed

The flow suite of ab31134 runs the grid check's self-test (the database passes,
four damaged copies fail). The commits after ab31134 change documents and run
records only.
