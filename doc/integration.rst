Integration notes
=================

The engine is one flat hard block, built in four configurations. Release 1.7
(``fde_engine``) is the 1.0 GHz engine, laid out by the flow of release 1.6 on
the outline, signal pins and pin order of release 1.3.1, with a power grid that
keeps release 1.3.1's M7 straps, adds a companion strap beside each and runs
both to the die edges (Colymbus-FDE engine plan, sections Base layers 1.6 and
Release 1.7). Its placement, trees, scan chains and spares are its own. The
compact derivative of release 1.7 runs the same RTL at a core period of
0.909 ns. ``make derivative`` builds it with the flow of release 1.5 (commit 01dcf12)
on the RTL of this tree, at 65% starting utilization (64.73% in r52-release) on
a smaller outline, with its own pin positions, power grid, trees, scan chains,
spares and views, and its cell is named ``fde_engine_1100_c65`` (Colymbus-FDE
engine plan, sections Speed grade 1.1 GHz and Compact derivative). Releases
1.3.1 and 1.4 stay buildable from their commits for the parents that hold them:

==================  =========================  ========  ================  ================================
Grade               Configuration              core_clk  Engines per lane  Layout
==================  =========================  ========  ================  ================================
1.0 GHz             ``fde_engine``             1.0 ns    36                release 1.7 (run r52-release),
                                                                           current
1.0 GHz             ``fde_engine_1_3_1``       1.0 ns    36                release 1.3.1 (commit 9b0f7b4)
1.1 GHz, compact    ``fde_engine_1100_c65``    0.909 ns  33                release 1.7 (run r52-release),
                                                                           current
1.1 GHz             ``fde_engine_1100``        0.909 ns  33                release 1.4 (commit c906693),
                                                                           superseded for new parents
==================  =========================  ========  ================  ================================

Release 1.7 mends two faults of the RTL that every earlier release has. A
block cancelled by an input reset (``fe_rst_n``) no longer updates the taps,
and the engine holds at most 991 credits and ignores the rest, so any receiver
pool of at least 16 credits is allowed (section Credit link). Releases 1.3.1
and 1.4 keep both faults, and their parents must work around them (section
Open items). Releases 1.5 (commit 01dcf12) and 1.6 have the same faults and
are superseded by release 1.7, which keeps their layouts' flows, outlines,
pins and grids.

A die of four lanes holds 144 engines of the 1.0 GHz grade or 132 of either
1.1 GHz configuration. The engines then take 4.540 mm2 (releases 1.3.1 and
1.7), 4.161 mm2 (release 1.4) or 3.625 mm2 (the derivative, 27,462.3 um2 each).
A new parent at 1.1 GHz takes the derivative, which has release 1.4's timing,
ports and pin order and the mended RTL. Release 1.4 keeps an open item on its
feed offsets (section Feeds in a column).

These notes give what the lane's integration needs beyond the interface
specification. Releases 1.3.1, 1.4 and 1.7 share the outline and the pins.
Releases 1.3.1 and 1.4 also share one power grid, shape for shape. Where these
notes say "both grades" they mean those two layouts, and so do the columns and
figures marked 1.0 GHz and 1.1 GHz. "Release 1.7" alone means ``fde_engine``,
and the compact derivative is called the derivative. Each has a subsection of
its own wherever its layout differs, and a statement that holds for them as
well names them.

The figures of release 1.7 and of the derivative are from the release run
r52-release, ``make signoff`` on a clean clone of commit e61e197, in which
both passed the sign-off (SIGNOFF PASS, 29 checks): the sign-off reports, the
own checks, the view checks, the abutment check and the feed sweep. Figures
that do not depend on placement, such as the outline, the pins, the supply
straps and the grid, keep the run that measured them, and the sections name
it. The straps of release 1.7 are read from its LEF view (section Pins).

The figures of release 1.3.1 are from the release run r39-release of release
1.3, read from its views, its routed layout, the sign-off reports and the own
checks, unless a section names another run. Releases 1.1 to 1.3 kept the
pins, the outline and the power grid of release 1.0.1 (runs r22-release and
r29-release) and changed the rest of the layout. Release 1.3 added the spare
cells (section Metal-only changes). Release 1.3.1 (run r41-release) changed 19
nets of that layout in metal and vias alone. Its view checks passed on the new
views, and its trees, slacks and power equal those of r39-release within 0.25
ps and 0.01 mW (release notes, section Release 1.3.1), so the figures of the
other sections are still those of r39-release. Sections Status packets and
Metal-only changes give the change. The release runs r44-release and
r47-release built release 1.3.1 again from commit 9b0f7b4, with the DEF and
netlist of r41-release by digest, and its sign-off and own scripts passed
again. The release runs r50-release and r52-release built it again and checked
it by digest only (OK and OK for each).

The figures of release 1.4 are from r44-release, ``make signoff`` on a clean
clone of commit c906693, in which the grade passed the sign-off (SIGNOFF PASS,
29 checks) and its own scripts. They are read from the sign-off reports, the
own checks and the view checks of the grade. The release run does not make
four sets of them: the die margins, the abutment check, the feed offsets and
the setup endpoints of the control units. These were taken on a development
build of the same commit, whose routed DEF and netlist equal those of
r44-release by digest (its GDS differs only in the dates of the library and
cell records), and the sections name it as the development build. The credit
margins of both grades are from the credit-margin test (section Credit link).
The release runs r50-release and r52-release built release 1.4 again from its
commit and checked it by digest only (OK and OK).

The derivative of release 1.7 keeps the outline, pins and grid of release 1.5's
layout, which were measured on the routed DEF and the GDS of that layout
(r46-layout, built with the flow of commit 01dcf12). Its LEF view gave the
derivative's pin table, which the view checks of r52-release find unchanged.
The die margins of section Outline of the compact derivative were measured
shape by shape on that layout, and on release 1.7's by wire centre lines only.
The whole feed sweep of the derivative is that of release 1.5 in r47-release
(section Power of the compact derivative). ``make release-1.5`` still rebuilds
release 1.5 from its commit and checks it by digest, and ``make signoff`` no
longer does.

Outline and abutment
--------------------

The engines stand in a column and abut on their north and south edges. The
input port and the test ports leave the west edge and the output port the east
edge, so the lane's distribution runs beside the column on the west and its
collection on the east. The outline holds for releases 1.3.1, 1.4 and 1.7.
The sign-offs of releases 1.4 and 1.7 compare their ports, pins, pin order and
outline with the signed-off layout of release 1.3.1 and find all four equal
(frozen check of r44-release; r52-release: frozen check PASS, 4 of 4 items).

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
each die keep the cells apart. The margins are not empty, though, and the
router used them differently in the layouts of releases 1.3.1 and 1.4:

======================================  =========================  =========================
Margin                                  release 1.3.1              release 1.4
======================================  =========================  =========================
north, signal nets in the margin        1, on M3 to M5             none
north, nearest shape to the edge        1.963 um (M5, that net)    2.137 um (ends of the
                                                                   core M5 straps)
south, signal nets in the margin        32, on M2 to M7            6, on M2 to M6
south, nearest wire centreline          0.848 um (M5 and M6)       1.836 um (M3 to M5)
south, nearest drawn shape              0.820 um (M5 patch below   1.813 um (M5 enclosure of
                                        a V5 via)                  a V4 via)
free between two north edges            3.926 um                   4.274 um
free between two south edges            1.640 um (M5, with M6 and  3.626 um (M5, with M3 at
                                        V5 at 1.664 um)            3.638 um and M4, V3 and V4
                                                                   at 3.648 um)
======================================  =========================  =========================

* North: in release 1.3.1 the router took one signal net into the margin
  on M3 to M5. Everything else ends by about 123.41 um in both layouts (the
  ends of the core M5 straps and the vias below them at 123.413 um, with the
  M7 straps and the top M1/M2 rail ending at 123.399 um). In release 1.4
  no signal shape reaches the margin, so the grid sets the free space.
* South: 32 signal nets of release 1.3.1 reach into the margin, and 6 of
  release 1.4, whose shapes stop 1.813 um above the edge and include
  none on M7. The M7 straps start at 2.151 um in both.
* West and east: in both layouts only the nets of the signal pins reach into
  these margins (125 nets on the west, 37 on the east). Their pin wires run
  out to the die edge on M4, and other wires of the same nets reach into the
  margins on M2 to M7.

The column alternates the engines in R0 and MX, so two engines meet either
north edge to north edge or south edge to south edge, and the free space at a
seam is the sum of the two engines' margins (table above). A block other than
an engine that abuts the south edge must keep its own shapes the layer's
spacing away from the engine's shapes 0.820 um (release 1.3.1) or 1.813 um
(release 1.4) inside that edge. The sign-off covers the block in R0 only. The
margins of release 1.7 were not measured shape by shape. On its routed DEF
(r52-release) no signal wire has its centre line in the north or south margin,
the nearest lying 2.205 um inside either edge, and its M7 straps reach both
die edges (section Supply straps of release 1.7).

The margin figures of release 1.3.1 were measured on the routed DEF and the
GDS of r39-release, which agree. They replace figures of the release 1.1 layout
(r32-release) that these notes still gave for release 1.2. On the layout of
release 1.2 the same measurement finds 4 nets in the north margin and 25 in the
south one, and at least 1.867 um and 0.901 um between their shapes and the
edge. For the 1.1 GHz grade we measured the routed DEF and the GDS of the
development build with a small script of our own, kept outside the repository.
It turns every signal net's wires, vias and patches in the DEF into rectangles,
and clips the flattened GDS at each margin layer by layer. DEF and GDS agree.
The same script gives the figures of r39-release above on the layout of release
1.3.1 as ``make release-1.3.1`` rebuilds it (equal to r41-release by digest),
whose 19 changed nets lie in no margin.

The abutment is checked with the kit's DRC deck (the flow's ASAP7 KLayout deck,
on one thread) by ``make abutment``, set up in run r26-abutment. Three copies
of the GDS are stacked as the column places them, R0 from 0 to 125.55 um, MX
from 125.55 to 251.10 um and R0 from 251.10 to 376.65 um. The deck runs on
every shape within 5 um of the two seams, each kept whole, and on the same
strips with the copies 50 um apart, which give the engine's own markers. The
strips are used because on the whole engine the deck had run 43 of its 266
outputs after 41 minutes (r26-abutment). No rule of the deck reaches more than
1 um across a seam, except the latch-up rule, which can only lose markers when
a neighbour's taps come near. The check fails on any marker that the copies
apart do not show. Its self-test moves the middle copy north, so that the
wire margins of the middle and the top copy overlap, and must see new markers:
2.5 um up to release 1.3.1, 4.0 um from commit c518341.

======================================  ======================  ======================
``make abutment``                       release 1.3.1           release 1.4 (development
                                        (r39-release)           build)
======================================  ======================  ======================
markers, stacked and apart              24,706 in 13 rules      24,208 in 15 rules
new markers at the seams                0                       0
self-test, middle copy moved north      4 new (2.5 um)          8 new (4.0 um)
verdict                                 pass                    pass
======================================  ======================  ======================

On the GDS of release 1.3 (r39-release) the self-test saw 4 new M6.AUX.3
markers, at the M6 wires 0.832 and 0.836 um inside the south edges of the two
copies that overlap (4 new M4.S.1 markers on the GDS of release 1.2, with
24,064 markers in 15 rules). The move of 0.63 um used up to release 1.1, which
saw 16 new markers on the GDS of release 1.1, saw none on that of release 1.2,
whose wires near the seams lie further apart. In r26-abutment, on the layout of
release 1.0, a run with the middle copy moved half a placement site across and
half a site up showed no new marker. That run was not repeated on later
layouts. On the layout of release 1.1 such a move leaves the nearest shapes of
two engines 0.227 um apart.

On the GDS of the 1.1 GHz grade the stack shows no marker that the copies apart
do not show. The shapes of this layout lie at least 1.813 um inside each south
edge, so the 2.5 um move of release 1.3.1 left the moved copy's shapes 1.126 um
short of the top copy's and its self-test saw no new marker (``make abutment``
of commit c906693 fails on this grade). The margins of two engines meet only
when the move exceeds 3.626 um, and from commit c518341 the self-test moves the
middle copy 4.0 um. It sees 8 new markers in 4 rules (M4.AUX.3, M4.S.1, V3.S.1
and V4.S.1-2-3) at the M4 wires and vias 1.85 to 2.0 um inside the south edges,
so the deck sees two engines of this grade that come too close, and ``make
abutment`` passes on the development build of c518341.

No supply strap of release 1.3.1 or 1.4 crosses the north or south edge. The
vertical straps of the block stop inside the core: M7 from 2.151 to 123.399 um
and the core M5 straps from 2.137 to 123.413 um (routed DEF). Both keep the
same x in R0 and MX, so they line up from one engine to the next without
touching, and nothing joins them, because every engine is fed from the parent's
M8. The supply wiring in the routed DEF of the 1.1 GHz grade (rails, straps and
their vias) equals that of release 1.3.1 shape for shape, so the table holds
for both grades.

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

Supply straps of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 has the grid of release 1.6. It keeps the M7 straps of the table
above at their centres and width, gives each a companion strap of its own net
0.184 um to its east and runs both from die edge to die edge, so that a parent
M8 strap over a margin still feeds them. The last VDD strap (246.620 um) has no
companion, since it would leave the core. The LEF view therefore shows 89 VDD
and 90 VSS M7 pins (section Pins). The M5 straps over the macros are 0.312 um
wide in place of 0.12 um, at the same 0.96 um pitch, and the core M5 and M6
straps and the rails keep the widths and pitches of the table above. The design
check of the floorplan stage fails an M7 strap or companion off these centres
and widths, or short of either die edge.

==========  =====  ===========  ==========  =============  ====================  =============
Shapes      Layer  Direction    Width (um)  Pitch per net  First (um)            Extent (um)
==========  =====  ===========  ==========  =============  ====================  =============
strap       M7     north-south  0.544       5.4 um         VSS 6.320, VDD 9.020  0 to 125.550
companion   M7     north-south  0.288       5.4 um         VSS 6.920, VDD 9.620  0 to 125.550
==========  =====  ===========  ==========  =============  ====================  =============

Both orientations of a column keep every strap's x, so in R0 and MX each strap
and each companion meets the shape of the same net and width in the next
engine, and a column of release 1.7 engines forms 89 VDD and 90 VSS lines from
one end to the other. For the parent this means:

* The supply pins of all the engines of such a column are joined on M7, net
  for net, through the seams. The parent's LVS sees them as one VDD and one
  VSS net, as intended.
* The west edges of the engines must line up exactly. The nearest shapes of
  the two nets, a companion and the next strap of the other net, lie 1.684 um
  apart, edge to edge.
* The column uses R0 and MX only. MY and R180 mirror the straps in x, so the
  companions come to the west of their straps and no longer line up with
  those of the engines in R0 and MX.
* A parent M8 strap over a seam meets the M7 straps in the margins and feeds
  both engines. Over releases 1.3.1 and 1.4 such a strap feeds nothing.

At the two ends of a column the straps end at the free die edge. A block that
abuts there, and an engine of release 1.3.1 or 1.4 in the same column, must
keep its own M7 the layer's spacing from the strap ends, or meet them with
straps of the same nets at the same x (Colymbus-FDE engine plan, section Column
ends). Releases 1.3.1 and 1.4 keep this rule: their straps stop 2.151 um inside
each edge, and the nearest M7 shape of release 1.3.1 to an edge is a signal
wire 1.552 um inside its south edge, well beyond the M7 spacing and the 1 um
that the deck's rules reach across a seam. At such a seam the straps of the two
engines do not join, and each engine is fed only at its own crossings. No
stack of release 1.3.1 with release 1.6 or 1.7 has been run through the
abutment check.

``make abutment`` stacks the GDS of release 1.7 as for the grades. The straps
of the three copies join at both seams, and the deck checks each joined strap
as one shape, so it cannot see a strap that meets one of the other net. A
second check, ``make abutment-straps``, part of ``make abutment``, reads the
nets from the DEF's special nets. It requires every M7 shape of the GDS at the
north and south die edges to be a strap of the DEF, and every strap that
reaches a seam to meet a strap of its own net over the full width of the
narrower of the two and to touch none of the other net. Its self-test damages
the middle copy three ways (a VDD strap given to VSS, a VDD strap moved 2.7 um
east onto a VSS strap, a stray M7 shape at the north edge in the GDS alone),
each of which must fail. On release 1.7 in r52-release, beside release 1.6 in
r50-release:

==========================================  ========================  ===============================
Check                                       r50-release, release 1.6  r52-release, release 1.7
==========================================  ========================  ===============================
markers, copies 50 um apart (reference)     31,778                    31,130
markers, stacked R0, MX, R0 at the seams    31,778, 0 new             31,130, 0 new
self-test, middle copy moved north          177 new markers in 8      119,373 new markers in 67
                                            rules (4.0 um)            rules (6.0 um)
straps at the seams, net for net            178 VDD and 180 VSS       178 VDD and 180 VSS straps
                                            straps meet their net at  meet their net at each of 2
                                            each of 2 seams, none     seams, none another
                                            another
strap check's self-test                     3 of 3 damaged middle     3 of 3 damaged middle copies
                                            copies fail               fail
==========================================  ========================  ===============================

On release 1.7 the stack shows no new marker and the straps meet net for net.
No signal wire of release 1.7 has its centre line in the north or south margin
(routed DEF of r52-release, the nearest 2.205 um inside either edge, on M1 to
M3), so the self-test moves the middle copy 6.0 um, far enough for the rows of
two copies to overlap by 1.68 um. A move of 4.0 um, as for release 1.6,
overlaps the margins alone and gives no new marker on this layout.

Outline of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative stands in a column in the same way, with the input and test
ports on the west edge and the output port on the east edge, in the order of
release 1.3.1. Its sign-off's frozen check compares its ports and their order
on each edge with release 1.3.1, and its pin shapes and outline are its own.
The margins between die and core are those of the grades.

===================  ==========================================================
Item                 Value
===================  ==========================================================
die                  234.36 x 117.18 um (27,462.3 um2), LEF ``SIZE``
core                 225.72 x 112.86 um from (4.32, 2.16) um, 418 rows of
                     0.27 um
east and west        4.32 um between die and core
north and south      2.16 um between die and core
signal pins          125 on the west edge and 37 on the east edge, M4
                     (Integration notes of release 1.5, section Pins)
supply pins          M7 straps, north to south from die edge to die edge
                     (table below)
obstruction          M1 to M7 over the whole die, open only at the M4 pin
                     slots (0.132 um deep) and along the M7 straps
routing over block   M8 and M9, beside the parent's M8 supply straps
===================  ==========================================================

On release 1.5's layout the router used the derivative's north and south
margins more than those of the 1.1 GHz grade. We measured the routed DEF and
the GDS of that layout (r46-layout) with the same script as the grades'
margins, and the two agree:

======================================  ===========================================
Margin                                  Release 1.5 (r46-layout)
======================================  ===========================================
north, signal nets in the margin        2, on M3 to M7
north, nearest wire centreline          2.028 um (M5 to M7)
north, nearest drawn shape              2.000 um (M5 patch at a V5 via)
south, signal nets in the margin        10, on M2 to M7
south, nearest wire centreline          1.788 um (M3 and M4)
south, nearest drawn shape              1.771 um (M3 at a V3 via)
free between two north edges            4.000 um (M5, with M7 at 4.002 um)
free between two south edges            3.542 um (M3, with M4 at 3.552 um, M5 at
                                        3.560 um and M7 at 3.562 um)
======================================  ===========================================

* North: the two nets come down to 2.000 um from the edge, and one of them
  reaches 2.001 um on M7, between two supply straps. Of the supply shapes
  other than the M7 straps, the M5 and M6 straps over the macros end nearest
  the edge, at 2.128 um, and the core M5 straps at 2.137 um.
* South: the ten nets come down to 1.771 um from the edge, one of them to
  1.781 um on M7. The core M5 straps start at 2.137 um and the lowest rail at
  2.151 um.
* West and east: only the nets of the signal pins reach into these margins
  (125 nets on the west, 37 on the east), as in the grades. Their pin wires run
  out to the die edge on M4, and other wires of the same nets reach into the
  margins on M2 to M7 (west) and M2 to M6 (east).

The derivative of release 1.7 is placed and routed again on the same
floorplan, and its router reaches further into the south margin. Its margins
were not measured shape by shape, but the wire centre lines of its routed DEF
(r52-release) give:

======================================  ===========================================
Margin, wire centre lines only          Derivative of release 1.7 (r52-release)
======================================  ===========================================
north, signal nets in the margin        3, on M2 to M4
north, nearest wire centreline          2.079 um (M2 and M3)
south, signal nets in the margin        19, on M2 to M7
south, nearest wire centreline          1.040 um (M5 and M6, a read-data net
                                        of the update's first tap regfile)
======================================  ===========================================

The figures of release 1.5's layout therefore do not hold for release 1.7, and
two south edges of the derivative now leave about 2 um free. A block other
than an engine that abuts the derivative's north or south edge must take its
clearances from the derivative's GDS, and must meet the M7 straps as given
below.

The derivative's M7 straps run from die edge to die edge, so that a parent
strap over the margins still feeds them. No other supply shape reaches the die
edge, and none ends more than 0.032 um outside the core. The floorplan's
design check fails an M7 strap that stops short of either edge. The supply
wiring was first measured on release 1.5's layout (r46-layout), and the
special nets of the routed DEF of r52-release give the same figures:

============  =====  ===========  ==========  =============  ====================  ========================
Shapes        Layer  Direction    Width (um)  Pitch per net  First (um)            Extent (um)
============  =====  ===========  ==========  =============  ====================  ========================
supply pin    M7     north-south  0.544       4.05 um        VSS 6.320, VDD 8.345  0 to 117.180
core strap    M5     north-south  0.120       2.7 um         VSS 4.620, VDD 4.812  VSS 2.137 to 115.043,
                                                                                   VDD 2.407 to 114.773
macro strap   M5     north-south  0.312       0.96 um        over the macros       up to 115.052
core strap    M6     east-west    0.288       5.4 um         VSS 2.673, VDD 3.057  --
macro strap   M6     east-west    0.288       2.16 um        over the macros       up to 115.052
rail          M1/M2  east-west    0.018       0.54 um        VSS 2.160, VDD 2.430  up to VSS 115.020
============  =====  ===========  ==========  =============  ====================  ========================

There are 56 VSS and 55 VDD straps on M7. Both orientations of a column keep
every strap's x, so in R0 and MX each strap meets the strap of the same net of
the next engine, and the straps of a column form 56 VSS and 55 VDD lines from
one end of the column to the other. For the parent this means:

* The supply pins of all the engines of a column are joined on M7, net for
  net, through the seams. The parent's LVS sees them as one VDD and one VSS
  net, as intended.
* The west edges of the engines must line up exactly. A VDD strap lies 2.025
  um beside a VSS strap, centre to centre, and an offset in x moves every strap
  end toward a strap end of the other net.
* The column uses R0 and MX only. MY and R180 move the straps in x (VDD to
  0.995 um beside a VSS strap of an engine in R0, centre to centre), and no
  strap would meet its own net.
* A parent M8 strap over a seam now meets the M7 straps in the margins and
  feeds both engines. Over the grades such a strap feeds nothing.
* At the two ends of a column the straps end at the free die edge. A block
  that abuts there must keep its M7 the layer's spacing from the strap ends,
  or meet them with straps of the same nets at the same x.

The abutment check (``make abutment``) stacks the derivative's GDS as for the
grades, R0 from 0 to 117.18 um, MX from 117.18 to 234.36 um and R0 from 234.36
to 351.54 um. In the stack the straps of the three copies join at both seams,
and the deck checks each joined strap as one shape. The copies apart show
every strap ending at the die edge, and a marker there that the stack does
not repeat is no failure, since the check counts only new markers. The deck
checks shapes and not nets, so it would pass a VDD strap that met a VSS strap.
That the straps meet net for net rests on their x, which R0 and MX keep (table
above), and is for the parent's LVS of the column to confirm. The self-test
moves the middle copy 4.0 um north. Its straps slide along those of the top
copy, which makes no marker, so its new markers come from signal shapes, which
overlap once the move exceeds the free space between two south edges (3.542 um
on release 1.5's layout). On the derivative of release 1.7 in r52-release,
beside release 1.5 in r47-release:

==========================================  ==========================  ==========================
Check                                       r47-release, release 1.5    r52-release, release 1.7
==========================================  ==========================  ==========================
markers, copies 50 um apart (reference)     29,572                      29,492
markers, stacked R0, MX, R0 at the seams    29,572, 0 new               29,492, 0 new
self-test, middle copy moved 4.0 um north   43 new markers in 4 rules   64 new markers in 7 rules
                                            (M4.AUX.3 36, M4.S.1 4,     (M4.AUX.3 36, M6.AUX.3 12,
                                            M5.S.2 2, V4.S.1-2-3 1)     M4.S.1 10, V5.S.1-2-3 2,
                                                                        V6.S.1-2-3 2, V3.S.1 1,
                                                                        V4.S.1-2-3 1)
verdict                                     pass                        pass
==========================================  ==========================  ==========================

In r52-release the copies apart hold 5,284 more markers than the 1.1 GHz
grade's (24,208), in the rules that stock blocks break too; none is new at the
seams.

Pins
----

The signal pins are the same in releases 1.3.1, 1.4 and 1.7. Every signal pin
sits on M4 at the west or east edge, at a pitch of two M4 tracks (0.096 um),
in groups 1.056 um apart. The clock pins come first, nearest the height of the
core's centre where the trees start. ``scan_in`` and ``scan_out`` alternate
bit by bit, so each of the two buses has a pitch of 0.192 um. The parent
reaches the pins on M4 from outside the die edge. The grades' table was
written from the LEF view of r22-release. The pins did not move in releases
1.1 to 1.3, the pin table written again from the LEF view of r39-release is
the same, and so is the one written from the LEF view of the 1.1 GHz grade
(r44-release, view checks). That table is the one of release 1.4 (Integration
notes of release 1.4, section Pins).

The table below was written by ``scripts/pin_table.py`` from the LEF view of
release 1.6 (run check-views on a development build), and the view checks of
r52-release write the same table from the LEF view of release 1.7. Its signal
pins equal those of release 1.3.1, which the sign-off's frozen check compares
with release 1.3.1's signed-off DEF. Its supply table reads each net's straps
and companions as two widths and two pitches (0.600 um from a strap to its
companion, 4.800 um from a companion to the next strap), and its last table
compares them with the straps of release 1.3.1's LEF view: the centre line of
every strap of release 1.3.1, from end to end, must lie on a strap of its own
net and on none of the other net. The view checks of release 1.7 write the
table again from its LEF view and fail when it differs from the one below, or
when a strap of release 1.3.1 is missed. In r52-release all 45 straps of each
net lie on a strap of their own net and none on the other, with at least
0.272 um from a centre line to the edge of the strap under it.

The compact derivative keeps the pins' order on each edge, their layer and
shape, the two-track pitch and the groups 1.056 um apart, on its smaller die.
Its pins therefore lie elsewhere along the edges: the west pins start 1 um
below the halo of the lower input regfile (Colymbus-FDE engine plan, section
Compact derivative). Its table, written from the LEF view of release 1.5's
layout (r46-layout), is in the Integration notes of release 1.5, section Pins.
The view checks of the derivative, those of commit 01dcf12, write it again and
fail when it differs, and in r52-release they find it unchanged.

.. include:: pins.rst

Power
-----

In every configuration the block's supply pins are its M7 straps. In both
grades they are VDD and VSS each at a 5.4 um pitch. The parent joins them from
M8 straps that run east to west at a 10 um pitch per net (VDD at 2.5 um above
the lower die edge and every 10 um, VSS at 7.5 um and every 10 um). The
block's IR drop is signed off with sources at exactly those crossings, the
same points in both grades (``signoff/fde_engine_1_3_1.sources.toml`` and
``signoff/fde_engine_1100.sources.toml``, written by
``scripts/power_sources.py`` from the routed layout). With another M8 pitch
the drop changes and must be analysed again. The drops of the block and the
parent add, so the parent's own budget is what remains of 2% (14 mV at
0.70 V) after the block's figure.

The release runs give that share (r39-release for release 1.3.1 and
r44-release for release 1.4):

===============================================  ===================  ===================
Figure                                           release 1.3.1        release 1.4
===============================================  ===================  ===================
power at TT, workload run, macros included       153.6 mW             169.0 mW
current in VDD and out of VSS at 0.70 V          0.22 A               0.24 A
feed points, VDD / VSS                           585 / 540            585 / 540
mean current per VDD feed                        0.38 mA              0.41 mA
largest current in one segment of the grid       4.4 mA               4.8 mA
block's drop with ideal feeds, VDD               8.20 mV (1.17%)      8.98 mV (1.28%)
block's drop with ideal feeds, VSS               8.42 mV (1.20%)      9.23 mV (1.32%)
parent's share of the 14 mV, VDD                 5.80 mV              5.02 mV
parent's share of the 14 mV, VSS                 5.58 mV              4.77 mV
===============================================  ===================  ===================

* The largest segment current flows in both grades in the M7 strap over a
  tap regfile of the update, next to a VDD feed 12.5 um above the south edge.
* The block's worst drop lies on both rails and in both grades at the other
  tap regfile of the update, near the south edge. The spare cells changed none
  of the 1.0 GHz figures from release 1.2 at the precision given.
* The parent's grid may drop its share between its bumps and the feed points
  over an engine, all engines of a lane drawing at once. A coarser M8 pitch
  lengthens the M7 path to the farthest cell and raises the block's share: at
  20 um per net, the first layout read 6.2% (Colymbus-FDE engine plan, section
  Floorplan and power).

The 1.1 GHz grade needs a stiffer parent grid (design review, SG-07). Each of
its engines draws 1.100 times the current of a 1.0 GHz engine, and the block
leaves the parent less of the 14 mV, at most 4.77 mV on VSS and 5.02 mV on
VDD. A parent grid that just meets the 1.0 GHz share on VSS (5.58 mV) would
drop about 6.14 mV over a 1.1 GHz engine, 15.4 mV or 2.20% in all with the
block's own 9.23 mV, and VDD ends at the same 2.20%. Such a grid does not meet
this grade. The parent's grid must have about 22% less resistance per engine
for it (VSS sets this, VDD needs 21%). The design review gives 23% from the
power of the trial layout (170.3 mW in r43-trial), and the figures here are
those of r44-release. The sign-off's drop check feeds the block at ideal
points and cannot see the parent's share, so the parent must analyse its own
grid against these figures.

Feeds in a column
~~~~~~~~~~~~~~~~~

This subsection concerns releases 1.3.1 and 1.4. Release 1.7 and the
derivative are made for a uniform M8 grid, and their feeds are given in the
next three subsections.

Every engine must be fed at the signed-off crossings in its own coordinates,
whatever its orientation and grade: VDD at 2.5 + 10m um above the block's south
die edge (m = 0 to 12) and VSS at 7.5 + 10m um (m = 0 to 11). Measured from the
placed lower edge of the engine in the parent, the feeds lie at:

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
engine, provided they have no via to its M7 straps. The shares above hold only
with these feeds, and the parent's own drop must be analysed with the
arrangement that it chooses.

A uniform 10 um grid over a column of these releases is not allowed. The
engine pitch of 125.55 um is not a multiple of 10 um, so such a grid meets each engine at another
offset. With 36 engines, alternately flipped, the offsets that the engines in
R0 see leave no gap wider than 1.1 um within the pitch, and neither do those of
the engines in MX, wherever the grid starts (run r27-feeds). The same holds for
33 engines, since two engine pitches (251.1 um) exceed a multiple of 10 um by
1.1 um and each orientation has at least 16 engines. We ran the sign-off's IR
check (``make feeds`` of the releases' commits) on the layout of each grade
with feeds at VDD offsets of 0, 2, 3.4, 4, 5 and 7.15 um, VSS always 5 um above
VDD. An engine in MX sees the same kind of grid in its own coordinates at
another offset, so the sweep covers both orientations.

At 1.0 GHz (layout of r39-release, which release 1.3.1 keeps):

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

At 1.1 GHz (development build of commit c906693, at the grade's power), VDD
exceeds the 2% limit at 3.4 um, where it reads 2.14%. Every other offset
measured passes, and 4 um passes by 0.01%:

=======  ================  ================  ==========================================
Offset   VDD               VSS               Worst point
=======  ================  ================  ==========================================
0 um     1.32% (9.23 mV)   1.43% (10.0 mV)   VSS, a tap regfile of the per-bin stage
2 um     1.63% (11.4 mV)   1.28% (8.96 mV)   VDD, a tap regfile of the update
3.4 um   2.14% (15.0 mV)   1.45% (10.1 mV)   VDD, a phase memory of the per-bin stage,
                                             over the limit
4 um     1.99% (13.9 mV)   1.45% (10.1 mV)   VDD, the same phase memory
5 um     1.72% (12.0 mV)   1.73% (12.1 mV)   VSS, a tap regfile of the update
7.15 um  1.24% (8.69 mV)   1.91% (13.4 mV)   VSS, the same tap regfile
=======  ================  ================  ==========================================

The phase memory of the per-bin stage sits next to the north edge, where the
last VDD feed of a strap is 10 um below the strap's end at 3.4 um, as at
1.0 GHz. Every offset measured takes more than the block's share on at least
one rail. The offsets between 2 and 4 um were not run. VDD reads 1.99% or more
at 3.4 and 4 um, and we take the offsets around 3.4 um to exceed 2% at this
grade. A parent that feeds a 1.1 GHz engine off the signed-off crossings can
therefore break the limit inside the engine alone, before any drop of its own.

Only the six offsets were run again for releases 1.1 to 1.3 and for the 1.1 GHz
grade. Every 1.0 GHz figure of the sweep given above is the same on the layout
of release 1.3 as on that of release 1.2. The sweep of r27-feeds, on the layout
of release 1.0, also covered 1, 2.15, 3, 6, 7, 8, 8.4 and 9 um and found VDD
over the 2% limit at 2, 2.15, 3.4, 4 and 5 um (at worst 2.67% at 3.4 um).
Whatever is known of the offsets not run again rests on r27-feeds alone.

Power of release 1.7
~~~~~~~~~~~~~~~~~~~~

Release 1.7 is fed at the crossings of the parent's M8 straps with its M7
straps and companions (section Supply straps of release 1.7). Its sign-off
feeds every strap and companion at the rows of release 1.3.1, VDD at 2.5 +
10m um above the south die edge (m = 0 to 12) and VSS at 7.5 + 10m um (m = 0
to 11), which makes 1,157 VDD and 1,080 VSS feed points
(``signoff/fde_engine.sources.toml``, written by ``scripts/power_sources.py``
from the routed layout). The sign-off of r52-release gives:

=======================================  ==============================
Figure                                   r52-release
=======================================  ==============================
power at TT, workload                    154.66 mW (0.22 A a
                                         rail at 0.70 V)
IR drop at the nominal feeds, VDD        0.65% (4.55 mV), at the update's
                                         first tap regfile
IR drop at the nominal feeds, VSS        0.61% (4.27 mV), at the same
                                         tap regfile
=======================================  ==============================

Release 1.7 is made for a uniform M8 grid over the column, 10 um per net with
VSS 5 um above VDD, started anywhere, in R0 and MX. At a pitch of 125.55 um
such a grid meets the engines of each orientation at offsets no more than
1.1 um apart (section Feeds in a column), so some engine of a column sits at
or near the worst offset. The block's share is set so that a parent built for
release 1.3.1 keeps what that release left it (Colymbus-FDE engine plan,
section Base layers 1.6):

============================================================  ==============  ==============
Share of the drop                                             VDD             VSS
============================================================  ==============  ==============
block, at every offset of a uniform 10 um grid, in R0 and MX  at most 8.2 mV  at most 8.4 mV
parent, from its bumps to the M8 straps over an engine        5.80 mV         5.58 mV
============================================================  ==============  ==============

The parent's figures are those of release 1.3.1 (section Power), and each
adds to the block's limit to at most 14 mV, 2% of 0.70 V. For release 1.7
this replaces the rule against a uniform grid of section Feeds in a column,
and the parent may use one. The signed-off crossings are one offset of such a
grid (R0 at 2.5 um). The parent's grid may drop its share with all engines of
the lane drawing at once, and the sign-off cannot see it, so the parent must
analyse its own grid against these figures with the engine's current above.

``make feed-sweep`` checks the block's share. The offset is measured from the
engine's placed lower edge to the first VDD M8 strap above it. In the block's
own frame an engine in MX at offset o is fed as one in R0 at (5.55 - o)
modulo 10 um, so MX runs at the R0 offsets would repeat them within 0.05 um,
and the whole sweep runs MX a quarter step off. Each run is the sign-off's IR
check alone on a copy of the layout fed at the offset's points, and each rail
is judged against its limit in mV from the run's report. A missing or unread
figure fails the sweep. The whole sweep makes 49 runs:

===========================  ===============================================
Runs                         Offsets
===========================  ===============================================
R0, 20 runs                  0 to 9.5 um in 0.5 um steps
MX, 20 runs                  0.25 to 9.75 um in 0.5 um steps
strap ends, 8 runs           0.56, 4.99, 5.56 and 9.99 um, in R0 and in MX
OLD-2.5, 1 run               release 1.3.1's crossings alone (585 VDD and
                             540 VSS points on the 0.544 um straps, from
                             ``signoff/fde_engine_1_3_1.sources.toml``)
===========================  ===============================================

The strap-end runs matter because on the 125.55 um outline the parent's last
VDD strap leaves the die at an R0 offset of 5.55 um and its last VSS strap at
0.55 um. Just past such an offset the north end of a strap hangs 10 um beyond
its last feed, with the north memories near it, and the south ends step the
same way. ``scripts/strap_end_offsets.py`` reads the strap ends from the
layout and gives each such offset 0.01 um on the bare side of the step. The
0.5 um steps pass these points by up to 0.45 um. The run OLD-2.5 stands for a
parent of release 1.3.1 that keeps only its old V7 vias, with the companions fed
through M6 (section From release 1.3.1 to release 1.7). The self-test (``make
feed-sweep-self-test``) thins the M7 straps over the north 40 um of a copy of
the layout to 32 nm and runs R0 at 5.56 um and MX at 4.99 um, where one rail
feeds that third from a whole pitch away. Every run must be over a limit, and
each rail over its limit in at least one.

The whole sweep ran on release 1.6 in r50-release. Its worst drops on the
uniform grid lay at strap ends, VDD at R0 5.56 um and VSS at R0 0.56 um, and
the worst on VSS overall at OLD-2.5. In r52-release the sweep of release 1.7
ran only at the eight strap ends and OLD-2.5, 9 runs on the same grids. The
other 40 offsets were not run on release 1.7, and their figures stand from
r50-release on the layout of release 1.6, which has the same grid:

=====================================  ==============================  ==============================
Figure                                 r50-release, release 1.6,       r52-release, release 1.7,
                                       whole sweep                     strap ends and OLD-2.5
=====================================  ==============================  ==============================
runs read                              49 of 49, 0 over a limit        9 of 9, 0 over a limit
worst VDD                              6.950 mV (0.993%) at R0         6.953 mV (0.993%) at R0
                                       5.56 um                         5.56 um
worst VSS on the uniform grid          5.761 mV (0.823%) at R0         5.760 mV (0.823%) at R0
                                       0.56 um                         0.56 um
OLD-2.5, VDD / VSS                     6.143 / 6.622 mV                6.145 / 6.623 mV
self-test, north M7 thinned,           R0 5.56 um: 46.50 / 12.94 mV;   R0 5.56 um: 46.52 / 12.94 mV;
VDD / VSS                              MX 4.99 um: 8.57 / 31.21 mV;    MX 4.99 um: 8.57 / 31.22 mV;
                                       both over, as they must be      both over, as they must be
=====================================  ==============================  ==============================

Offsets between the sweep's feed sets were not run. Each run feeds one engine
alone at ideal points. In a column the straps and companions continue into
the next engine, and the part of a strap between the last feed of one engine
and the first of the next is 10 um long and fed at both ends, like every part
between two feeds inside the engine, while its 4.32 um across the two margins
carries no cell. We therefore expect the joined straps to raise no drop above
the sweep's figures, but no column of engines was analysed.

From release 1.3.1 to release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A parent built for release 1.3.1 can take release 1.7 in its place. The cell
keeps the name ``fde_engine``, the outline, the signal pins and their order,
the port budgets and the cycle timing, and its M7 straps keep release 1.3.1's
centres:

* Swap the cell and keep the parent's V7 vias. Every strap of release 1.3.1
  lies on a strap of its own net in release 1.7, from end to end, and on none
  of the other net (section Pins, 45 of 45 per net, smallest margin 0.272 um
  from a centre line to the edge of the strap under it). The old crossings
  therefore all land on a strap of their own net.
* Add V7 vias where the parent's M8 straps cross the companions, from the
  companions' pins in the LEF view of release 1.7. With every strap and
  companion fed, the block's drop is that of the sweep (section Power of
  release 1.7), and the parent may move to a uniform grid.
* A parent that keeps only its old vias feeds the companions through M6. Its
  block drop is that of the sweep's run OLD-2.5 (section Power of release
  1.7), judged against the same limits.
* Read the views of release 1.7 again. Its placement, trees, chains and
  spares are new, so its timing arcs, tree insertion (section Clocks of
  release 1.7), scan chains and spare inventory differ from release 1.3.1's,
  and pattern sets of release 1.3.1 do not fit it.
* In a column that keeps engines of release 1.3.1 beside engines of release
  1.7, the column-end rule applies at every seam between the two (section
  Supply straps of release 1.7).

A parent built for release 1.6 takes release 1.7 with the same feeds and V7
vias, since the outline, pins, straps and companions are the same. Only the
views change, and they are replaced whole, since the placement, trees, scan
chains and spares of release 1.7 are its own.

Power of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's supply pins are its 56 VSS and 55 VDD M7 straps at 4.05 um
per net (section Outline of the compact derivative). Its sign-off feeds them
where M8 straps at the grades' pitch cross them, VDD at 2.5 + 10m um above the
south die edge (m = 0 to 11) and VSS at 7.5 + 10m um (m = 0 to 10), which makes
660 VDD and 616 VSS feed points (``signoff/fde_engine_1100_c65.sources.toml``,
written by ``scripts/power_sources.py`` from the routed layout). There the
sign-off's IR check holds the block to the 2% limit. The sign-off of
r52-release gives:

=======================================  ==============================
Figure                                   r52-release
=======================================  ==============================
power at TT, workload                    168.28 mW (0.240 A a rail at
                                         0.70 V)
IR drop at the nominal feeds, VDD        0.70% (4.93 mV), at the update's
                                         tap regfile of half 1
IR drop at the nominal feeds, VSS        1.08% (7.57 mV), at the per-bin
                                         stage's phase memory of half 1
=======================================  ==============================

On release 1.5's layout the grade's grid on the same outline read 1.29% and
1.31% there (r46-layout, first build); the denser M7 that reaches the die
edges takes the difference.

Unlike the grades, the derivative is made for a uniform M8 grid over the
column, 10 um per net with VSS 5 um above VDD, started anywhere. At a pitch of
117.18 um the engines of a column meet such a grid at offsets that step by
7.18 um modulo 10 um, so in each orientation some engine sits at or near the
worst offset. The 2% per rail is therefore split between block and parent
(Colymbus-FDE engine plan, section Compact derivative):

============================================================  ==============  =======
Share of the drop, per rail                                   Of 0.70 V       mV
============================================================  ==============  =======
block, at every offset of a uniform 10 um grid, in R0 and MX  at most 1.3%    9.1
parent, from its bumps to the M8 straps over an engine        at least 0.7%   4.9
============================================================  ==============  =======

For the derivative this replaces the grades' rule against a uniform grid
(section Feeds in a column), and the parent may use one. The signed-off
crossings are one offset of such a grid (R0 at 2.5 um), so a parent that feeds
each engine there, as for a grade, keeps the same 4.9 mV. The parent's grid
may drop its share with all engines of the lane drawing at once, and the
sign-off cannot see it, so the parent must analyse its own grid against 4.9 mV
with the engine's current above.

The derivative's ``make feed-sweep`` (``make derivative-feed-sweep`` from
this tree) checks the block's share. Its whole sweep runs the sign-off's IR
check at every offset from 0 to 9.5 um in steps of 0.5 um, in R0 and MX, 40
runs. The offset is measured from the engine's placed lower edge to the first
VDD strap above it. Each rail is judged against 1.3% from the run's report,
and the sweep fails above it or on a missing or unread figure. In the block's
own frame an engine in MX at offset o is fed as one in R0 at (7.18 - o)
modulo 10 um, so the 40 runs are 40 different sets of feeds, at most 0.32 um
apart (0, 0.18, 0.5, 0.68 um and so on). The self-test (``make
feed-sweep-self-test``) thins the north M7 straps to 32 nm and must see both
of its runs over 1.3%.

The whole sweep ran on release 1.5 in r47-release, with four more runs at the
offsets where the last strap of a net leaves the die (2.2 and 7.2 um, R0 and
MX) on a development build with the same layout by digest (run r47-release,
section Feed sweep). In r52-release the sweep of the derivative of release 1.7
ran only where those runs read their worst drops, at 2.2 and 7.5 um in R0 and
MX, 4 runs on the same grid. The other offsets were
not run on release 1.7, and their figures stand from r47-release on the layout
of release 1.5, which has the same grid:

=====================================  =================================  =================================
Figure                                 r47-release, release 1.5, whole    r52-release, release 1.7, 4 runs
                                       sweep and strap ends
=====================================  =================================  =================================
runs read                              40 of 40, 0 over 1.3% on a rail,   4 of 4, 0 over 1.3% on a rail
                                       and 4 strap-end runs
worst VDD                              1.168% (8.17 mV), R0 at 7.5 um     1.168% (8.18 mV), R0 at 7.5 um
                                       and at 7.2 um, at the per-bin
                                       stage's phase memory of half 0
worst VSS                              1.207% (8.45 mV), MX at 2.2 um     1.206% (8.44 mV), MX at 2.2 um
                                       (1.142% at MX 2.5 um, at the
                                       update's tap regfile of half 1)
self-test, north M7 thinned            R0 2.5 um: 1.247% VDD, 8.244%      R0 2.5 um: 1.247% VDD, 8.245%
                                       VSS; MX 2.5 um: 1.533% VDD,        VSS; MX 2.5 um: 1.532% VDD,
                                       1.912% VSS; both over the limit,   1.912% VSS; both over the limit,
                                       as they must be                    as they must be
=====================================  =================================  =================================

The parent therefore keeps at least 0.7% (4.9 mV) per rail over any
derivative of a column fed by a uniform 10 um M8 grid.

Offsets between the sweep's feed sets were not run. Each run feeds one engine
alone at ideal points. In a column the straps continue into the next engine,
and the part of a strap between the last feed of one engine and the first of
the next is 10 um long and fed at both ends, like every part between two feeds
inside the engine, while its 4.32 um across the two margins carries no cell.
We therefore expect the joined straps to raise no drop above the sweep's
figures, but no column of engines was analysed.

Clocks
------

Each functional clock enters through a port buffer and a clock mux that selects
``scan_clk`` while ``test_mode`` is 1, so in shift ``scan_clk`` drives all three
trees. This holds for every configuration. The insertion delays of the routed
block of release 1.3.1 (r39-release), in ps:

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

The same figures of the 1.1 GHz grade (r44-release), in ps:

=========  ======  ============  ===========  =============  ==================
Clock      Corner  Mean at the   Latest sink  Earliest sink  Liberty tree path,
                   registers                                 min / max
=========  ======  ============  ===========  =============  ==================
core_clk   SS      315.2         339.7        318.4          289.4 / 318.6
core_clk   TT      241.9         259.2        243.7          222.3 / 244.7
core_clk   FF      201.5         216.4        199.6          183.4 / 205.1
fe_clk     SS      163.7         177.4        174.8          154.1 / 163.4
fe_clk     TT      122.7         132.8        130.6          116.5 / 124.0
fe_clk     FF      100.6         108.8        105.5          96.2 / 102.5
fec_clk    SS      254.6         276.1        261.3          238.0 / 258.4
fec_clk    TT      197.4         212.4        199.4          183.1 / 200.3
fec_clk    FF      166.0         177.4        165.6          153.0 / 168.1
scan_clk   SS      315.3         --           --             --
scan_clk   TT      241.7         --           --             --
scan_clk   FF      201.1         --           --             --
=========  ======  ============  ===========  =============  ==================

* Mean at the registers: the sign-off's ``clock_arrival`` figures, midway
  between the early and the late arrival (5% derates) and averaged over the
  clock's registers, macros left out. The functional clocks are from the
  functional mode and ``scan_clk`` from shift.
* Latest and earliest sink: the own timing checks (``timing_ss_func``,
  ``timing_tt_func``, ``timing_ff_func``), late arrival over every register,
  latch and macro clock pin. Each of the 26 clock pins of the macros sits
  behind a clock gate of its own. The spare flops are sinks of the trees like
  any register. The own checks measure no tree in shift.
* 1.0 GHz: the latest core_clk sink is the clock of a spectrum memory of the
  per-bin stage at SS and TT (331.3 ps at SS) and the write clock of a tap
  regfile of the update at FF. The latest fec_clk sink is the read clock of
  the output regfile at every corner. The latest fe_clk sink is the write
  clock of an input regfile at SS, a register of the input buffer at TT and an
  fe_clk spare flop at FF. The earliest core_clk sink at SS is a spare flop.
* 1.1 GHz: the latest core_clk sink is a register of a multiplier of the
  inverse transform at every corner (339.7 ps at SS, 10.3 ps under the tree
  budget of 350 ps in the Colymbus-FDE engine plan, section Clock tree budget).
  The latest fec_clk sink is the read clock of the output regfile at every
  corner, as at 1.0 GHz. The latest fe_clk sink is the write clock of an input
  regfile at SS and a register of the input buffer at TT and FF. The earliest
  core_clk sink at SS is the read clock of an input regfile.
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
sees it plus the fe_clk mean of the grade's table, and the registers on
``out_*`` and ``out_credit`` likewise with the fec_clk mean. For the parent's
tree builder, each engine's fe_clk and fec_clk pin is a sink with that
insertion delay at the corner that the tree is built at. What the parent misses
is skew, and it comes out of the parent's own share of the port budget. Inside
the engine, the port registers stand within 2.4 ps (fe_clk) and 0.4 ps
(fec_clk) of the mean at SS at 1.0 GHz, and within 1.9 ps and 1.1 ps at
1.1 GHz. They stand within 9.3 ps (1.0 GHz) and 23.5 ps (1.1 GHz) of the
``scan_clk`` mean in shift and capture at every corner (sign-off, clocks).

Nothing inside one engine is timed against another engine, and no port is
timed on core_clk. The engines' core_clk pins therefore need no balance against
each other or against the parent's registers. Their fe_clk and fec_clk pins
need balance only where one parent register serves several engines, such as a
distributor that drives the input ports of the lane, and then each engine pin
counts with the mean above. Engines of one grade are one layout, so equal
arrival at their pins meets that. The fe_clk and fec_clk means of the two
grades differ by up to 4.9 ps (fe_clk at SS), so a parent register that serves
engines of both grades must take each engine with its own grade's mean.

A parent that times the engine from its Liberty views sees the insertion in the
engine's arcs. The tables and arcs of the views are nominal, while the
insertion figures of the own checks include the 5% derates of the constraints,
so the parent must apply the same derates to the engine's arcs
(``set_timing_derate`` of the handed-off SDC), as the view check does (run
r15-views). core_clk launches no output, so an open timer does not report its
latency from the model, and the tables are the figure to use there.

Test clock insertion
~~~~~~~~~~~~~~~~~~~~

In shift, in both grades, ``scan_clk`` passes its port buffer and reaches the
core_clk root mux directly, and the fe_clk and fec_clk root muxes through six
and two buffers of its own tree, so the three trees end at similar delays. The
lane's test-clock tree balances the engines' ``scan_clk`` pins. For that, each
corner has a shift view, ``fde_engine.{slow,typical,fast}.shift.lib``, written
in shift from the handed-off shift constraints without the reset arrivals, each
corner in a session of its own. Its ``scan_clk`` pin carries
``min_clock_tree_path`` and ``max_clock_tree_path`` over the sinks of all three
trees. A parent reads the shift views in its shift mode and the functional
views in function. The figures below are from the view checks (``make
check-views``), in ps. At 1.0 GHz (r39-release):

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

At 1.1 GHz (r44-release):

======  ==============  ============  ======  ========  ========
Corner  Tree            Root mux      Sinks   Earliest  Latest
======  ==============  ============  ======  ========  ========
SS      core_clk        ``_096841_``  17,539  291.5     320.6
SS      fe_clk          ``_096843_``  162     281.4     295.4
SS      fec_clk         ``_096842_``  107     281.1     299.0
SS      shift view      --            --      281.7     320.1
TT      core_clk        ``_096841_``  17,539  221.4     245.5
TT      fe_clk          ``_096843_``  162     214.0     224.8
TT      fec_clk         ``_096842_``  107     215.8     232.2
TT      shift view      --            --      214.3     245.4
FF      core_clk        ``_096841_``  17,539  182.2     205.7
FF      fe_clk          ``_096843_``  162     177.1     186.1
FF      fec_clk         ``_096842_``  107     180.1     195.8
FF      shift view      --            --      177.3     205.7
======  ==============  ============  ======  ========  ========

* Tree rows: the block's own timing in shift (views netlist, the corner's SPEF
  and the handed-off shift constraints, in the open timer), rising edge at an
  input transition of 10 ps at ``scan_clk``, without the derates. Earliest is
  the early arrival at the earliest register, latch or macro clock pin behind
  the mux (of a regfile, the read clock), latest the late arrival at the latest
  one. The trees hold all 17,803 sinks of ``scan_clk`` at 1.0 GHz and all
  17,808 at 1.1 GHz. The root muxes are named by synthesis and differ between
  the grades.
* Shift view rows: ``min_clock_tree_path`` and ``max_clock_tree_path`` of the
  ``scan_clk`` pin at the same transition. The view check compares them with
  the block's earliest and latest sink at 0, 10 and 30 ps and allows 6 ps. The
  largest difference was +0.7 ps in both grades (SS, earliest). The open timer
  reports the same latency from the shift view as the tables, within 0.01 ps.
* The macros' write clocks (``wclk``, 5 behind the core_clk mux and 2 behind
  the fe_clk mux) are register clocks neither to the timer nor to the model, so
  the tables leave them out. In shift every macro clock is closed. At 1.0 GHz
  the macros' read clocks behind their gates take the latest ``scan_clk`` sinks
  in capture, and the capture views' tables reach 312.9 ps at SS, 239.5 ps at
  TT and 199.0 ps at FF. The write clocks' latest arrival (312.1 ps at SS,
  239.4 ps at TT, 199.3 ps at FF) is within 0.8 ps of that. At 1.1 GHz the
  latest sinks in capture are registers of the core_clk tree, as in shift, so
  the capture views' tables equal those of shift (320.1 ps at SS, 245.4 ps at
  TT, 205.7 ps at FF). The write clocks' latest arrival there (313.1 ps at SS,
  237.9 ps at TT, 196.8 ps at FF) lies 7 to 9 ps under the tables.

As for the functional clocks, a parent applies the 5% derates of the handed-off
shift constraints to the engine's arcs. With them the block's ``scan_clk``
insertion spans 259.2 to 320.7 ps at SS in shift and 259.2 to 328.8 ps in
capture at 1.0 GHz, and 267.0 to 336.6 ps at SS in both shift and capture at
1.1 GHz.

Clocks of release 1.7
~~~~~~~~~~~~~~~~~~~~~

Release 1.7's clocks enter as the grades' do. Its trees are built on its own
placement with the tree builder's settings of release 1.3.1, and each
functional tree is held to 350 ps of latest insertion and 80 ps of skew at SS
(Colymbus-FDE engine plan, section Base layers 1.6). The sign-off and the own
checks of r52-release give, in ps:

==========  ======================  ======================  ======================
Tree        Latest sink at SS       Skew at SS              Mean at the registers,
                                                            SS
==========  ======================  ======================  ======================
core_clk    337.93 (registers       25.65 (14.23)           300.6
            326.51)
fe_clk      199.21                  7.59                    184.6
fec_clk     261.79                  5.67                    245.3
scan_clk    --                      --                      301.9 (shift)
==========  ======================  ======================  ======================

The tree builder's result moves with the placement. The core_clk tree read
316 to 361 ps on the development layouts of release 1.6 (run r49-layout),
331.21 ps in release 1.6 (r50-release) and 337.93 ps in release 1.7, 12.07 ps
inside its limit, so these figures belong to this layout alone. Its port
budgets count from its own mean arrival at the registers, as for the grades,
and its functional and shift views carry its own tree tables. A parent
register that serves engines of release 1.7 and of another release must take
each engine with its own release's mean.

Clocks of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's clocks enter as the grades' do, each functional clock through
a port buffer and a root mux, with ``scan_clk`` on all three trees in shift.
Its trees are built on its own placement, so its insertion delays are its own.
Each functional tree is held to 350 ps of latest insertion and 80 ps of skew
at SS (Colymbus-FDE engine plan, section Compact derivative). The sign-off and
the own checks of r52-release give:

==========  ======================  ==========  =====================
Tree        Latest sink at SS (ps)  Skew (ps)   Margin to 350 ps
==========  ======================  ==========  =====================
core_clk    319.97 (registers       17.49       30.03 ps
            318.34)                 (15.86)
fe_clk      188.11                  4.10        161.89 ps
fec_clk     273.48                  7.63        76.52 ps
==========  ======================  ==========  =====================

Every sink counts, the macros' clock pins among them, and the figures in
parentheses are over the registers alone. The grade's core_clk tree kept
10.3 ps (339.7 ps in r44-release), and release 1.5's layout of the derivative
24.75 ps (325.25 ps in r47-release).

Its port budgets count from its own mean arrival at the registers, as for the
grades, and its functional and shift views carry its own tree tables. A parent
register that serves engines of the derivative and of a grade must take each
engine with its own configuration's mean, and the lane's test-clock tree takes
the derivative's ``scan_clk`` pins with the insertion of its shift views.

Resets
------

The resets are the same in every configuration. The three
resets are asynchronous, active low, and may fall and rise in any order and
overlap in any way. Each must stay low across at least three rising edges of
every clock that brings it into a FIFO half through a synchronizer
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
half are bounded to 300 ps. The handed-off constraints give every reset port an
input delay of 0 at its own clock (``scan_clk`` in shift), so that the parent's
timer checks that bound. The core logic resets from ``core_rst_n`` through a
synchronizer that asserts at once and releases after two core_clk edges. Each
FIFO half has its own two-flop synchronizer on its own clock, and the port half
of each FIFO leaves reset two or three edges of its own clock after the core
half. After that ``in_ready`` can rise, and ``out_link_up`` rises 64 fec_clk
cycles after the fec half leaves reset. After ``core_rst_n`` the engine admits
no unit for 128 core cycles while it writes the default taps and phase pages.
The first transfer may come in the first cycle in which ``in_ready`` is high
again, and the first credit in the first cycle in which ``out_link_up`` is
high.

A block that an input reset (``fe_rst_n``) cancels updates no taps
(Colymbus-FDE engine interface, section Resets). Release 1.7 and the
derivative keep to this, while releases 1.3.1 and 1.4 can write wrong taps
after an input reset that cancels an adapting block (section Open items).

Test mode and scan
------------------

``test_mode`` is static. It is 0 in function, where the functional clocks drive
the trees and every ``scan_out`` is held low by an AND with ``test_mode``, and
1 for scan, where ``scan_clk`` drives all three trees through the root muxes.
``scan_en`` is 0 in function and 1 in shift. Each is a constant of its mode in
the constraints, so neither is timed as data, and the switch between shift and
capture is not timed in any mode. The handed-off shift constraints differ in
one point: there ``scan_en`` has the tester's budget of the other scan inputs,
so that its path to the enable of every clock gate is timed against the gate's
clock, while every other load of ``scan_en`` keeps the constant. Capture
(``test_mode`` 1, ``scan_en`` 0) is a timing mode of its own
(``constraints/fde_engine_1100.capture.sdc``), with the clock, the tester's
budgets and the reset bounds of shift. There one ``scan_clk`` edge clocks all
three trees, so the paths between the functional domains (Gray pointers, the
framing-error toggle, the credit total, the reset hand-over between the FIFO
halves) are timed as paths of one clock. The raw resets are held static by the
tester in shift and capture.

The shift and capture constraints of the 1.1 GHz grade are those of release
1.3.1 under a new name, and its functional constraints differ from those of
release 1.3.1 only in the core_clk period. The shift clock is ``scan_clk`` at
10.0 ns, with 300 ps of setup and 10 ps of hold uncertainty. In shift, every
input on the tester's side (``scan_in``, ``in_valid``, ``in_sob``, ``in_pkt``,
``in_data``, ``out_credit``) has an input delay of 0 to 2.0 ns, and every
output an output delay of 0 to 2.0 ns, against the ``scan_clk`` mean of the
grade's table above (``constraints/fde_engine_1100.shift.sdc``). In shift the
sign-off gives these slacks, the setup and recovery slacks on reset paths:

=====================  ==================  ==================
Shift slack            1.0 GHz             1.1 GHz
                       (r39-release)       (r44-release)
=====================  ==================  ==================
setup, SS              +146.1 ps           +160.2 ps
recovery, SS           +128.2 ps           +136.1 ps
hold, FF               +9.2 ps             +8.7 ps
=====================  ==================  ==================

Both grades have 16 chains, stitched again after the clock trees so that
consecutive flops share a leaf buffer where they can. The 1.0 GHz chains hold
17,273 scan flops and the 1.1 GHz chains 17,276 (own checks, scan):

=======  =========  =====  ============  =========
Grade    Chains     Flops  Lockup latch  Polarity
=======  =========  =====  ============  =========
1.0 GHz  0 to 8     1,080  none          direct
1.0 GHz  9 to 14    1,079  none          inverting
1.0 GHz  15         1,079  2             inverting
1.1 GHz  0 to 11    1,080  none          direct
1.1 GHz  12 to 14   1,079  none          inverting
1.1 GHz  15         1,079  2             inverting
=======  =========  =====  ============  =========

A chain is loaded in 1,080 ``scan_clk`` cycles in both grades. The chains
differ between the grades, so a pattern set of one grade does not fit the
other. An inverting chain shows the complement at ``scan_out`` of the bit that
``scan_in`` shifted. In both grades the two lockup latches (DLLx1) stand where
chain 15 passes from one clock tree to another, and add no cycle. The
simulation of the own checks shifted a pattern through all 16 chains of the
signed-off netlist of each grade. The reset synchronizers and the
asynchronously cleared FIFO flops are in no chain (Colymbus-FDE engine plan,
section Test), and neither are the spare flops (288 at 1.0 GHz, 290 at 1.1
GHz).

The derivative takes the 1.1 GHz grade's constraints in all three modes and
has 16 chains of its own, stitched on its own placement (Colymbus-FDE engine
plan, section Compact derivative), 1,079 to 1,080 flops long in r52-release.
Neither grade's pattern set fits it, nor does one of release 1.5. Its own
checks run the same shift and capture simulations on its signed-off netlist.

Release 1.7 takes the constraints of release 1.3.1 in all three modes, the
same files, and has 16 chains of its own, stitched on its own placement
(1,079 to 1,080 flops in r52-release). The three keep registers that release
1.3.1 holds on spare flops outside the chains (``u_cfg.tok[73]``, ``[93]`` and
``[113]``, the header's keep bit at token ages 3 to 5) are synthesized scan
flops in release 1.7, and the scan check fails unless each lies in a traced
chain (chain 11 in r52-release). Its 338 spare flops are in no chain. The
pattern sets of the grades and of release 1.6 do not fit it.

A second simulation of the own checks (capture) loads a random state through
the chains of the signed-off netlist, gives one ``scan_clk`` edge with
``scan_en`` 0 and shifts the result out. Every captured bit must equal the
state that the netlist of synthesis computes in one edge from the same state,
deposited into its registers, which carry the same names. Both simulations hold
the resets inactive and the data inputs at the same values. The registers
outside the chains are deposited alike in both, except the reset synchronizers,
which the inactive resets release. The macros are filled with the same contents
just before the edge, so that the comparison does not rest on the macros
holding their contents through shift. These registers and the macro contents
and outputs are compared after the edge too. The latches of the clock gates and
the lockup latches are not deposited, since neither holds state across the
edge. The check also reports how many macros were clocked and how many macro
words changed in shift. The spare flops are not in the netlist of synthesis, so
the check leaves them out. Both simulations use the same cell and macro models,
so a fault in a model is not seen.

Every macro's clock gate is closed while ``scan_en`` is 1: each wrapper gates
its read and write enables with ``scan_en`` ahead of the gate. In shift the
macros are therefore neither read nor written, their outputs hold, and they
keep their contents into capture. In capture and in function each macro is
clocked whenever its own enable registers ask for it, as in operation. The
capture check of the own checks fails if any macro is clocked or any macro word
changes while the chains of the signed-off netlist are loaded. On the netlist
of release 1.1 it fails with all 19 macros clocked and 485 words of 16 macros
changed during one load. On the netlists of both grades none is clocked and no
word changes, while 10 (1.0 GHz) and 9 (1.1 GHz) of the 19 are clocked at the
capture edge of the check's pattern. At 1.1 GHz every one of the 17,276
captured bits and of the 221 registers outside the chains equals the reference
(r44-release). In r52-release the own checks shifted a pattern through all 16
chains of release 1.7 and of the derivative, and in each the capture check
found all 17,276 captured bits and the 63,715 other compared bits equal to the
reference.

Credit link
-----------

The receiver on the output side takes every beat that the engine presents
(``out_valid`` high for exactly one cycle), since the engine presents a beat
only against a credit. Its obligations are the same for every configuration
(Colymbus-FDE engine interface, sections Output port, Full rate and Resets):

* After each rise of ``out_link_up`` it grants its pool by returning that many
  credits, one in each fec_clk cycle in which ``out_credit`` is high.
* It returns one credit for each beat that it has taken, and every credit
  within 64 fec_clk cycles, so that a credit in flight when the link falls
  arrives while ``out_link_up`` is low and is ignored.
* It returns no credit while ``out_link_up`` is low, and drops its own credit
  state, with any partial unit, when ``out_link_up`` falls.
* For the engine to keep full rate, the pool is at least 16 credits and each
  credit returns within 30 fec_clk cycles of taking its beat. Any pool of at
  least 16 credits is allowed, and credits beyond the 991 that the engine holds
  are ignored. A smaller pool or a slower return lowers the rate and loses no
  beat. Releases 1.3.1 and 1.4 lack the bound and need a pool of at most 991
  credits (section Open items).

The engine's slack beyond these 30 cycles differs between the grades. Part of
a credit's way back counts in fec_clk cycles and part in core_clk cycles, so
at the faster core clock the same pool covers a shorter return (Colymbus-FDE
engine plan, section Credit pool, and design review, SG-06). The credit-margin
test (``make credits``, on the RTL and bench of commit c906693) runs the
full-rate part of the top-level bench at seeds 7, 8 and 9 with the pool and
the return delay varied:

=======================================================  ==============  ==============
Full rate                                                1.0 GHz         1.1 GHz
=======================================================  ==============  ==============
longest return with 16 credits                           40 fec cycles   35 fec cycles
slack beyond the interface's 30 cycles                   10 fec cycles   5 fec cycles
smallest pool with a 30-cycle return                     15 credits      15 credits
=======================================================  ==============  ==============

One cycle more (41 and 36) or one credit less (14) loses slots at every seed.
The interface's promise of 16 credits and 30 cycles stands for both grades,
and a receiver must keep to it. The slack is the engine's margin, not the
receiver's, and at 1.1 GHz it is half that of the 1.0 GHz grade. The test
runs the RTL at the core period, so the 1.1 GHz column holds for the
derivative too and the 1.0 GHz column for release 1.7. Both run the grades'
clocks on an RTL that differs from that of commit c906693 only in the tap
update's cancel and the credit bound, which acts only at 991 credits held.
``make credits`` of this tree runs the same cases on ``rtl/`` at 1.0 ns and
at 0.909 ns.

Status packets
--------------

From release 1.3.1 a status packet with header bit [75] set returns its message
and leaves the three flags as they are (Colymbus-FDE engine interface, section
Status message). A host with more than one reader of status, such as a monitor
beside a control loop, lets only one of them clear, and the others set the bit.
Both grades have the keep bit, since the 1.1 GHz grade runs the RTL of release
1.3.1, and so have release 1.7 and the derivative, whose RTL is the grade's
with the two mends of release 1.7. Engines of release 1.3 and earlier ignore
the bit and clear on every status packet, so a lane that mixes releases must
not rely on it. An output reset clears nothing only when it comes by cycle S +
163 of the packet's slot; a clearing packet whose message is lost to a later
output reset has still cleared the flags.

Views
-----

All four configurations hand off the same set of views. ``make views`` writes
those of release 1.7 into ``build/fde_engine/views``, ``make derivative``
those of the derivative into
``build/derivative/build/fde_engine_1100_c65/views``, ``make release-1.4``
those of the 1.1 GHz grade into ``build/release-1.4/build/fde_engine_1100/views``
and ``make release-1.3.1`` those of release 1.3.1 into
``build/release-1.3.1/build/fde_engine/views``, named as below.
The set is the GDS, the LEF abstract, the netlist, each corner's SPEF, and
Liberty timing views for the slow, typical and fast corners in function
(``fde_engine.CORNER.lib``), in shift (``fde_engine.CORNER.shift.lib``) and in
capture (``fde_engine.CORNER.capture.lib``). Each corner is written in a
session with that corner alone, from constraints without driving cells. The SDC
of each mode (``fde_engine.func.sdc``, ``fde_engine.shift.sdc`` and
``fde_engine.capture.sdc``, each with a ``.resolved.sdc`` copy) is handed off
as the timer writes it, because the sources call a procedure of the sign-off
machine. A parent reads each mode's views in its own mode of that name.

The views of both grades and of release 1.7 name the cell and the LEF macro
``fde_engine`` and keep the same file names. A parent that holds engines of
two of these releases must therefore rename the cell of one in all of its
views (section Open items). A parent that moves from release 1.3.1 or 1.6 to
release 1.7 replaces the views whole. The view checks of release 1.7 in
r52-release passed on cell names (21 files), GDS (37 layers, 0 differences),
LEF, Liberty (3 corners within 6 ps), names (12 sessions) and the pin table.

The derivative's views name its cell ``fde_engine_1100_c65`` throughout, so
that a library can hold it beside either grade:

========  ==========================================  ========================================
View      Carries the name as                         Files
========  ==========================================  ========================================
GDS       top cell                                    ``fde_engine_1100_c65.gds``
LEF       macro and its ``FOREIGN``                   ``fde_engine_1100_c65.lef``
Liberty   cell, in the libraries                      ``fde_engine_1100_c65.CORNER.lib``,
          ``fde_engine_1100_c65_CORNER``,             ``fde_engine_1100_c65.CORNER.shift.lib``,
          ``fde_engine_1100_c65_CORNER_shift`` and    ``fde_engine_1100_c65.CORNER.capture.lib``
          ``fde_engine_1100_c65_CORNER_capture``
netlist   module                                      ``fde_engine_1100_c65.v``
SPEF      ``*DESIGN``                                 ``fde_engine_1100_c65.CORNER.spef``
SDC       ``current_design``                          ``fde_engine_1100_c65.MODE.sdc`` and
                                                      ``fde_engine_1100_c65.MODE.resolved.sdc``
========  ==========================================  ========================================

The timing-model writer writes the Liberty views under that name, the LEF,
netlist, SPEF and SDC are renamed as text, and the GDS top cell is renamed in
KLayout. The layout's own top cell stays ``fde_engine``. Two view checks hold
the name. One fails when a view lacks it or still carries ``fde_engine`` as the
cell's name. The other requires the view GDS to equal the signed-off GDS but
for the top cell's name, cell by cell and in a flat XOR of every layer. The
self-test of each damages copies of the views and must see the check fail.
In r52-release all 21 files carry the name, and the view GDS equals the
signed-off GDS but for the top cell's name (338 cells, 37 layers, 0
differences). Below the top cell, the derivative's GDS shares the names of its
standard cells, macros and via cells with the grades' GDS, and every cell of
the same name is the same, shape for shape. We compared the views of release
1.5's layout (r46-layout) with those of release 1.3.1 as ``make release-1.3.1``
rebuilds them and with those of the 1.1 GHz grade's development build of
commit c906693. That comparison was not repeated on the derivative of release
1.7.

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
slews, from the view checks of r39-release (1.0 GHz) and r44-release
(1.1 GHz), in ps:

=========  =============================================  ======  ======  ======
Views      Arcs, 1.0 GHz                                  SS      TT      FF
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

=========  =============================================  ======  ======  ======
Views      Arcs, 1.1 GHz                                  SS      TT      FF
=========  =============================================  ======  ======  ======
function   121 ports: setup, hold, clock to output        -1.00   -0.86   -0.58
function   3 reset ports, against each clock              -0.76   -0.43   -0.38
function   core_clk, fe_clk and fec_clk tree tables       +0.77   +0.42   +0.39
shift      154 ports, ``scan_en`` among them              -1.97   -1.13   -0.72
shift      3 reset ports, against ``scan_clk``            -0.65   -0.37   -0.32
shift      ``scan_clk`` tree tables                       +0.66   +0.34   +0.22
capture    153 ports                                      -1.97   -1.13   -0.72
capture    3 reset ports, against ``scan_clk``            -0.65   -0.37   -0.32
capture    ``scan_clk`` tree tables                       +0.66   +0.34   +0.22
=========  =============================================  ======  ======  ======

The largest in both grades, -2.41 ps (1.0 GHz) and -1.97 ps (1.1 GHz)
in shift and capture at SS, is the late clock to output of ``scan_out[0]`` at
an input slew of 30 ps.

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

The pin table of section Pins is written from the LEF view by
``scripts/pin_table.py``, which stops with an error when a port of the RTL top
has no pin or no shape in the LEF. The view checks (``make check-views``) of
release 1.7 write the table again from its LEF view and fail when it differs
from that one. The view checks of releases 1.3.1 and 1.4 and of the derivative
compare their views with the pin tables of their own commits (commit 01dcf12
for the derivative).

Metal-only changes
------------------

The engine carries spare cells for a functional change made in metal and vias
alone, after the base layers are frozen (Colymbus-FDE engine plan, section
Spare cells), in every configuration. Such a change keeps every
base layer and alters only wiring. In this kit that means:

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

The spares of each configuration are listed in the ``flow/spares.csv`` of its
tree (that of commit 9b0f7b4 for release 1.3.1, of commit c906693 for release
1.4, of commit 01dcf12 for the derivative and of this tree for release 1.7),
which ``make spare-plan`` writes, with each spare's instance, master,
lower-left corner in database units (1,000 per um), orientation, clock domain
and group. Every group holds the same 14 cells:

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
``fe_NN`` and ``fec_NN`` by the tree that clocks their flops: core_clk groups
over the whole core (139 at 1.0 GHz, 140 at 1.1 GHz), 3 fe_clk groups by the
input regfiles and 2 fec_clk groups by the output buffer in both grades, and
groups of their own in release 1.7 and the derivative (subsections below).
Each input is on the net ``spare_<group>_tie_low`` or, for RESETN and SETN,
``spare_<group>_tie_high``, and each output is open. A change reaches a spare
as follows:

* Take the nearest group that holds the kind. Every standard cell of the
  signed-off layout lies within the distance rule of a group (measured figures
  in the release notes, and below for the 1.1 GHz grade), and each group holds
  every kind.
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

A metal-only release keeps the placement of the release that it changes, so
its layout is compared with that release's database, and the spares it uses
leave the inventory with the change.

Spares of the 1.1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.1 GHz grade holds the 144 spare groups of release 1.3 and one group
more, none of them in use (own checks and spare-cell check of r44-release):

=============================================================  ===================================
Item                                                           1.1 GHz
=============================================================  ===================================
groups                                                         145 (140 core_clk, 3 fe_clk,
                                                               2 fec_clk)
cells                                                          2,030 (289.63 um2)
farthest standard cell from a group that holds each kind       15.98 um, none beyond the 17 um
                                                               rule
flops without a spare flop of their own domain within 17 um    23 (1 fe_clk flop up to 77.65 um
                                                               away, 22 fec_clk flops up to
                                                               221.89 um away)
=============================================================  ===================================

The added group covers a full adder of the bottom row that lay 17.17 um from
every group on an earlier layout of the grade. The inventory of release 1.3.1
after its change is given at the end of subsection Release 1.3.1, the first
change.

The spare-cell rule takes a core_clk path with at least 85 ps of setup slack
at SS as safe for a change, which is counted at about 60 ps of gate and
detour (Colymbus-FDE engine plan, section Speed grade 1.1 GHz). At the
grade's period the control units have less slack for it (design review,
SG-08). On the trial layout (r43-trial) the output buffer's reservation count
(``u_outbuf.reserved_total[8]`` and ``[9]``, from the slot counter through
the reserve adder) had +48.8 and +51.9 ps, against +119 ps at 1.0 GHz. On the
grade's layout (development build) ``scripts/setup_endpoints.tcl``, run in
the open timer on the routed DEF and SPEF with the functional constraints,
lists every core_clk endpoint under +150 ps at SS, and
``scripts/setup_endpoints.py`` sorts them by unit. Of the 3,027 endpoints, 20
belong to the control units, and none of them is under +85 ps:

=========================  ==================================  =========
Unit                       Worst endpoint                      Slack
=========================  ==================================  =========
configuration unit         ``u_cfg.slot_count[31]``            +102.6 ps
output buffer              ``u_outbuf.room_packet``            +107.3 ps
input buffer               read clock gate of an input         +123.4 ps
                           regfile (enable)
discard memories           clock gate of a memory (enable)     +133.3 ps
slicer                     none under +150 ps                  --
=========================  ==================================  =========

The reservation count is not under +150 ps on this layout. The margin
follows placement, though, so a metal-only change on the room or reservation
logic of this grade must be timed before it is cut, or must use the group's
BUFx4 for the long leg.

Spares of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has a spare fabric of its own, with every group holding the 14
cells of the table above and none in use:

=============================================================  ===================================
Item                                                           Compact derivative
=============================================================  ===================================
groups                                                         115 (109 core_clk, 3 fe_clk,
                                                               3 fec_clk)
cells                                                          1,610 (229.71 um2)
=============================================================  ===================================

The inventory is that of release 1.5, whose flow places every spare at a fixed
position, and the derivative of release 1.7 is placed around it. The groups
were planned within 16 um of the cells, 1 um inside the 17 um rule, from
release 1.5's trial placement without spares (r45-trial), with four seeds
among the flops of fe_clk and of fec_clk each, which settled as three groups
of each domain. Eight groups were added for coverage from the first full
layout of r46-layout, which had left 16 cells up to 18.17 um from a group
(Colymbus-FDE engine plan, section Compact derivative). The spare-cell check
of release 1.5's flow judges every cell against a group of each kind and
reports the flops of each domain against the spare flops of that domain
without judging them. On the derivative of release 1.7 it gives:

==============================================  ===============================
Figure                                          r52-release
==============================================  ===============================
farthest cell from a group with each kind       16.87 um, 0 cells beyond 17 um
core_clk flops without a core_clk spare flop    0 (farthest 16.87 um)
within 17 um
fe_clk flops without an fe_clk spare flop       6 (farthest 143.26 um,
within 17 um                                    ``u_inbuf.write_data1[6]``)
fec_clk flops without an fec_clk spare flop     22 (farthest 81.05 um, the
within 17 um                                    first stage of
                                                ``u_out_fec_reset``)
self-test                                       6 of 6 damages fail as they must
==============================================  ===============================

On release 1.5's layout the same check had found 3 fe_clk and 2 fec_clk flops
beyond 17 um (r47-release). A change on one of the 28 fe_clk and fec_clk flops
without a spare flop of their own domain takes a core_clk spare flop and moves
its clock to the local leaf, as for the grades (1 fe_clk and 22 fec_clk flops
in the 1.1 GHz grade).

The setup slack of the control units under the spare rule's 85 ps was not
measured on the derivative's layout. A metal-only change on the control units
of the derivative must therefore be timed before it is cut.

Spares of release 1.7
~~~~~~~~~~~~~~~~~~~~~

Release 1.7 has a spare fabric of its own, planned on its own placement,
with every group holding the 14 cells of the table above and none in use:

=============================================================  ===================================
Item                                                           Release 1.7
=============================================================  ===================================
groups                                                         169 (149 core_clk, 9 fe_clk,
                                                               11 fec_clk)
cells                                                          2,366 (337.57 um2): 338 INVx2 and
                                                               169 of each other kind
=============================================================  ===================================

The inventory starts from the 159 groups of release 1.6. Those were planned
within 16 um of the cells from the trial placement of release 1.6 without
spares (run r48-trial) and completed from its first full layouts (run
r49-layout), as the Colymbus-FDE engine plan gives in section Base layers 1.6.
Ten groups were added at the flops and cells that the development layouts of
release 1.7 left beyond the rule (run r51-layout), 169 in all. Between those
layouts the fec_clk credit total with its Gray copy and the reset synchronizers
moved by tens of micrometres. The spare-cell check fails any fe_clk or fec_clk
flop beyond 17 um of a group of its own domain, so a change in those domains
takes a spare flop already on its tree. The spare-cell check of r52-release
gives:

==============================================  ===============================
Figure                                          r52-release
==============================================  ===============================
farthest cell from a group with each kind       15.74 um, 0 cells beyond 17 um
farthest core_clk flop from a core_clk group    15.36 um
farthest fe_clk flop from an fe_clk group       11.93 um
farthest fec_clk flop from an fec_clk group     10.15 um
self-test                                       7 of 7 damaged copies fail
==============================================  ===============================

A later change of placement needs the spare-cell check again, since the
groups were added until this placement met the rule.

Release 1.3.1, the first change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This subsection concerns release 1.3.1 only. Release 1.4, release 1.7 and the
derivative have the keep bit in their RTL and use no spare. The targets and
files named here are those of the tree of commit 9b0f7b4, which
``make release-1.3.1-TARGET`` runs from this one. Release 1.3.1 adds the keep
bit of status packets (section Status packets) in metal and vias on the base
layers of release 1.3. ``make base`` builds the database of release 1.3 again
from its commit, which must equal the signed-off DEF and netlist of r39-release
by digest, and ``make metal`` applies the patch ``flow/patch-1.3.1.csv`` to it:
35 pins move, 10 spares of four groups come into use, and only the 19 nets of
the patch are routed, every other wire held as it was. Figures are from the
release run r41-release.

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

Open items
----------

* Releases 1.3.1 and 1.4, kept for their parents, keep both faults that
  release 1.7 mends. When the gated error-path clock stops at pair 0 of an
  adapting block that an input reset cancels, and an adapting block is
  admitted seven slots later, pairs 11 to 31 of the cancelled block write taps
  with a stale error and set the loop latency. A receiver pool of 992 credits
  or more stops admission, lowers the rate or stops the output. A parent of
  either release must keep its pool at 991 credits or fewer and load the taps
  again after an input reset that cancels an adapting block, or take release
  1.7. Releases 1.5 and 1.6 have the same faults and are superseded.
* Releases 1.3.1, 1.4, 1.6 and 1.7 name their cell ``fde_engine`` in every
  view, with the same file names (section Views). A parent that holds engines
  of two of them must rename one release's cell on import, consistently in
  every view: the GDS top cell, the LEF macro and its ``FOREIGN``, the Liberty
  cell and the library names (``fde_engine_CORNER``, ``_shift`` and
  ``_capture``), the netlist module, the SPEF ``*DESIGN`` and the
  ``current_design`` of the SDC. The renamed views must then pass the parent's
  own view checks, since no view check of this project covers them. The
  derivative's views are named ``fde_engine_1100_c65`` already.
* The feed sweeps of release 1.7 ran only at the offsets of the worst drops of
  the earlier whole sweeps: 9 feed sets on release 1.7 and 4 on the
  derivative. The other offsets stand from the whole sweeps of release 1.6
  (49 feed sets, r50-release) and release 1.5 (40 feed sets, r47-release) on
  the same grids, and were not run on the layouts of release 1.7 (sections
  Power of release 1.7 and Power of the compact derivative). Offsets between
  the sweeps' feed sets were never run. Each run feeds one engine alone, and
  no column of engines with joined M7 straps was analysed.
* No column that mixes release 1.3.1 with release 1.6 or 1.7 has been stacked
  in the abutment check. That such a column keeps the column-end rule rests
  on release 1.3.1's measured clearances (section Supply straps of release
  1.7). The north and south margins of release 1.7 and of the derivative
  were measured by wire centre lines alone, not shape by shape, so a block
  other than an engine that abuts either must take its clearances from that
  layout's GDS. The derivative's wires now come to 1.040 um of its south edge
  (section Outline of the compact derivative).
* The abutment self-test of release 1.7 overlaps the rows of two copies
  (6.0 um move), since a move within the margins gives no marker on a layout
  with no signal wire there. The deck was therefore seen to catch overlapping
  rows, not a seam that is merely too close (section Supply straps of release
  1.7).
* The abutment deck cannot tell which nets meet at a seam. For release 1.7 the
  strap check of ``make abutment`` reads the nets from the DEF. For the
  derivative that the M7 straps meet net for net rests on their x in R0 and MX
  (section Outline of the compact derivative). In both cases the parent's LVS
  of the column must confirm it.
* The derivative's spare-cell check, that of release 1.5's flow, judges every
  cell against a group of each kind, and passed (farthest 16.87 um in
  r52-release). Its fe_clk and fec_clk flops are only reported against the
  spare flops of their own domain: 6 fe_clk flops lie beyond 17 um (farthest
  143.26 um) and 22 fec_clk flops (farthest 81.05 um), against 3 and 2 on
  release 1.5's layout (section Spares of the compact derivative).
* Release 1.4 exceeds the 2% limit on VDD when fed at the 3.4 um offset
  (2.14%, section Feeds in a column), so a parent of release 1.4 must feed it
  at its signed-off crossings. Its layout stays as it is, and a new parent at
  1.1 GHz takes the derivative, whose grid held 1.3% at each of the 40 offsets
  of its whole sweep on release 1.5's layout (r47-release) and 1.3% at the
  4 feed sets run on release 1.7 (r52-release).
