r51-layout: the first layouts of release 1.7
=============================================

Development builds of release 1.7 on the working tree after the two RTL mends
(commits fbcc3f5 and 93da555), each ``make signoff-inputs NUM_CORES=4`` for
``fde_engine`` or ``make derivative`` for the derivative, in folders of their
own. Each was judged by the sign-off (``signoff run signoff/<configuration>.toml
-j 8``, no record) or by the own checks that apply. None of these layouts is
the release's: run r52-release builds release 1.7 from its commit.

=====  ======================  ===================================  ====================================
Build  Configuration           Change                               Judged by
=====  ======================  ===================================  ====================================
1      fde_engine              the mended RTL, release 1.6's 159    sign-off; own checks; view checks;
                               spare groups                         spare check; FIFO proofs
1      fde_engine_1100_c65     the mended RTL on the flow of        sign-off up to the corners check
                               01dcf12                              (stopped); own checks; view checks;
                                                                    spare check; one feed-sweep run
2      fde_engine              163 groups, planned again from       spare check
                               build 1
3      fde_engine              164 groups, planned again from       spare check
                               build 2
=====  ======================  ===================================  ====================================

Sign-off of build 1
-------------------

``fde_engine`` passed 29 checks and failed the record check alone, since no
record was asked for and its wire length (407,140 um) lay 3% from release
1.6's record::

    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 4.0714e+05, recorded as 4.203e+05 (within 8.41e+03)
    SIGNOFF FAIL fde_engine (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its figures: setup +27.9 ps at SS, hold +9.0 ps, power 153.99 mW, standard-cell
area 13,812 um2, 78,511 cells at synthesis. Its own checks passed but for the
spare check. The trees at SS, extracted: core_clk 332.55 / 31.35 ps (latest /
skew), fe_clk 194.83 / 22.62 ps, fec_clk 255.13 / 13.93 ps. The FIFO proofs
passed 56 of 56 once the credit-leak mutant's edit followed the held count's
new form (commit b97bb19).

The derivative's sign-off was stopped after its corners check to free the
machine for the release run. Every check run until then passed (lock, design,
size, structure, grid, frozen, equiv, crossings, lvs, parasitics, electrical,
slack and corners). Its own checks, view checks and spare check passed.

Spares
------

``make spares`` on ``fde_engine``, with every fe_clk and fec_clk flop judged
against a group of its own domain:

==============================  ==============  ==============  ==============
Figure                          build 1         build 2         build 3
==============================  ==============  ==============  ==============
spare groups                    159             163             164
cells beyond 17 um of a group   1 (17.09 um)    0 (15.53 um)    0 (15.69 um)
fe_clk flops beyond 17 um of    0 (13.34 um)    0 (14.96 um)    3 (53.84 um)
an fe_clk group
fec_clk flops beyond 17 um of   23 (34.40 um)   20 (25.70 um)   22 (43.15 um)
an fec_clk group
==============================  ==============  ==============  ==============

The fec_clk flops that miss are the credit total and its Gray copy
(``u_outbuf.credit_total``, ``credit_gray``), which the placer puts beside the
core half's credit synchronizer and the room logic rather than beside the rest
of the fec half, and the output reset's synchronizer. That cluster lay at
about (105, 117) um in builds 1 and 2 and at about (60, 96) um in build 3, and
the fe_clk flops that missed in build 3 moved with it. Each build's plan added
groups at the positions of its misses, keeping the others (``make spare-plan
SPARE_KEEP=flow/spares.csv``): 4 groups from build 1, 1 from build 2 and 5
from build 3, 169 in all, which is the inventory of the release commit. The
release run is the first layout with all 169.

The derivative keeps release 1.5's spare check, which judges every cell against
a group of each kind and passed (farthest 16.87 um, 0 beyond). It reports the
own-domain distances as notes only: 6 fe_clk flops (farthest
``u_inbuf.write_data1[6]`` at 143.26 um) and 22 fec_clk flops (farthest
``u_out_fec_reset.sync_stage1`` at 81.05 um) lie beyond 17 um of a group of
their domain, against 3 and 2 in release 1.5.
