Integration notes
=================

The engine is one flat hard block, ``fde_engine``, placed 36 times per lane.
These notes give what the lane's integration needs beyond the interface
specification.

Outline and pins
----------------

================  ===========================================================
Item              Value
================  ===========================================================
die               251.10 x 125.55 um; core 242.46 x 121.23 um (2:1), inset
                  4.32 um east and west and 2.16 um north and south
west edge         clocks, resets, ``test_mode``, scan ports and the input
                  port (``in_*``)
east edge         the output port (``out_*``)
north and south   no signal pins; the engines abut, and the supply straps run
                  across
routing           signals on M2 to M7; the parent routes above M7
================  ===========================================================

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

The figures of the release run r21-signoff give that share:

* The block draws 176 mW at TT in the workload run, macros included, so about
  0.25 A flows in VDD and out of VSS at 0.70 V.
* The 10 um M8 pitch crosses the 45 M7 straps of each net at 585 VDD and 540
  VSS feed points, about 0.43 mA a feed on average on VDD. The largest current in one
  segment of the block's grid is 4.7 mA, at the strap beside a tap regfile.
* The block's own drop with ideal feeds is 8.73 mV on VDD (1.25%) and 8.97 mV
  on VSS (1.28%), at the update's tap regfile near the south edge.
* Of the 14 mV that 2% allows, the parent's grid may therefore drop about
  5.0 mV per rail (0.72%) between its bumps and the feed points over the
  engine, all 36 engines of a lane drawing at once. A coarser M8 pitch lengthens
  the M7 path to the farthest cell and raises the block's share: at 20 um per
  net, the first layout read 6.2% (plan, section Floorplan and power).

Clocks and resets
-----------------

Each functional clock enters through a port buffer and a clock mux that selects
``scan_clk`` while ``test_mode`` is 1. The insertion delays measured on the
routed block are in the README's targets table; the parent's clock tree should
balance the engines' clock ports against each other, since nothing inside the
engine is timed against another engine.

The Liberty views carry the insertion of each tree as clock-tree tables
(``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pins), which a
parent's tree builder reads; core_clk launches no output, so an open timer does
not report its latency from the model, and the tables are the figure to use.
The tables and the arcs of the views are nominal, while the README's insertion
figures include the 5% derates of the constraints. The parent must apply the
same derates to the engine's arcs (``set_timing_derate`` of the handed-off
SDC), as the view check does (run r15-views).

The three resets are asynchronous and may be asserted and released in any order.
Their minimum lengths are given in the interface specification (section Resets).
``test_mode`` is static and must be 0 in function.

Credit link
-----------

The receiver on the output side must grant at least 16 credits after each rise
of ``out_link_up`` and return each credit within 30 ``fec_clk`` cycles of taking
the beat for the engine to keep full rate, and must return every credit within
64 cycles for the link-up rule to hold (interface, sections Output port and Full
rate).

Views
-----

``make views`` writes the hand-off views into ``build/fde_engine/views``: the GDS,
the LEF abstract, Liberty timing views for the slow, typical and fast corners
(each written in a session with that corner alone, from constraints without
driving cells), the netlist, SPEF and the SDC of the functional and shift modes.
