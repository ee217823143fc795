r34-capture: the paths that capture adds, before any repair
=============================================================

In capture (``test_mode`` 1, ``scan_en`` 0) one ``scan_clk`` edge clocks all
three trees, so every path between the functional domains becomes a path of one
clock. We timed the signed-off layout of release 1.1 (run r32-release) in the new
capture mode before changing anything in the flow: the sign-off's timing group
(``signoff run --only timing`` with the capture constraints of commit 6426772)
and ``make capture-paths`` (commit 47b1273) on the sign-off's parasitics. The
second takes the worst path to each of the 35,896 hold and 35,908 setup
endpoints at FF, TT and SS and gives each path a class from its two ends. A path
is new when its ends sit on different functional trees, or at a port, where the
tester's budgets replace the functional ones. The tree of each end is found by
following the tree from each root mux's output through buffers, inverters, hold
cells and clock gates (17,261 core_clk sinks, 158 fe_clk, 103 fec_clk).

Results
-------

Worst slack in ps of each class at each corner, and the count of endpoints whose
worst path falls in the class at some corner:

======================================  =====  =======  =======  =======  ========  ========  ========
Class                                   Ends   hold FF  hold TT  hold SS  setup FF  setup TT  setup SS
======================================  =====  =======  =======  =======  ========  ========  ========
crossing pointer or toggle              29     +25.2    +42.1    +67.7    +9,572    +9,523    +9,436
reset synchronizer or reset hand-over   14     +29.4    +48.9    +79.7    +242.0    +225.9    +194.5
two-clock macro port                    0      --       --       --       --        --        --
lockup latch                            4      +20.4    +35.1    +58.0    +4,439    +4,347    +4,183
scan output                             16     +62.6    +92.3    +137.1   +7,528    +7,495    +7,428
other port (tester budget)              199    +16.2    +33.1    +58.5    +7,430    +7,343    +7,180
other between two trees                 0      --       --       --       --        --        --
within one tree (as in function)        --     +8.2     +17.0    +31.8    +9,157    +8,943    +8,560
======================================  =====  =======  =======  =======  ========  ========  ========

The worst path of each class::

  crossing, hold FF +25.2 ps   u_inbuf.write_gray[0] -> u_inbuf.u_write_sync.sync_stage1[0]/D
  reset, hold FF +29.4 ps      u_out_core_reset.sync_stage2 -> u_out_fec_reset.sync_stage1/D
  reset, setup SS +194.5 ps    core_rst_n -> u_core_reset.reset_stage2/RESETN (300 ps bound)
  lockup, hold FF +20.4 ps     u_outbuf.out_data[21] -> scan_lockup_15_1/D
  scan output, hold FF +62.6   u_inbuf.write_data0[25] -> scan_out[15]
  port, hold FF +16.2 ps       scan_in[9] -> u_inbuf.block_low1[35]/SI

The sign-off's slack check passed all 72 items (24 new in capture). Its worst
capture figures are those of the paths within one tree: hold +8.2 ps at FF (the
same endpoint as in function), and setup +194.5 ps at SS, the reset bound above.

Cause
-----

No class misses, and the margin has one cause. The functional trees differ by
about 145 ps at SS (core_clk 318.6 ps, fe_clk 174.1 ps, fec_clk 258.7 ps in
r32-release), but in test mode ``scan_clk`` reaches the fe and fec root muxes
through a tree of its own, six buffers long, which the tree builder built with
the shift mode loaded so that the three trees meet. Seen from the ``scan_clk``
port, every sink of the three trees lies within 268.1 to 300.3 ps at SS and
174.2 to 193.1 ps at FF (the ``scan_clk`` tables of the shift views of
r32-release, at a 10 ps slew), so a path from one tree to another sees at most
about 32 ps of skew at SS and 19 ps at FF, against a clock-to-output and a data
path that together take more. The two-clock macros have no path between trees: every
register that drives a write port sits on the write clock's tree, and every
register behind a read port on the read clock's tree.

Fix
---

Nothing in the layout needed a repair, so no margin was raised and no buffer was
added for capture. The flow now gives the capture mode scenes at the slow and
fast corner beside shift, in the tree, routing and ECO repairs (commit
85bf7a9), so a later layout whose trees drift apart gets its capture paths
repaired as the other two modes are. The own checks add TT hold in capture, and
the hold report gives the hold buffers by stage and by the mode that asked for
them. The figures after the change are in the release record of 1.2.

Not checked
-----------

* The classes come from the worst path to each endpoint. A second path to the
  same endpoint from another class is not counted.
* ``capture_paths.py`` is a record, not a check: it fails only on a missing or
  unreadable table, or an endpoint with no tree (seen on a table with one tree
  replaced by ``none``, and on an empty table).
