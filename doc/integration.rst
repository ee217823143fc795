Integration notes
=================

The engine is one flat hard block, ``fde_engine``, placed 36 times per lane.
These notes give what the lane's integration needs beyond the interface
specification. Every figure is from the release run r39-release of release
1.3, read from its views, its routed layout, the sign-off reports and the own
checks, unless a section names another run. Releases 1.1 to 1.3 kept the pins,
the outline and the power grid of release 1.0.1 (runs r22-release and
r29-release) and changed the rest of the layout. Release 1.3 added the spare
cells (section Metal-only changes). Release 1.3.1 (run r41-release) changed
19 nets of that layout in metal and vias alone; its view checks passed on the
new views, and its trees, slacks and power equal those of r39-release within
0.25 ps and 0.01 mW (release notes, section Release 1.3.1), so the figures of
the other sections are still those of r39-release. Sections Status packets and
Metal-only changes give the change.

Outline and abutment
--------------------

The engines stand in a column and abut on their north and south edges. The
input port and the test ports leave the west edge and the output port the east
edge, so the lane's distribution runs beside the column on the west and its
collection on the east.

===================  ==========================================================
Item                 Value
===================  ==========================================================
die                  251.10 x 125.55 um (31,526 um2), LEF ``SIZE``
core                 242.46 x 121.23 um from (4.32, 2.16) um, 449 rows of
                     0.27 um
east and west        4.32 um between die and core
north and south      2.16 um between die and core
cells and macros     inside the core only (routed DEF)
signal pins          west and east edges, M4 (table below)
supply pins          M7 straps, north to south (table below)
obstruction          M1 to M7 over the whole die, open only at the M4 pin
                     slots (0.132 um deep) and the M7 straps
routing over block   M8 and M9, beside the parent's M8 supply straps
===================  ==========================================================

Two engines abut die edge to die edge with no halo, since the margins inside
each die keep the cells apart. The margins are not empty, though:

* North: the router took one signal net into the margin on M3 to M5, with
  drawn shapes reaching to 1.963 um below the edge (M5). Everything else ends
  by about 123.41 um (the ends of the M5 straps, with the M7 straps and the top
  M1/M2 rail ending at 123.399 um), so 1.96 um below the edge stay free.
* South: the router took 32 signal nets into the margin on M2 to M7, with wire
  centrelines down to 0.848 um above the edge (M5 and M6) and drawn shapes down
  to 0.820 um (an M5 patch below a V5 via). The M7 straps start at 2.151 um.
* West and east: the pin wires run out to the die edge on M4, and other signal
  wires reach into both margins.

The column alternates the engines in R0 and MX, so two engines meet either
north edge to north edge or south edge to south edge. Between two north edges
3.926 um stay free on every layer, and between two south edges 1.640 um, which
the M5 wires of both engines set (M6 and V5 1.664 um). A block other than an
engine that abuts the south edge must keep its own shapes the layer's spacing
away from the engine's shapes 0.820 um inside that edge. The sign-off covers
the block in R0 only.

The margin figures were measured on the routed DEF and the GDS of
r39-release, which agree. They replace figures of the release 1.1 layout
(r32-release) that these notes still gave for release 1.2. On the 1.2 layout
the same measurement finds 4 nets in the north margin and 25 in the south one,
and at least 1.867 um and 0.901 um between their shapes and the edge.

The abutment is checked with the kit's DRC deck (the flow's ASAP7 KLayout deck,
on one thread) by ``make abutment``, set up in run r26-abutment and run again on
the GDS of r39-release. Three copies of the GDS are stacked as the column places
them, R0 from 0 to 125.55 um, MX from 125.55 to 251.10 um and R0 from 251.10 to
376.65 um. The deck runs on every shape within 5 um of the two seams, each kept
whole, and on the same strips with the copies 50 um apart, which give the
engine's own markers. On the 1.3 GDS both runs reported the same 24,706 markers
in 13 rules, none of them caused by the abutment (24,064 in 15 rules on the 1.2
GDS). The strips are used because on the whole engine the deck had run 43 of its
266 outputs after 41 minutes (r26-abutment). No rule of the deck reaches more
than 1 um across a seam, except the latch-up rule, which can only lose markers
when a neighbour's taps come near. The check fails on any marker that the copies
apart do not show. Its self-test moves the middle copy 2.5 um north, so that the
wire margins of the middle and the top copy overlap, and must see new markers.
On the 1.3 GDS it saw 4 new M6.AUX.3 markers, at the M6 wires 0.832 and 0.836 um
inside the south edges of the two copies that overlap (4 new M4.S.1 markers on
the 1.2 GDS). The move of 0.63 um used up to release 1.1, which saw 16 new
markers on the 1.1 GDS, saw none on the 1.2 GDS, whose wires near the seams lie
further apart. In r26-abutment, on the 1.0 layout, a run with the middle copy
moved half a placement site across and half a site up showed no new marker. That
run was not repeated on later layouts. On the 1.1 layout such a move leaves the
nearest shapes of two engines 0.227 um apart.

No supply strap crosses the north or south edge. The vertical straps of the
block stop inside the core: M7 from 2.151 to 123.399 um and the core M5 straps
from 2.137 to 123.413 um (routed DEF). Both keep the same x in R0 and MX, so
they line up from one engine to the next without touching, and nothing joins
them, because every engine is fed from the parent's M8.

==========  =====  ===========  ==========  =============  ===================
Shapes      Layer  Direction    Width (um)  Pitch per net  First (um)
==========  =====  ===========  ==========  =============  ===================
supply pin  M7     north-south  0.544       5.4 um         VSS 6.320, VDD 9.020
core strap  M5     north-south  0.120       2.7 um         VSS 4.620, VDD 4.812
core strap  M6     east-west    0.288       5.4 um         --
rail        M1/M2  east-west    0.018       0.54 um        VSS 2.160, VDD 2.430
==========  =====  ===========  ==========  =============  ===================

The M5 straps are cut over the macros, where the macro grid takes over, and the
lowest and highest rails lie at 2.160 um (VSS) and 123.390 um (VDD).

Pins
----

Every signal pin sits on M4 at the west or east edge, at a pitch of two M4
tracks (0.096 um), in groups 1.056 um apart. The clock pins come first, nearest
the height of the core's centre where the trees start. ``scan_in`` and
``scan_out`` alternate bit by bit, so each of the two buses has a pitch of
0.192 um. The parent reaches the pins on M4 from outside the die edge. The
table was written from the LEF view of r22-release. The pins did not move in
releases 1.1 to 1.3, and the pin table written again from the LEF view of
r39-release is the same.

.. include:: pins.rst

Power
-----

The block's supply pins are its M7 straps, VDD and VSS each at a 5.4 um pitch.
The parent joins them from M8 straps that run east to west at a 10 um pitch per
net (VDD at 2.5 um above the lower die edge and every 10 um, VSS at 7.5 um and
every 10 um). The block's IR drop is signed off with sources at exactly those
crossings (``signoff/fde_engine.sources.toml``, written by
``scripts/power_sources.py`` from the routed layout). With another M8 pitch the
drop changes and must be analysed again. The drops of the block and the parent
add, so the parent's own budget is what remains of 2% after the block's figure
in the README.

The figures of the release run r39-release give that share:

* The block draws 153.6 mW at TT in the workload run, macros included, so about
  0.22 A flows in VDD and out of VSS at 0.70 V.
* The 10 um M8 pitch crosses the 45 M7 straps of each net at 585 VDD and 540
  VSS feed points, about 0.38 mA a feed on average on VDD. The largest current
  in one segment of the block's grid is 4.4 mA, in the M7 strap over a tap
  regfile of the update.
* The block's own drop with ideal feeds is 8.20 mV on VDD (1.17%) and 8.42 mV
  on VSS (1.20%), at the update's tap regfile near the south edge. The spare
  cells changed none of these figures from release 1.2 at the precision
  given.
* Of the 14 mV that 2% allows, the parent's grid may therefore drop about
  5.5 mV per rail (0.79%) between its bumps and the feed points over the
  engine, all 36 engines of a lane drawing at once. A coarser M8 pitch lengthens
  the M7 path to the farthest cell and raises the block's share: at 20 um per
  net, the first layout read 6.2% (Colymbus-FDE engine plan, section Floorplan
  and power).

Feeds in a column
~~~~~~~~~~~~~~~~~

Every engine must be fed at the signed-off crossings in its own coordinates,
whatever its orientation: VDD at 2.5 + 10m um above the block's south die edge
(m = 0 to 12) and VSS at 7.5 + 10m um (m = 0 to 11). Measured from the placed
lower edge of the engine in the parent, the feeds lie at:

===========  =========================  =========================
Orientation  VDD feeds (um)             VSS feeds (um)
===========  =========================  =========================
R0           2.5 + 10m, m = 0 to 12     7.5 + 10m, m = 0 to 11
MX           3.05 + 10m, m = 0 to 12    8.05 + 10m, m = 0 to 11
===========  =========================  =========================

An engine in MX has its south edge at the top, and a point h above its placed
lower edge lies at 125.55 - h in the block. Its VDD feeds at 3.05 + 10m are
therefore at 122.5 - 10m in the block and its VSS feeds at 8.05 + 10m at
117.5 - 10m, the same sets as in R0. The parent's M8 straps are then not evenly
spaced across an engine boundary. From the last VDD strap of an engine in R0 to
the first of the engine in MX above it there are 6.1 um, and from MX to R0
5.0 um (16.1 and 15.0 um on VSS). The parent may run further M8 straps over an
engine, provided they have no via to its M7 straps. The share above holds only
with these feeds, and the parent's own drop must be analysed with the
arrangement that it chooses.

A uniform 10 um grid over the column is not allowed. The engine pitch of
125.55 um is not a multiple of 10 um, so such a grid meets each engine at
another offset. With 36 engines, alternately flipped, the offsets that the
engines in R0 see leave no gap wider than 1.1 um within the pitch, and neither
do those of the engines in MX, wherever the grid starts (run r27-feeds). We ran
the sign-off's IR check on the layout of r39-release with feeds at VDD offsets
of 0, 2, 3.4, 4, 5 and 7.15 um, VSS always 5 um above VDD. An engine in MX sees
the same kind of grid in its own coordinates at another offset, so the sweep
covers both orientations.

* Every offset measured passes the 2% limit. The worst is VDD at 3.4 um. The
  last VDD feed of each strap is then at 113.4 um, 10 um below the end of the
  strap, and the sign-off reads 1.95% (13.7 mV) on VDD at a phase memory of the
  per-bin stage next to the north edge.
* VDD reads 1.13% to 1.82% at the other offsets. VSS reads at worst 1.74%
  (12.2 mV), at 7.15 um.
* Every offset measured other than the signed-off one takes more than the
  block's share of 1.20% on at least one rail.

VDD reads 1.57% to 1.95% at 3.4, 4 and 5 um, which span 1.6 um with the same
12 feeds a strap, and we take the offsets between them to exceed the block's
share too. Some engine in each orientation then lands in that range, whatever
the start of a uniform grid, and the parent's share above does not hold for it.

Only these six offsets were run again for releases 1.1 to 1.3. Every figure of
the sweep given above is the same on the 1.3 layout as on the 1.2 layout. The
sweep of r27-feeds, on the layout of release 1.0, also covered 1, 2.15, 3, 6, 7,
8, 8.4 and 9 um and found VDD over the 2% limit at 2, 2.15, 3.4, 4 and 5 um (at
worst 2.67% at 3.4 um). Whatever is known of the offsets not run again rests on
r27-feeds alone.

Clocks
------

Each functional clock enters through a port buffer and a clock mux that selects
``scan_clk`` while ``test_mode`` is 1, so in shift ``scan_clk`` drives all three
trees. The insertion delays of the routed block, in ps:

=========  ======  ============  ===========  =============  ==================
Clock      Corner  Mean at the   Latest sink  Earliest sink  Liberty tree path,
                   registers                                 min / max
=========  ======  ============  ===========  =============  ==================
core_clk   SS      293.3         331.3        303.2          273.2 / 310.7
core_clk   TT      226.4         252.5        234.3          212.1 / 238.2
core_clk   FF      189.5         209.3        194.9          178.0 / 198.1
fe_clk     SS      168.6         183.4        176.9          158.4 / 169.9
fe_clk     TT      127.0         137.6        133.4          120.6 / 128.9
fe_clk     FF      104.1         113.0        109.3          99.7 / 106.6
fec_clk    SS      255.5         274.8        264.2          241.3 / 257.4
fec_clk    TT      197.9         211.5        201.4          185.3 / 199.5
fec_clk    FF      166.1         176.3        166.6          154.2 / 167.2
scan_clk   SS      295.1         --           --             --
scan_clk   TT      227.3         --           --             --
scan_clk   FF      189.9         --           --             --
=========  ======  ============  ===========  =============  ==================

* Mean at the registers: the sign-off's ``clock_arrival`` figures, midway
  between the early and the late arrival (5% derates) and averaged over the
  clock's registers, macros left out. The functional clocks are from the
  functional mode and ``scan_clk`` from shift.
* Latest and earliest sink: the own timing checks (``timing_ss_func``,
  ``timing_tt_func``, ``timing_ff_func``), late arrival over every register,
  latch and macro clock pin. Each of the 26 clock pins of the macros sits
  behind a clock gate of its own. The latest core_clk sink is the clock of a
  spectrum memory of the per-bin stage at SS and TT (331.3 ps at SS) and the
  write clock of a tap regfile of the update at FF. The latest fec_clk sink is
  the read clock of the output regfile at every corner. The latest fe_clk sink
  is the write clock of an input regfile at SS, a register of the input buffer
  at TT and an fe_clk spare flop at FF. The spare flops are sinks of the trees
  like any register, and the earliest core_clk sink at SS is one of them. The
  own checks measure no tree in shift.
* Liberty tree path: ``min_clock_tree_path`` and ``max_clock_tree_path`` of
  the clock pin in ``fde_engine.{slow,typical,fast}.lib``, rising edge, at an
  input transition of 10 ps (the clock ports see up to 13.5, 8.8 and 6.5 ps at
  SS, TT and FF from the driving cell of the constraints). They are nominal,
  without the derates. The ``scan_clk`` tables are in the shift views (below).

The engine's port budgets (Colymbus-FDE engine interface, section Ports) count
from the mean arrival at the registers, not from the edge at the clock pin,
which is how the constraints and the sign-off time them. The parent's registers
that drive ``in_valid``, ``in_sob``, ``in_pkt`` and ``in_data`` and take
``in_ready`` must therefore see their fe_clk edge when the engine's fe_clk pin
sees it plus the fe_clk mean of the table, and the registers on ``out_*`` and
``out_credit`` likewise with the fec_clk mean. For the parent's tree builder,
each engine's fe_clk and fec_clk pin is a sink with that insertion delay at the
corner that the tree is built at. What the parent misses is skew, and it comes
out of the parent's own share of the port budget. Inside the engine, the port
registers stand within 2.4 ps (fe_clk) and 0.4 ps (fec_clk) of the mean at SS,
and within 9.3 ps of the ``scan_clk`` mean in shift and capture at every corner
(sign-off, clocks).

Nothing inside one engine is timed against another engine, and no port is
timed on core_clk. The engines' core_clk pins therefore need no balance against
each other or against the parent's registers. Their fe_clk and fec_clk pins
need balance only where one parent register serves several engines, such as a
distributor that drives the input ports of the lane, and then each engine pin
counts with the mean above. The 36 engines are the same layout, so equal
arrival at their pins meets that.

A parent that times the engine from its Liberty views sees the insertion in the
engine's arcs. The tables and arcs of the views are nominal, while the
insertion figures of the own checks include the 5% derates of the constraints,
so the parent must apply the same derates to the engine's arcs
(``set_timing_derate`` of the handed-off SDC), as the view check does (run
r15-views). core_clk launches no output, so an open timer does not report its
latency from the model, and the tables are the figure to use there.

Test clock insertion
~~~~~~~~~~~~~~~~~~~~

In shift, ``scan_clk`` passes its port buffer and reaches the core_clk root mux
directly, and the fe_clk and fec_clk root muxes through six and two buffers
of its own tree, so the three trees end at similar delays. The lane's
test-clock tree balances the engines' ``scan_clk`` pins. For that, each corner
has a shift view, ``fde_engine.{slow,typical,fast}.shift.lib``, written in
shift from the handed-off shift constraints without the reset arrivals, each
corner in a session of its own. Its ``scan_clk`` pin carries
``min_clock_tree_path`` and ``max_clock_tree_path`` over the sinks of all three
trees. A parent reads the shift views in its shift mode and the functional
views in function. The figures below are from the view check of r39-release
(``make check-views``), in ps:

======  ==============  ============  ======  ========  ========
Corner  Tree            Root mux      Sinks   Earliest  Latest
======  ==============  ============  ======  ========  ========
SS      core_clk        ``_097384_``  17,534  272.9     305.4
SS      fe_clk          ``_097386_``  162     287.3     303.2
SS      fec_clk         ``_097385_``  107     287.3     302.9
SS      shift view      --            --      273.6     305.3
TT      core_clk        ``_097384_``  17,534  211.6     235.5
TT      fe_clk          ``_097386_``  162     219.2     230.7
TT      fec_clk         ``_097385_``  107     220.1     234.8
TT      shift view      --            --      212.0     235.4
FF      core_clk        ``_097384_``  17,534  177.4     196.5
FF      fe_clk          ``_097386_``  162     181.3     191.0
FF      fec_clk         ``_097385_``  107     182.8     197.6
FF      shift view      --            --      177.7     197.6
======  ==============  ============  ======  ========  ========

* Tree rows: the block's own timing in shift (views netlist, the corner's SPEF
  and the handed-off shift constraints, in the open timer), rising edge at an
  input transition of 10 ps at ``scan_clk``, without the derates. Earliest is
  the early arrival at the earliest register, latch or macro clock pin behind
  the mux (of a regfile, the read clock), latest the late arrival at the latest
  one. The trees hold all 17,803 sinks of ``scan_clk``.
* Shift view rows: ``min_clock_tree_path`` and ``max_clock_tree_path`` of the
  ``scan_clk`` pin at the same transition. The view check compares them with
  the block's earliest and latest sink at 0, 10 and 30 ps and allows 6 ps. The
  largest difference was +0.7 ps (SS, earliest). The open timer reports the
  same latency from the shift view as the tables, within 0.01 ps.
* The macros' write clocks (``wclk``, 5 behind the core_clk mux and 2 behind
  the fe_clk mux) are register clocks neither to the timer nor to the model,
  so the tables leave them out. In shift every macro clock is closed. In
  capture the macros' read clocks behind their gates take the latest
  ``scan_clk`` sinks, and the capture views' tables reach 312.9 ps at SS,
  239.5 ps at TT and 199.0 ps at FF. The write clocks' latest arrival
  (312.1 ps at SS, 239.4 ps at TT, 199.3 ps at FF) is within 0.8 ps of
  that.

As for the functional clocks, a parent applies the 5% derates of the handed-off
shift constraints to the engine's arcs. With them the block's ``scan_clk``
insertion spans 259.2 to 320.7 ps at SS in shift and 259.2 to 328.8 ps in
capture.

Resets
------

The three resets are asynchronous, active low, and may fall and rise in any
order and overlap in any way. Each must stay low across at least three rising
edges of every clock that brings it into a FIFO half through a synchronizer
(Colymbus-FDE engine interface, section Resets):

=============  ==========  ==========  ==========
Reset          core_clk    fe_clk      fec_clk
=============  ==========  ==========  ==========
core_rst_n     3           3           3
fe_rst_n       3           --          --
fec_rst_n      3           --          --
=============  ==========  ==========  ==========

The clocks in the table must therefore run while a reset is low. A shorter
pulse is not allowed, so the parent drives the resets from a register or
another glitch-free source. In test mode the three trees run on ``scan_clk``,
and the edges are ``scan_clk`` edges.

Release is synchronous inside the engine, so the parent needs no synchronizer
of its own. The paths from each reset port to the clears of the reset
synchronizers and to the first stage of the synchronizer of each FIFO's core
half are bounded to 300 ps. The handed-off constraints give every
reset port an input delay of 0 at its own clock (``scan_clk`` in shift), so
that the parent's timer checks that bound. The core logic resets from ``core_rst_n`` through a synchronizer
that asserts at once and releases after two core_clk edges. Each FIFO half has
its own two-flop synchronizer on its own clock, and the port half of each FIFO
leaves reset two or three edges of its own clock after the core half. After
that ``in_ready`` can rise, and ``out_link_up`` rises 64 fec_clk cycles after
the fec half leaves reset. After ``core_rst_n`` the engine admits no unit for
128 core cycles while it writes the default taps and phase pages. The first
transfer may come in the first cycle in which ``in_ready`` is high again, and
the first credit in the first cycle in which ``out_link_up`` is high.

Test mode and scan
------------------

``test_mode`` is static. It is 0 in function, where the functional clocks drive
the trees and every ``scan_out`` is held low by an AND with ``test_mode``, and 1
for scan, where ``scan_clk`` drives all three trees through the root muxes.
``scan_en`` is 0 in function and 1 in shift. Each is a constant of its mode in
the constraints, so neither is timed as data, and the switch between shift and
capture is not timed in any mode. The handed-off shift constraints differ in
one point: there ``scan_en`` has the tester's budget of the other scan inputs,
so that its path to the enable of every clock gate is timed against the gate's
clock, while every other load of ``scan_en`` keeps the constant. Capture
(``test_mode`` 1, ``scan_en`` 0) is a timing mode of its own
(``constraints/fde_engine.capture.sdc``), with the clock, the tester's budgets
and the reset bounds of shift. There one ``scan_clk`` edge clocks all three
trees, so the paths between the functional domains (Gray pointers, the
framing-error toggle, the credit total, the reset hand-over between the FIFO
halves) are timed as paths of one clock. The raw resets are held static by the
tester in shift and capture.

The shift clock is ``scan_clk`` at 10.0 ns, with 300 ps of setup and 10 ps of
hold uncertainty. In shift, every input on the tester's side (``scan_in``,
``in_valid``, ``in_sob``, ``in_pkt``, ``in_data``, ``out_credit``) has an input
delay of 0 to 2.0 ns, and every output an output delay of 0 to 2.0 ns, against
the ``scan_clk`` mean of the table above (``constraints/fde_engine.shift.sdc``).
In shift the sign-off gives +146.1 ps of setup and +128.2 ps of recovery slack
at SS, both on reset paths, and +9.2 ps of hold at FF.

The 16 chains hold 17,273 scan flops. They are stitched again after the clock
trees, so that consecutive flops share a leaf buffer where they can (own
checks, scan):

=========  =====  =============  =========
Chains     Flops  Lockup latch   Polarity
=========  =====  =============  =========
0 to 8     1,080  none           direct
9 to 14    1,079  none           inverting
15         1,079  2              inverting
=========  =====  =============  =========

A chain is loaded in 1,080 ``scan_clk`` cycles. An inverting chain shows the
complement at ``scan_out`` of the bit that ``scan_in`` shifted. The two lockup
latches (DLLx1) stand where chain 15 passes from one clock tree to another,
and add no cycle. The simulation of the own checks shifted a pattern
through all 16 chains of the signed-off netlist. The reset synchronizers and
the asynchronously cleared FIFO flops are in no chain (Colymbus-FDE engine
plan, section Test), and neither are the 288 spare flops.

A second simulation of the own checks (capture) loads a random state through
the chains of the signed-off netlist, gives one ``scan_clk`` edge with
``scan_en`` 0 and shifts the result out. Every captured bit must equal the
state that the netlist of synthesis computes in one edge from the same state,
deposited into its registers, which carry the same names. Both simulations hold
the resets inactive and the data inputs at the same values. The registers
outside the chains are deposited alike in both, except the reset synchronizers,
which the inactive resets release. The macros are filled with the same contents
just before the edge, so that the comparison does not rest on the macros
holding their contents through shift. These
registers and the macro contents and outputs are compared after the edge too.
The latches of the clock gates and the lockup latches are not deposited, since
neither holds state across the edge. The check also reports how many macros
were clocked and how many macro words changed in shift. The spare flops are
not in the netlist of synthesis, so the check leaves them out. Both
simulations use the same cell and macro models, so a fault in a model is not
seen.

Every macro's clock gate is closed while ``scan_en`` is 1: each wrapper gates
its read and write enables with ``scan_en`` ahead of the gate. In shift the
macros are therefore neither read nor written, their outputs hold, and they keep
their contents into capture. In capture and in function each macro is clocked
whenever its own enable registers ask for it, as in operation. The capture check
of the own checks fails if any macro is clocked or any macro word changes while
the chains of the signed-off netlist are loaded. On the netlist of release 1.1
it fails with all 19 macros clocked and 485 words of 16 macros changed during
one load. On this release none is clocked and no word changes, while 10 of the
19 are clocked at the capture edge of the check's pattern.

Credit link
-----------

The receiver on the output side takes every beat that the engine presents
(``out_valid`` high for exactly one cycle), since the engine presents a beat
only against a credit. Its obligations (Colymbus-FDE engine interface,
sections Output port, Full rate and Resets):

* After each rise of ``out_link_up`` it grants its pool by returning that many
  credits, one in each fec_clk cycle in which ``out_credit`` is high.
* It returns one credit for each beat that it has taken, and every credit
  within 64 fec_clk cycles, so that a credit in flight when the link falls
  arrives while ``out_link_up`` is low and is ignored.
* It returns no credit while ``out_link_up`` is low, and drops its own credit
  state, with any partial unit, when ``out_link_up`` falls.
* For the engine to keep full rate, the pool is at least 16 credits and each
  credit returns within 30 fec_clk cycles of taking its beat. A smaller pool or
  a slower return lowers the rate and loses no beat.

Status packets
--------------

From release 1.3.1 a status packet with header bit [75] set returns its
message and leaves the three flags as they are (Colymbus-FDE engine
interface, section Status message). A host with more than one reader of
status, such as a monitor beside a control loop, lets only one of them clear,
and the others set the bit. Engines of release 1.3 and earlier ignore the bit
and clear on every status packet, so a lane that mixes releases must not rely
on it. An output reset clears nothing only when it comes by cycle S + 163 of
the packet's slot; a clearing packet whose message is lost to a later output
reset has still cleared the flags.

Views
-----

``make views`` writes the hand-off views into ``build/fde_engine/views``: the
GDS, the LEF abstract, the netlist, each corner's SPEF, and Liberty timing
views for the slow, typical and fast corners in function
(``fde_engine.CORNER.lib``), in shift (``fde_engine.CORNER.shift.lib``) and in
capture (``fde_engine.CORNER.capture.lib``). Each corner is written in a
session with that corner alone, from constraints without driving cells. The SDC
of each mode (``fde_engine.func.sdc``, ``fde_engine.shift.sdc`` and
``fde_engine.capture.sdc``, each with a ``.resolved.sdc`` copy) is handed off
as the timer writes it, because the sources call a procedure of the sign-off
machine. A parent reads each mode's views in its own mode of that name.

We hand off capture views because a parent that times its own capture cycle,
the lane's logic around the engines with ``scan_en`` low, needs the engine's
port arcs on ``scan_clk`` in that state. The functional views time the ports
on the functional clocks, and the shift views carry setup and hold arcs at
``scan_en`` (to the enables of the clock gates), which do not exist in capture,
where ``scan_en`` is a constant. Apart from ``scan_en``, the capture views give
the same port arcs as the shift views today, because the timer keeps the scan
flops' checks at both the data and the scan input whatever ``scan_en`` holds.

The Liberty view check (``make check-views``) times every view in a parent that
holds one engine, and compares it with the block's own timing (the views
netlist, the corner's SPEF and the same handed-off SDC) at each corner, within
6 ps. It compares the port arcs of each mode at every port with a budget in
that mode's constraints, the reset ports against each clock apart, the clock
tree tables of the functional clocks, and the ``scan_clk`` tables of the shift
and capture views. The worst differences, view minus block over the input
slews, from the view check of r39-release, in ps:

=========  =============================================  ======  ======  ======
Views      Arcs                                           SS      TT      FF
=========  =============================================  ======  ======  ======
function   121 ports: setup, hold, clock to output        -0.92   -0.84   -0.59
function   3 reset ports, against each clock              -0.89   -0.48   -0.42
function   core_clk, fe_clk and fec_clk tree tables       +0.86   +0.50   +0.38
shift      154 ports, ``scan_en`` among them              -2.41   -1.39   -0.80
shift      3 reset ports, against ``scan_clk``            -0.77   -0.40   -0.34
shift      ``scan_clk`` tree tables                       +0.73   +0.42   +0.30
capture    153 ports                                      -2.41   -1.39   -0.80
capture    3 reset ports, against ``scan_clk``            -0.77   -0.40   -0.34
capture    ``scan_clk`` tree tables                       +0.73   +0.42   +0.30
=========  =============================================  ======  ======  ======

The largest, -2.41 ps in shift and capture at SS, is the late clock to output
of ``scan_out[0]`` at an input slew of 30 ps.

The timing model leaves out every exception with a ``-to`` or ``-through``
point, so the 300 ps bound from each reset port to its synchronizers (section
Resets) is in no Liberty view. The views give the reset ports the setup and
hold arcs that the timer finds without that bound: the recovery and removal
of the synchronizers' clears and the setup and hold of the first stage of each
FIFO's core-half synchronizer. In function ``core_rst_n`` has arcs against
core_clk, ``fe_rst_n`` against core_clk and fe_clk, and ``fec_rst_n`` against
core_clk and fec_clk. The check lifts the same bound from the block's
constraints, names the lifted exceptions in its output, and compares these
arcs. The bound concerns only the engine's own wiring behind the port, and
the sign-off times it on the block in each of its modes. A parent that times
the engine from its Liberty views does not see it, and one that needs it reads
the netlist, SPEF and SDC, where it holds.

The check also fails when a port has an arc on one side only, when a reset
port has no setup or hold arc compared, and when a view carries arcs at a pin
that has no budget in its mode (``scan_en`` in capture, the scan ports in
function). A pair of port and clock with neither a path in the block nor an
arc in the view is listed by name. The self-test (``make
check-views-self-test``) damages copies of the slow views, among them a reset
port's arc against one clock, a scan input's setup and a scan output's arcs in
shift, an output's arc and a reset port's setup in capture, the shift view in
place of the capture view, and a reset port without setup arcs. Each must fail
on its own figure.

The pin table above is written from the LEF view by ``scripts/pin_table.py``,
which stops with an error when a port of the RTL top has no pin or no shape in
the LEF. The view checks (``make check-views``) write the table again from the
LEF view and fail when it differs from the one above.

Metal-only changes
------------------

The engine carries spare cells for a functional change made in metal and vias
alone, after the base layers are frozen (Colymbus-FDE engine plan, section
Spare cells). Such a change keeps every base layer and alters only wiring. In
this kit that means:

* It may change V1 to V6 and M2 to M7 signal wiring, the layers that the router
  uses.
* It must keep the wells, fins, gates and gate cuts, active, the select,
  SDT and threshold layers (LVT, SLVT), LIG, LISD, V0 and the M1 mask, all of
  which are drawn inside the cells, together with every placement. A wire
  reaches an M1 pin through V1, and the via's M1 enclosure lies inside the
  pin, so the DEF gains and loses V1 vias on M1 while the merged M1 layer
  stays as it was.
* It must keep the supply grid (the M1 and M2 rails, the M5, M6 and M7 straps
  and their vias), the M4 signal pins on the west and east edges, the M7
  supply pins, and the clearances of section Outline and abutment.

The spares are listed in ``flow/spares.csv``, which ``make spare-plan``
writes, with each spare's instance, master, lower-left corner in database units
(1,000 per um), orientation, clock domain and group. Every group holds the same
14 cells:

======================  =======================  =====================================
Instance suffix         Master                   Pins of the change
======================  =======================  =====================================
``_inv_0``, ``_inv_1``  INVx2_ASAP7_75t_L        A, Y
``_nand2``              NAND2x1_ASAP7_75t_L      A, B, Y
``_nor2``               NOR2x1_ASAP7_75t_L       A, B, Y
``_aoi22``              AOI22x1_ASAP7_75t_L      A1, A2, B1, B2, Y
``_oai22``              OAI22x1_ASAP7_75t_L      A1, A2, B1, B2, Y
``_ao22``               AO22x1_ASAP7_75t_L       A1, A2, B1, B2, Y
``_xor2``               XOR2x1_ASAP7_75t_L       A, B, Y
``_xnor2``              XNOR2x1_ASAP7_75t_L      A, B, Y
``_buf``                BUFx4_ASAP7_75t_L        A, Y
``_sdff``               SDFHx1_ASAP7_75t_L       D, SE, SI, QN (CLK on the tree)
``_dffr``               DFFASRHQNx1_ASAP7_75t_L  D, RESETN, SETN, QN (CLK on the tree)
``_tielo``              TIELOx1_ASAP7_75t_L      L, the group's low tie
``_tiehi``              TIEHIx1_ASAP7_75t_L      H, the group's high tie
======================  =======================  =====================================

Every instance is named ``spare_<group>_<suffix>``, the groups ``core_NN``,
``fe_NN`` and ``fec_NN`` by the tree that clocks their flops: 139 core_clk
groups over the whole core, 3 fe_clk groups by the input regfiles and 2 fec_clk
groups by the output buffer. Each input is on
the net ``spare_<group>_tie_low`` or, for RESETN and SETN,
``spare_<group>_tie_high``, and each output is open. A change reaches a spare
as follows:

* Take the nearest group that holds the kind. Every standard cell of the
  signed-off layout lies within the distance rule of a group (measured figure
  in the release notes), and each group holds every kind.
* Cut the spare's inputs from the tie net, keeping the tie cell on the inputs
  that the change leaves unused, and wire the new nets on M2 to M7 to the
  spare's M1 pins through V1. Leave no input of a used spare floating.
* A spare flop is already a sink of its group's tree. To use it in another
  clock domain, move its CLK wire to the nearest leaf net of that tree, which
  the flops of that domain nearby sit on. To put an SDFHx1 spare in a scan
  chain, cut one hop of a chain of the same tree, wire the hop's source to SI
  and QN to the hop's old load, and move SE from the tie to ``scan_en``.
* Time the change at SS, TT and FF in every mode, and rerun the spare-cell
  check with the used spares taken out of the inventory.

A metal-only release keeps the placement of release 1.3, so its layout is
compared with that release's database, and the spares it uses leave the
inventory with the change.

Release 1.3.1, the first change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1 adds the keep bit of status packets (section Status packets)
in metal and vias on the base layers of release 1.3. ``make base`` builds the
database of release 1.3 again from its commit, which must equal the signed-off
DEF and netlist of r39-release by digest, and ``make metal`` applies the patch
``flow/patch-1.3.1.csv`` to it: 35 pins move, 10 spares of four groups come
into use, and only the 19 nets of the patch are routed, every other wire held
as it was. Figures are from the release run r41-release.

===============  ===============================  ================================
Group            Spares used                      Function
===============  ===============================  ================================
core_84          INVx2, NAND2x1, OAI22x1, SDFHx1  token load enable, keep bit of
                                                  age 3
core_93          OAI22x1, SDFHx1                  keep bit of age 4
core_90          OAI22x1, SDFHx1                  keep bit of age 5
core_126         NAND2x1, INVx2                   status clear unless kept
===============  ===============================  ================================

* The three spare flops stay on core_clk and out of the scan chains. They hold
  the header bit that synthesis of release 1.3 dropped at token ages 3 to 5.
  Their logic is not tested by scan; the capture check deposits and compares
  them as registers outside the chains.
* Four pins of base cells move: the FIFO-error and bad-packet flags' gates take
  the new clear's complement, and the saturation flag's gate takes the new
  clear on two pins.
* The sign-off's frozen check against the DEF of release 1.3 finds no cell
  added, removed, resized or moved, 19 nets rerouted, and no change in base
  layers, placement, clock tree, ports, pins, pin order, outline or the M1 of
  any net but the 19.
* Masks to be cut (``make mask-report``, the two GDS files): V1 to V6 and M2 to
  M7. M1 gains 80 via enclosures and loses 72 inside the pins, with its mask
  unchanged, and the other 24 layers of the GDS are unchanged.
* Spares left: 2,006 cells in 144 groups. Kinds that the patch did not use keep
  every standard cell within 15.98 um. The used kinds are depleted near the
  configuration unit: 213 cells now lie beyond 17 um of an unused SDFHx1 or
  OAI22x1 spare (up to 23.73 um) and 18 beyond 17 um of an unused NAND2x1
  spare (up to 18.01 um). ``make spares`` reports the rule by kind.
