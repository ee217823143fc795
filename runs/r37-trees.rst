r37-trees: why the core_clk and fec_clk trees grew from release 1.1 to 1.2
============================================================================

In release 1.1 (run r32-release) the latest core_clk sink arrived at 318.6 ps
at SS with 19.7 ps of skew over every sink. In release 1.2 (run r36-release)
it arrived at 336.0 ps with 32.9 ps of skew, 14 ps under the 350 ps limit. The
latest fec_clk sink moved from 258.7 ps to 271.6 ps, against 250 ps in the
plan's stage budget (Plan, section Clock tree budget). We timed both releases'
layouts again at every stage and rebuilt the tree stage of release 1.2 with one
candidate cause changed at a time.

The change that moved both trees is the RTL change of release 1.2 that closes
the macro clock gates while ``scan_en`` is 1. The flow changes of the release
(capture scenes at the tree stage, the common scan stitch code) leave the trees
as they were. A tighter skew bound at the tree stage (20 ps in place of 50 ps)
gives back 6.6 ps of the core_clk margin and 5.8 ps on fec_clk on the release
1.2 placement, measured up to the finished layout. fec_clk stays over its
stage budget.

Method
------

Every figure below comes from ``scripts/tree_report.tcl``, which times one
stage's DEF at SS in func with the own checks' libraries and constraints and
walks each functional tree from its port. It gives the latest sink and the skew
over every register, latch and macro clock pin (the figures of the own timing
at SS), the path of the latest sink and of every macro clock pin cell by cell,
the arrival at each clock gate, the buffer count, the deepest level, hold cells
on clock nets and the half-perimeters of the clock nets.
``scripts/tree_compare.py`` sets several reports side by side. The Makefile
runs both on one layout::

   make tree-report TREE_DEF=DEF TREE_SPEF=SPEF TREE_REPORT=FILE
   python3 scripts/tree_compare.py r32=FILE r36=FILE --gates

At the tree stage the wires are estimated from placement (clock wires on M5,
as the tree stage sets them), so those figures run 28 to 35 ps above the routed
ones. After routing the script reads the flow's extraction of the finished
layout, and on the ECO layouts of both releases it gives the own checks'
figures to the hundredth (336.02 / 32.85 ps and 318.58 / 19.70 ps). The
report stops with an error if a sink has no arrival or a tree cannot be walked,
and ``make tree-report`` fails on a missing DEF.

Each variant of the tree stage ran on a copy of commit e3216b5 with one file
changed, in a build folder that holds copies of the release build's synthesis,
floorplan and placement::

   make BUILD=DIR NUM_CORES=4 -o DIR/fde_engine/synth/fde_engine.v \
     -o DIR/fde_engine/floorplan/fde_engine.odb -o DIR/fde_engine/place/fde_engine.def cts

so every variant sees exactly the placement of its release. Variant E ran
``make cts`` from synthesis, and the routed variants ``make final`` after it.
Rebuilding the tree stage of release 1.2 unchanged (variant A) gave every
figure of the release's tree again, so the stage is repeatable and the variants
differ by their change alone.

Releases stage by stage
-----------------------

SS, func, every sink, in ps (latest / skew).

==============================  ===============  ===============  ===============  ===============
Stage                           core_clk r32     core_clk r36     fec_clk r32      fec_clk r36
==============================  ===============  ===============  ===============  ===============
tree stage (placement wires)    353.47 / 23.50   363.66 / 29.84   278.08 / 13.33   290.74 / 3.41
route (flow extraction)         318.58 / 19.70   336.02 / 32.85   258.69 / 5.74    271.61 / 5.32
ECO (flow extraction)           318.58 / 19.70   336.02 / 32.85   258.69 / 5.74    271.61 / 5.32
ECO, sign-off's SS SPEF         322.38 / 19.84   341.52 / 36.06   262.57 / 6.05    274.60 / 4.30
==============================  ===============  ===============  ===============  ===============

The trees change only at the tree stage. Routing and the ECO added no cell to
any clock net and there is no hold cell on a clock net in either release.

===================================  =====================  =====================
Trees at route                       r32-release            r36-release
===================================  =====================  =====================
core_clk buffers, deepest level      1,078, 7               1,042, 7
core_clk latest register             318.58                 323.27
core_clk macro clock pins            303.62 to 317.57       309.31 to 336.02
core_clk macro gates, input arrival  250.01 to 258.69       249.83 to 273.78
core_clk gate masters                ICGx1 17, x2 5, x4 2   ICGx1 19, x2 3, x4 1, x5 1
fec_clk buffers, deepest level       23, 5                  26, 6
fec_clk read gate, input arrival     204.32 (ICGx2)         216.00 (ICGx3)
fe_clk latest / skew                 174.10 / 3.42          174.64 / 4.92
===================================  =====================  =====================

Arrivals are in ps at SS from the flow's extraction. Buffers and gate masters
are those of the tree stage, where the gates are sized. Synthesis gives 27 ICGx1
in both releases.

The core_clk registers moved by 4.7 ps only. The growth is in the macro
branches. In r32-release the latest sink was an error-FFT register behind the
error-path gate and the macro pins ended 1 ps or more before it. In r36-release
the latest sink is the write clock of the second update tap
(``u_lms.g_tap[1].u_tap.u_macro/wclk``). Its path at route::

   core_clk_port_buffer   BUFx4    27.2
   root mux               OA222x2  60.2
   clkbuf_0               BUFx12   87.5
   clkbuf_leaf_0          BUFx12   131.3   trunk end (115.5, 59.9)
   clkbuf_2_1_0           BUFx12   174.2
   clkbuf_3_3__f          BUFx12   215.8
   clkbuf_leaf_12         BUFx4    270.2   (149.1, 54.0), 47.1 ps
   u_write_gate.u_icg     ICGx1    298.4   (152.6, 24.0)
   clkbuf_0__018352_      BUFx12   330.2   the gate's own buffer
   macro wclk                      336.0

The leaf buffer ``clkbuf_leaf_12`` drives three gates of three macros, at y =
24.0, 56.2 and 81.0 um, and takes 47.1 ps where the other leaves of the gates
take 31 to 40 ps. The three macros behind it are the three latest sinks of the
tree (334.8 to 336.0 ps). In release 1.1 the read and write gates of each
update tap stood together and hung on one leaf at the same spot. In release 1.2
the two gates of each update tap stand about 12 um apart, and each write gate
joined a leaf of the spectrum macros' gates.

The fec_clk port is on the west edge and its sinks are at the east edge, 225 um
away. In r32-release the trunk to the read gate of the output regfile had three
buffers (mux output at 66.5 ps, gate input at 204.3 ps). In r36-release it has
four, the first a BUFx8 (60.9 ps to 216.0 ps), and the registers got one more
level, so that they meet the macro pin. The whole tree arrives 12 to 14 ps
later and its skew stays near 5 ps.

Variants of the tree stage
--------------------------

The tree-stage figures (placement wires), latest sink / skew in ps:

===  ===================================================  ===============  ===============  ========
Run  Change                                               core_clk         fec_clk          Buffers
===  ===================================================  ===============  ===============  ========
--   r32-release as built                                 353.47 / 23.50   278.08 / 13.33   1,078
--   r36-release as built                                 363.66 / 29.84   290.74 / 3.41    1,042
A    release 1.2 placement, flow unchanged                363.66 / 29.84   290.74 / 3.41    1,042
B    release 1.2 placement, no capture scenes             363.66 / 29.57   290.74 / 3.41    1,042
C    release 1.1 placement, capture scenes                353.47 / 23.50   278.08 / 13.33   1,078
E    flow of 1.2 from synthesis, RTL of release 1.1       353.47 / 23.50   278.08 / 13.33   1,078
D    as A, the macro gates held open in shift             363.66 / 29.84   290.74 / 3.41    1,042
F    as A, macro gate enable paths false                  363.66 / 29.57   290.74 / 3.37    1,042
G    as A, builder flag ``-may_skew 0``                   363.66 / 29.84   290.74 / 3.41    1,042
H    as A, ``-max_skew 30``                               363.66 / 29.84   290.74 / 3.41    1,042
I    as A, ``-max_skew 20``                               358.05 / 26.24   288.99 / 5.74    945
J    as A, ``-sink_clustering_max_diameter 20``           360.51 / 27.32   290.03 / 3.37    1,063
K    as A, each macro gate moved to its macro clock pin   359.43 / 31.53   289.56 / 3.41    1,041
===  ===================================================  ===============  ===============  ========

Buffers are those of the core_clk tree. B took ``flow/modes.tcl`` of release
1.1, and C ran the flow of release 1.2 on the placement of release 1.1. In both
the tree is that of its placement, and only the hold repair after the builder
moved a register by up to 0.3 ps. E ran the flow of release 1.2 from synthesis
with ``rtl/`` of commit a064335 and built the tree of release 1.1 (the same
buffers, latest sinks and skews, registers within 0.1 ps). The common stitch
code and the capture scenes therefore change nothing, and the RTL change moves
both trees. That change gives each macro gate's enable an AND with ``scan_en``
and routes ``scan_en`` into the 19 wrappers (26 gates). The rest of the RTL
diff of release 1.2 is port wiring, assertions and comments.

D, F and G tested how the RTL change could reach the builder other than through
placement. D set the 26 enables to 1 in the shift scenes, which brings back the
shift view of release 1.1, where the macros were clocked. F made the gates'
enable paths false, and G barred skew on purpose. None changed the tree, so the
builder does not see the closed gates or the enable paths. The RTL change acts
through the placement of the new netlist, which moves the gates and with them
the builder's grouping of the macro gates under the leaves of the tree.
On the ECO layout the enable paths have 136 ps of slack or more at SS, so the
added AND costs no timing.

Of the builder's settings, only a tighter skew bound or a smaller cluster span
moved the tree. K moved each macro gate onto its macro's clock pin before the
builder ran (the legalizer then put it beside the pin), so that the two gates of
a tap stand together again. I and K were routed and finished (``make final``), and I went on through the ECO
stage (``make eco``):

===========  ================  ================  ==============  ========
Layout       core_clk          fec_clk           core registers  Hold buf
===========  ================  ================  ==============  ========
r32-release  318.58 / 19.70    258.69 / 5.74     318.58          2,445
r36-release  336.02 / 32.85    271.61 / 5.32     323.27          2,485
I            329.43 / 22.27    265.82 / 2.74     326.90          2,432
K            328.26 / 27.88    271.87 / 5.48     328.26          2,498
I, ECO       329.43 / 22.27    265.82 / 2.74     326.90          2,436
===========  ================  ================  ==============  ========

Latest sink / skew in ps at SS over every sink, from the flow's extraction of
the finished layout. Hold buffers are those that the tree stage and the repair
after global routing inserted. In I the latest core_clk sink is a macro write
clock (``u_bin.g_tap[1]``), in K an error-FFT register. After the tree stage's
repair the flow's own estimate gives a worst setup slack of +22.38 ps for I and
+21.88 ps for K, against +10.08 ps for release 1.2, and a worst hold slack of
+8.16, +9.26 and +9.39 ps (margin 8 ps). The ECO stage of I added 4 hold
cells, none on a clock net, and left it at +19.74 ps setup at SS and +9.08 ps
hold at FF in its own report (release 1.2: +18.73 ps and +8.35 ps, 2 cells). The
fe_clk tree of I ends 8.3 ps later than in release 1.2 (182.91 / 3.43 ps against
174.64 / 4.92 ps), within its stage budget of 200 ps.

Cause and fix
-------------

Cause, core_clk: the closed-in-shift macro gates of release 1.2 (the RTL change
in the macro wrappers) gave a netlist that places the update taps' read and
write gates apart. The builder put seven macro gates under three BUFx4 leaves
whose gates lie 34 to 57 um apart, and those macros' clock pins arrive up to
12.8 ps after the latest register at route, where in release 1.1 every macro
pin came before it.
The skew over every sink grew by 13.2 ps and the latest register moved 4.7 ps.

Cause, fec_clk: the same RTL change, through placement. The fec_clk trunk
across the block got a fourth buffer, and the latest sink arrives 12.9 ps
later.
Release 1.1 was already 8.7 ps over the stage budget of 250 ps. From the root
mux beside the west-edge port to the end of the trunk at x = 230 um, the tree
takes 153 ps of the 271.6 ps in release 1.2.

Fix, core_clk: the tree builder's skew bound goes from 50 ps to 20 ps (the
flags in the tools' make include, a commit of its own). The placement moves
with every netlist change, and the bound of 50 ps let the builder leave the
macro branches 13 ps behind on this one. At 20 ps they end 2.5 ps after the
latest register. On the placement of release 1.2 the latest core_clk sink
comes 6.6 ps earlier at route (329.4 ps, 20.6 ps under the limit) and the skew
over every sink falls from 32.9 to 22.3 ps, while the latest register comes
3.6 ps later. Moving the gates
to their macros (K) gave about as much on core_clk but nothing on fec_clk, and
it would need a change to the tree stage's hook, which is being edited for the
spare cells. It is not proposed.

Fix, fec_clk: the bound of 20 ps takes 5.8 ps off (265.8 ps), which is still
15.8 ps over the stage budget. The budget can only be met with a shorter trunk,
that is with the fec_clk port nearer the output on the east edge, which changes
the block's pin plan. We recorded the cause and leave the budget unmet.

Not checked
-----------

* The bound of 20 ps was measured on the placement of release 1.2 only, up to
  the ECO stage. The own checks, the views and the sign-off were not run with
  it, so its setup and hold at sign-off and its effect on other placements are
  unknown. The tree-stage
  estimate runs 28 to 35 ps above the routed figures, and routing moved the
  trees by different amounts (core_clk -34.9 ps in r32, -27.6 ps in r36, -28.6
  ps in I), so the tree-stage figures alone rank variants only roughly.
* Only I and K were routed. The other variants were judged at the tree stage.
* Variant E shows that the RTL change moves the trees, and D, F and G show that
  it does not reach the builder through the test modes or timing. That the
  placement of the gates is the path is inferred from the layouts, not shown by
  a variant with the netlist of release 1.2 on the placement of release 1.1,
  which cannot be built.
* Moving the fec_clk port to the east edge is an interface change and was not
  tried.
* Apart from the flow's own worst slacks above, hold, setup and the shift and
  capture modes were not timed on any variant.

Afterwards
----------

The skew bound of 20 ps was taken into the flow for release 1.3 and then taken
out again: on the placements with spare cells it made every tree later at the
tree stage (run r38-spares), and release 1.3 keeps 50 ps.
