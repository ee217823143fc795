r35-views: reset ports, port arcs of the test modes and capture views in the Liberty check
============================================================================================

The Liberty view check compared the functional ports' arcs and the clock tree
tables of each view with the block's own timing, and in shift only the
``scan_clk`` tables. It left out the three reset ports and every port arc of
the shift views, and the new capture mode (``test_mode`` 1, ``scan_en`` 0) had
no views at all.

Views
-----

Each corner's views session now reads the capture constraints as a third mode
after shift, writes ``fde_engine.CORNER.capture.lib``, and in the slow session
hands off ``fde_engine.capture.sdc`` with its resolved copy, written like the
shift one and without driving cells. ``scan_en`` is 0 in capture, so every
clock gate passes edges on its functional enable and the shift mode's hold on
``scan_en`` at the gates is not needed. The capture session comes after the
functional and shift models, and the earlier views were compared with those of
r32-release (``cmp``): the functional and shift Liberty views, the SPEF, LEF,
netlist, GDS and the functional and shift SDC files are byte for byte the same
at all three corners.

Check
-----

The check now times the block and a parent on the view in all three modes at
each corner, 18 sessions in place of 12. Each mode's ports are those with a
budget in that mode's handed-off SDC: 121 in function, 154 in shift (with
``scan_en``) and 153 in capture. The reset ports are timed against each clock
apart, from an arrival at that clock, because ``fe_rst_n`` and ``fec_rst_n``
have arcs against core_clk and against their own clock in the functional view.

The timing model is written without exceptions that have a ``-to`` or
``-through`` point (the router's timer warns of it in each views session), so
the reset ports' 300 ps bound to their synchronizers and its hold false path
are in no view. The block's session reads the handed-off SDC less these two
exceptions, and the check names them in its output::

    not in the func views, so lifted from the block: set_max_delay -ignore_clock_latency 300 from core_rst_n fe_rst_n fec_rst_n to 15 points (an exception with a -to point, which the timing model leaves out)
    not in the func views, so lifted from the block: set_false_path -hold from core_rst_n fe_rst_n fec_rst_n to 15 points (an exception with a -to point, which the timing model leaves out)

The first reset figures in shift were 52 to 56 ps apart (``fe_rst_n`` setup,
-267.09 ps in the block against -211.32 ps in the view at SS). The block's
figure came from the recovery check at ``u_in_fe_reset`` alone, because the
timer returns recovery paths in a path group of their own (asynchronous) and
the first version took the first group's path. The setup check at
``u_in_core_reset.sync_stage1/D`` (slack 10,210.57 ps) is the worse one, and
the view's -211.32 ps matches it. The session now takes the worst path over
every group, and the difference fell to 0.75 ps.

Further misses: a port with a figure on one side only, a reset port without a
setup and a hold figure against some clock, and a view pin with timing arcs
but no budget in its mode. A pair of port and clock with no path in the block
and no arc in the view is printed by name.

Figures
-------

The views were made and checked in a build folder holding the routed layout of
r32-release (``eco/``) and its floorplan's pin file, on 4 cores. The views
were made on commit 5a2da92, and the checks ran as told below::

    make -o build/fde_engine/eco/fde_engine.gds views                  exit 0, 100.6 s
    make check-views                                                   exit 0, 978.1 s
    make check-views-self-test                                         exit 0, 338.6 s
    python3 scripts/check_view_liberty.py --views build/fde_engine/views --timer sta --jobs 2 \
      --work build/fde_engine/view-checks-final/liberty --resets core_rst_n fe_rst_n fec_rst_n
                                                                       exit 0, 547.9 s
    python3 scripts/check_view_liberty.py --views build/fde_engine/views --timer sta --jobs 4 \
      --work build/fde_engine/view-checks-self3/liberty --resets core_rst_n fe_rst_n fec_rst_n \
      --self-test                                                      exit 0, 119.3 s

``-o`` keeps make from remaking the layout, whose earlier stages are not in
this build folder. ``make check-views`` ran on the check one edit before
06b0acd, which adds only the printed ``scan_clk`` worst lines of the test
modes, and its Liberty output equals that of the standalone check (fourth
command) line for line but for those lines. ``make check-views-self-test`` ran
on 06b0acd, and the standalone self-test (last command) on the next commit,
whose self-test adds two cases. The names check read all nine pairs of SPEF and
resolved SDC and the three handed-off SDC files cleanly. The figures below are
from the standalone check. View minus block, worst over the slews (0 and 30 ps
in function, 0, 10 and 30 ps in the test modes), in ps:

=========  ===============================  ======  ======  ======
Views      Arcs                             SS      TT      FF
=========  ===============================  ======  ======  ======
function   121 ports                        -0.93   -0.87   -0.59
function   reset ports, each clock          -0.89   -0.55   -0.44
function   three functional tree tables     +0.88   +0.55   +0.43
shift      154 ports                        -1.37   -0.90   -0.82
shift      reset ports                      -0.75   -0.47   -0.36
shift      ``scan_clk`` tree tables         +0.74   +0.43   +0.35
capture    153 ports                        -1.37   -0.88   -0.75
capture    reset ports                      -0.75   -0.47   -0.36
capture    ``scan_clk`` tree tables         +0.74   +0.43   +0.35
=========  ===============================  ======  ======  ======

The largest port difference in the test modes is the clock to output of
``scan_out[12]`` at SS (489.44 ps in the block, 488.06 ps in the view), and the
largest reset difference the setup of ``fe_rst_n`` against core_clk at SS::

    func    reset setup requirement    worst   -0.89 ps at fe_rst_n (core_clk) (slew 0): block  -210.16, views  -211.05
    shift   reset setup requirement    worst   -0.75 ps at fe_rst_n (scan_clk) (slew 0): block  -210.57, views  -211.32
    capture clock to output, late      worst   -1.37 ps at scan_out[12] (slew 30): block   489.44, views   488.06
    capture clock insertion, early     worst   +0.74 ps at scan_clk (slew 0): block   265.22, views   265.96
    func: no path in the block and no arc in the view: core_rst_n (fe_clk) core_rst_n (fec_clk) fe_rst_n (fec_clk) fec_rst_n (fe_clk)
    PASS Liberty: 3 of 3 corners within 6 ps

The reset arcs agree within 0.89 ps. The port figures of shift and capture
are the same, in the block and in the parent, at every port but ``scan_en``,
which has a budget in shift only.

Self-test
---------

The Liberty self-test has 14 damaged views at SS, 7 of them new, and one
damaged constraint file, in which an exception starts at a reset port and a
data port together and cannot be lifted alone. The new lines::

    self-test: 'hold of fec_rst_n against core_clk raised by 30 ps' fails as it should: func: slew 0 ps: fec_rst_n (core_clk) hold 322.11 ps in the parent, 292.21 ps in the block (+29.90)
    self-test: 'setup of scan_in[0] in the shift view raised by 30 ps' fails as it should: shift: slew 0 ps: scan_in[0] setup -77.47 ps in the parent, -106.76 ps in the block (+29.29)
    self-test: 'clock-to-output arcs of scan_out[0] removed from the shift view' fails as it should: shift: slew 0 ps: scan_out[0] has no late figure in the parent (no arc, or none that the timer reports)
    self-test: 'clock-to-output of out_data[0] in the capture view raised by 30 ps' fails as it should: capture: slew 0 ps: out_data[0] late 560.76 ps in the parent, 529.13 ps in the block (+31.62)
    self-test: 'setup of fec_rst_n in the capture view raised by 30 ps' fails as it should: capture: slew 0 ps: fec_rst_n (scan_clk) setup -161.75 ps in the parent, -191.04 ps in the block (+29.29)
    self-test: 'the shift view in place of the capture view' fails as it should: capture: scan_en arcs in the view (2), but the capture constraints give it no budget
    self-test: 'setup arcs of core_rst_n removed from the shift view' fails as it should: shift: reset port core_rst_n has no setup figure compared against any clock
    self-test: 'an exception from a reset port and a data port' fails as it should: .../mixed.sdc: an exception starts at reset ports and at other points: set_max_delay 300 -from [list [get_ports {core_rst_n}] [get_ports {in_data[0]}]] -to [get_cells {u_core_reset.reset_stag
    PASS Liberty self-test: 15 of 15 damaged views and constraints fail

Before and after
----------------

==================================  =========================  ===========================
Item                                r32-release                r35-views
==================================  =========================  ===========================
Liberty views per corner            function, shift            function, shift, capture
Handed-off SDC                      func, shift                func, shift, capture
Ports compared                      121 in function            121, 154 and 153 in
                                                               function, shift, capture
Reset ports                         not compared               against each clock, bound
                                                               lifted and named
Liberty check                       3 of 3 corners             3 of 3 corners
Liberty self-test                   7 of 7 damaged views fail  15 of 15 damaged views and
                                                               constraints fail
Names check sessions                6 resolved, 2 sources      9 resolved, 3 sources
==================================  =========================  ===========================

Unchecked
---------

* The reset ports' 300 ps bound is in no Liberty view, so the check compares
  the arcs that the view carries and cannot compare the bound. The sign-off
  times it on the block in each of its modes, and a parent sees it only when
  it reads the netlist, SPEF and SDC.
* The capture views differ from the shift views only in ``scan_en``. The timer
  keeps the setup and hold checks of the scan flops' data and scan inputs
  whatever ``scan_en`` holds, so neither mode's view leaves out the inputs that
  the mode does not use. That is pessimistic and the same in block and view.
* Once capture is read, the router's timer warns that shift is no longer timed.
  The shift view has been written by then, and it is byte for byte the one of
  r32-release.
* The sign-off was not run, and the figures are from the open timer only.
