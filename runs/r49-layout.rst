r49-layout: the first full layouts of release 1.6
==================================================

Development builds of release 1.6 in folders of their own, each ``make eco
views NUM_CORES=4`` (or ``make place`` and ``make cts`` first) on the working
tree of the commit named, as the grid, the spare inventory and the tree stage
changed. Each build was judged by the sign-off (``signoff run
signoff/fde_engine.toml -j 6`` or ``-j 8``, no record) or by the own checks
that apply. None of these layouts is the release's: run r50-release builds
release 1.6 from its commit.

=====  ===========================  =========================================  =====================================
Build  Tree                         Change                                     Judged by
=====  ===========================  =========================================  =====================================
1      c93236b                      0.724 um M7 straps, 123 spare groups       sign-off; spare check; tree report
       (planned from r48-trial)
2      ebe1858 with the spares of   0.544 um straps with 0.288 um              sign-off; spare check; tree report;
       commit bcb3242's first plan  companions, 133 groups                     drop estimate at the tree stage
3      bcb3242                      port nets held at the tree stage,          spare check; tree report; own
                                    159 groups                                 checks; view checks; feed sweep's
                                                                               self-test; OLD-2.5
=====  ===========================  =========================================  =====================================

Sign-off
--------

==============================  =============================  =============================
Figure                          build 1                        build 2
==============================  =============================  =============================
verdict                         SIGNOFF FAIL, 28 passed;       SIGNOFF FAIL, 28 passed;
                                failed drc, record             failed electrical, record
failing items                   drc: 81 markers of M7.W.2      electrical: port_buffers,
                                (maximum M7 width 0.640 um)    core_rst_n meets logic with no
                                on the 0.724 um straps         buffer between
setup at SS, func               +22.4 ps                       +26.65 ps
hold at FF, func / shift        +9.2 / +9.2 ps                 +6.7 / +9.4 ps
power                           153.34 mW                      154.64 mW
cell area                       13,732.73 um2                  13,824.73 um2
IR drop, nominal feeds          0.838% (5.86 mV), release      0.650% (4.55 mV), every strap
                                1.3.1's 585 / 540 points       (1,157 / 1,080 points)
DRC                             81                             0
==============================  =============================  =============================

The record item failed because no record was asked for. Build 1's feed points
were still release 1.3.1's (its straps kept their centres), build 2's those of
its own straps with the companions. The electrical miss of build 2 came from
the repairs after the tree, which replaced the buffer on ``core_rst_n`` and
hung the four reset synchronizer flops on the port net; the tree stage now
holds each buffered port's net (build 3: 124 nets held).

Spares and trees
----------------

``make spares`` (with every fe_clk and fec_clk flop judged against a group of
its own domain) and ``make tree-report`` (SS, extracted):

==============================  ==============  ==============  ==============
Figure                          build 1         build 2         build 3
==============================  ==============  ==============  ==============
spare groups                    123             133             159
cells beyond 17 um of a group   3 (18.01 um)    13 (18.28 um)   0 (15.69 um)
fe_clk flops beyond 17 um of    1 (85.05 um)    0 (11.96 um)    0 (11.96 um)
an fe_clk group
fec_clk flops beyond 17 um of   2 (25.22 um)    0 (11.18 um)    0 (11.56 um)
an fec_clk group
core_clk latest / skew          316.17 / 21.54  360.69 / 20.66  331.21 / 25.80
fe_clk latest / skew            --              179.46 / 3.97   174.32 / 2.91
fec_clk latest / skew           276.86 / 16.45  258.59 / 2.13   263.47 / 5.71
==============================  ==============  ==============  ==============

Build 2's core_clk tree missed the 350 ps limit: its latest sink, the read
clock of the update's first tap regfile, arrived at 360.69 ps and its latest
register at 353.15 ps, behind an H-tree that crossed the core three times
(388.31 ps at the tree stage). Build 3 read 363.84 ps at the tree stage and
331.21 ps extracted. The trees differ only through the placement, which moved
with the spare groups, so the spread of about 45 ps between placements is
listed as a weakness (plan, section Base layers 1.6). The spare groups were
added twice: ten from build 1 (three for fe_clk and fec_clk flops) and 26 from
build 2, planned within 15 um.

Build 3
-------

Own checks (``make own-checks``): every check passed, with core_clk at
331.21 / 25.80 ps (registers 317.07 / 11.65), fe_clk 174.32 / 2.91 ps and
fec_clk 263.47 / 5.71 ps at SS, Gray buses at most 146.67 ps at SS, TT hold
+20.00 ps in func, shift and capture with no endpoint within 10 ps, 12.78%
SLVT cells and 13,837.89 um2 of cells, 16 chains shifted with the three keep
registers of release 1.3.1 in chains 11 and 14, and the capture check
passed. Two other makes started at the same time on this build found its
stage digests written under another path of the build folder and rebuilt
synthesis, the floorplan and placement before they were stopped, so the hold
report of this run read a rebuilt placement and part of a tree-stage log; its
hold figures are not quoted.

The view checks' pin table compared the view's supply straps with release
1.3.1's: 45 of 45 straps of each net on a strap of its net, none on the other,
smallest margin 0.272 um, and its self-test failed 4 of 4 damaged copies. The
feed sweep's self-test on a copy of this build's DEF read 46.5 / 12.9 mV (R0
at 5.56 um) and 8.57 / 31.2 mV (MX at 4.99 um), each run over a limit and each
rail over its limit once, so it passed.
