r50-release: release 1.6 signed off, releases 1.3.1, 1.4 and 1.5 rebuilt by digest
===================================================================================

Release 1.6 is commit 6dd5359. ``make signoff NUM_CORES=4`` ran as one
command on a clean clone of that commit beside the locked limits and
testbench, with build/ empty and HOME empty (``env -i``), on 15 cores and
47 GB. It exited @@signoff_exit@@ after @@signoff_wall_time@@::

@@summary_lines@@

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

@@sweep_section@@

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

@@ci_section@@
