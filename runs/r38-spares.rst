r38-spares: spare cells in the layout, from the first plan to the inventory of release 1.3
=========================================================================================

Release 1.3 adds spare cells for metal-only changes (Colymbus-FDE engine plan,
section Spare cells). This run took the fabric from its first plan to the
inventory that the release places, in three full layouts and three variants of
the tree stage, each at ``NUM_CORES=4``. It ended in a whole ``make signoff``
on the last of them, which gave the figures of the release before the release
run itself.

First plan, commit 8bfc574
--------------------------

116 groups were planned at 17 um on the placement of release 1.2, one seed group
for every 4,000 cells of a unit plus the groups that coverage needs, and placed
FIXED before global placement. The flow ran through without a change elsewhere,
and ``make signoff`` on that build exited 0: SIGNOFF PASS with 28 checks and
every own script passing (the spare-cell check was not yet one of them)::

    figures: ... cell_area_um2=13715 ... power_mw=153.36 ... setup_slack_ns=0.024747
      hold_slack_ns=0.007815 ...
    SIGNOFF PASS fde_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Equivalence of the signed-off netlist holds, with the spare registers free:
the netlist of synthesis keeps all of its 36,958 compare points matched, none
open or skipped, and the 232 spare flops add 928 compare points of their own
on the layout's side (sequential outputs 17,523 to 17,755 against release 1.2).

The spare-cell check, run on that layout once written, failed on the distance
rule. 14 cells lay up to 20.49 um from a group (``rebuffer6077`` farthest),
most of them repair, hold and clock buffers, which the placement of release 1.2
that the plan read did not hold yet, and some gates that placement moved::

    FIGURE spare_rule_farthest_um 20.49
    FIGURE spare_rule_cells_beyond 14
    MISS 14 cells lie beyond 17 um of a group with a spare of kind sdff ... xnor2
      (farthest rebuffer6077 at 20.49 um)

Groups added, commit 9a8201d
----------------------------

``make spare-plan SPARE_KEEP=flow/spares.csv`` kept the 116 groups and added
28 where a cell of the signed-off layout of 8bfc574 lay more than 16 um from
a group, 1 um inside the rule for the cells that placement moves once the
spares are in. The layout built from it held every cell within 15.98 um. The
same build took the tree stage's skew bound of 20 ps from run r37-trees, and
its trees came out late: at the ECO stage (flow extraction, SS) core_clk 346.4
ps, fe_clk 214.8 ps and fec_clk 296.6 ps at the latest sink, against 327.8,
184.3 and 282.9 ps in the build of 8bfc574 (own timing).

Two things differed from 8bfc574, the skew bound and the groups, and six of
the eleven fe_clk and fec_clk groups stood far from their buffers (at x = 41
and 107 um for fe_clk, at 28, 51, 78 and 197 um for fec_clk), where the first
plan and the added groups had followed fe and fec flops that placement draws
away from their buffers. Their spare flops pulled those trees after them. The tree stage
was built three ways on the 144 groups to tell the causes apart.

Tree-stage variants
-------------------

Latest sink at SS over every sink, in ps, with wires estimated from placement
(``make tree-report`` on the tree stage's DEF; these read 25 to 45 ps above the
routed trees). "Domains settled" keeps an fe_clk or fec_clk group in its domain
only where 8 flops of that domain lie within 16 um, which makes 6 of the 11
core_clk groups (the message of commit 11ec268 says 5 of 10, which is wrong).

=======================================  ========  ======  =======
Build                                    core_clk  fe_clk  fec_clk
=======================================  ========  ======  =======
release 1.2 (r36-release)                363.7     184.9   290.7
8bfc574, 116 groups, bound 50            354.8     196.9   309.5
9a8201d, 144 groups, bound 20            390.8     234.3   336.3
e1: 144 groups, bound 50                 367.5     213.7   306.9
e2: 144 groups, domains settled, 50      372.9     201.0   300.7
e3: 144 groups, domains settled, 20      384.8     196.8   369.8
=======================================  ========  ======  =======

The bound of 20 ps made every tree later on these placements (e3 against e2:
core_clk +11.9 ps, fec_clk +69.1 ps), where on the placement of release 1.2 it
had made core_clk 6.6 ps earlier (r37-trees). It was not kept. Settling the
domains took 12.7 ps from fe_clk and 6.2 ps from fec_clk (e2 against e1) and
left core_clk within the variants' spread. Routed to the ECO stage (flow
extraction), in ps, latest sink / skew:

==========================  =============  ============  =============  ==========
Build                       core_clk       fe_clk        fec_clk        setup SS
==========================  =============  ============  =============  ==========
release 1.2 (r36-release)   336.0 / 32.9   174.6 / 4.9   271.6 / 5.3    --
e1                          332.1 / 21.4   198.3 / 8.7   269.2 / 16.9   +24.15
e2                          331.3 / 28.2   183.4 / 6.5   274.8 / 10.7   +22.31
==========================  =============  ============  =============  ==========

Setup is the ECO stage's own reading at SS. e2 is the inventory of release 1.3
(commit 11ec268, with the skew bound back at 50 ps in commit 7b65f38), and the
ECO stage left it unchanged (pass-through, 17 cells added by the repairs before
it). The spare-cell check passes on it::

    FIGURE spare_groups 144
    FIGURE spare_cells 2016
    FIGURE spare_area_um2 287.63
    FIGURE spare_rule_farthest_um 15.98
    FIGURE spare_rule_cells_beyond 0
    FIGURE spare_own_domain_farthest_fe_flop_um 86.56
    FIGURE spare_own_domain_farthest_fec_flop_um 215.41
    PASS spares

Whole sign-off of e2
--------------------

``make signoff NUM_CORES=4`` in the worktree of e2 (its build as it stood)
exited 1 on one sign-off check, with every other check and every own script
passing, the spare-cell check and its self-test among them::

    figures: ... cell_area_um2=13813 ... power_mw=153.59 ... setup_slack_ns=0.02894
      hold_slack_ns=0.008601 ...
    FAIL  electrical   16 of 19 items passed
        fail slew/func/SS: 38 pins over; worst rebuffer1150/A 0.3341 ns (at most 0.32)
    SIGNOFF FAIL fde_engine (not signed off): 27 passed; failed: electrical

The 38 pins are on the scan enable tree (``rebuffer1149``, an INVx1, drives
three buffers and 15 SE pins on one net). Every timing mode holds ``scan_en`` by case analysis, and the
router's timer gives a held net no slew (26 ps at ``rebuffer1150/A`` in the
router's session, 341 ps in the open timer on the same extraction), so no
repair of the flow saw it; release 1.2's tree happened to stay under the
limit. The ECO stage now times a mode without clocks or case analysis for its
limit repair (commit 4355d64). Run on the same routed layout it saw 38 slew
violations before and none after, with 18 cells added, and the release run
r39-release passes the electrical check with it.

What was not checked
--------------------

* The distance rule is planned 1 um inside itself on the layout of the build
  before. A later change of placement can still move a cell out of it; the
  check then fails.
* The flops of fe_clk and fec_clk that placement draws away from their buffers
  (8 and 22 in e2, up to 86.6 and 215.4 um) have no spare flop of their own
  domain within the rule. The plan's answer, moving a core_clk spare flop's
  clock to the local leaf, was not tried on the layout.
* Only one seed count (one group per 4,000 cells) and one planning distance
  (16 um) were built.
