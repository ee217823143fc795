r28-views: scan_clk insertion tables in the shift views
=======================================================

The functional Liberty views carry clock tree tables for core_clk, fe_clk and
fec_clk only, because ``scan_clk`` reaches the trees only while ``test_mode``
is 1. The lane's test-clock tree had no figure from the views to balance the
engines' ``scan_clk`` pins against.

Each corner's views session (``flow/views.tcl``) now goes on to shift after
the functional model: it reads the shift constraints as a mode of their own,
holds ``scan_en`` at the clock gate as for the handed-off shift SDC, and
writes ``fde_engine.CORNER.shift.lib`` before the reset arrivals are added.
Each corner still has a session of its own. The functional views, the netlist,
the abstract and both SDC files are written by the same commands as before.
The slow session's functional model, netlist, SPEF and SDC files were compared
with those of the old script and are byte for byte the same.

The Liberty view check (``scripts/check_view_liberty.py``) now also times the
block in shift at each corner, follows each root mux's tree from its output
to the register clock pins, and compares the ``min_clock_tree_path`` and
``max_clock_tree_path`` tables of the shift view's ``scan_clk`` pin with the
block's earliest and latest sink, at 0, 10 and 30 ps and within the check's
6 ps. A missing table or shift view, trees that do not hold every sink of
``scan_clk``, and a shift session that fails are all misses. The parent's
timer also reads the shift view, and its latency is compared where it reports
one.

The views and the checks ran on commit ce884c3 with these changes, in a build
folder with the routed layout of the release, on 3 cores::

    make views NUM_CORES=3                                              exit 0, 52.5 s
    make check-views check-views-self-test NUM_CORES=3 VIEW_JOBS=3      exit 0, 633 s

A second ``make views`` found its inputs unchanged and took 2 s.

Insertion in shift
------------------

At 10 ps input transition at ``scan_clk``, without derates, in ps:

======  ============  ============  ======  ========  ========
Corner  Tree          Root mux      Sinks   Earliest  Latest
======  ============  ============  ======  ========  ========
SS      core_clk      ``_096192_``  17,256  271.16    304.77
SS      fe_clk        ``_096212_``  156     277.40    291.11
SS      fec_clk       ``_096191_``  103     262.26    286.17
SS      shift view    --            --      262.94    304.66
TT      core_clk      ``_096192_``  17,256  206.34    231.56
TT      fe_clk        ``_096212_``  156     211.61    222.57
TT      fec_clk       ``_096191_``  103     202.50    223.90
TT      shift view    --            --      202.96    231.48
FF      core_clk      ``_096192_``  17,256  170.94    191.46
FF      fe_clk        ``_096212_``  156     175.26    184.81
FF      fec_clk       ``_096191_``  103     169.63    189.71
FF      shift view    --            --      169.98    191.39
======  ============  ============  ======  ========  ========

The check's lines at SS::

    shift scan_clk (slew 10): block 262.26 to 304.77 ps, with derates 249.14 to 320.01, view tables 262.94 to 304.66, parent's timer 262.94 to 304.66
      tree core_clk (root mux _096192_, 17256 sinks): 271.16 to 304.77 ps; 5 write clocks apart, latest 300.78 ps
      tree fe_clk (root mux _096212_, 156 sinks): 277.40 to 291.11 ps; 2 write clocks apart, latest 296.88 ps
      tree fec_clk (root mux _096191_, 103 sinks): 262.26 to 286.17 ps
    PASS slow: 0 misses

View minus block, worst over the three slews, in ps:

==========================  ===========  ===========  ===========
Figure                      SS           TT           FF
==========================  ===========  ===========  ===========
scan_clk earliest sink      +0.71        +0.46        +0.36
scan_clk latest sink        -0.12        -0.11        -0.11
parent's timer, both        same as the  same as the  within 0.01
                            tables       tables       of the tables
==========================  ===========  ===========  ===========

Before and after
----------------

=============================  ==========================  ==========================
Item                           r22-release                 r28-views
=============================  ==========================  ==========================
``scan_clk`` tables in views   none                        SS, TT, FF shift views
Liberty check                  3 of 3 corners within       3 of 3 corners within
                               6 ps, 121 ports             6 ps, 121 ports and
                                                           ``scan_clk`` in shift
Liberty self-test              3 damaged views fail        7 of 7 damaged views fail
LEF, names, pin table checks   pass                        pass (unchanged)
=============================  ==========================  ==========================

The functional part of the Liberty check has the same verdict as at
r22-release. Its worst differences at SS were -0.80 ps of setup at
``in_data[31]`` and +1.20 ps of early insertion at core_clk.

The four new damaged views of the self-test, at SS::

    self-test: 'scan_clk late clock-tree table of the shift view raised by 30 ps' fails as it should: slew 0 ps: scan_clk tree_late 332.46 ps in the view's table, 302.57 ps in the block (+29.89)
    self-test: 'scan_clk early clock-tree table of the shift view removed' fails as it should: slew 0 ps: scan_clk has no tree_early table (min_clock_tree_path) in the view
    self-test: 'the typical corner's shift view in place of the slow one' fails as it should: slew 0 ps: scan_clk tree_late 229.31 ps in the view's table, 302.57 ps in the block (-73.26)
    self-test: 'the functional view in place of the shift view' fails as it should: slew 0 ps: scan_clk has no tree_late table (max_clock_tree_path) in the view
    PASS Liberty self-test: 7 of 7 damaged views fail

The check itself was also run at SS and TT on a copy of the views in which the
slow shift view was the functional view and the typical shift view was
missing. It failed both corners and exited 1 (133 s)::

    MISS slew 0 ps: scan_clk has no tree_early table (min_clock_tree_path) in the view
    FAIL slow: 6 misses
    MISS .../parent.typical.shift.log: the session failed (exit 1) ['Error: cannot read file .../fde_engine.typical.shift.lib.']
    FAIL typical: 1 misses
    FAIL Liberty: 0 of 2 corners within 6 ps

Unchecked
---------

* The shift views also carry port arcs (setup and hold of the scan inputs and
  ``scan_en``, clock to ``scan_out``) against ``scan_clk``. No check compares
  them with the block, so only their ``scan_clk`` tables are checked.
* The macros' write clocks are register clocks neither to the open timer nor
  to the model, so the tables leave out the 7 ``wclk`` pins in shift, as they
  do in function. At each corner they arrive before the view's latest sink
  (300.78 against 304.66 ps at SS).
* A shift view written without the hold on ``scan_en`` at the clock gate gave
  the same ``scan_clk`` tables at TT, so the tables do not show whether the
  timer passes the gate's clock in that case.
* The sign-off was not run, and the figures are from the open timer only.
