r15-views: the hand-off views of r10-route, read as the lane's integration reads them
======================================================================================

The views of layout r10-route (``make views`` with ``flow/views.tcl`` of commit 28a175d) were
read by three checks of our own, ``make check-views`` and ``make check-views-self-test``, with
``BUILD`` set to a build folder that holds a copy of those views and the pin file of the same
floorplan. The timer was OpenSTA 3.1.0 (``sta``), two sessions at a time, and the checks took
15 minutes. None of the three passes on r10. The self-test passes for all three, so each check
fails on a damaged copy for the damage that was put in.

LEF abstract
------------

``scripts/check_view_lef.py`` parses the abstract, takes the edge of each port from the pin file
that ``flow/floorplan.py`` wrote for the layout, and measures, on each of M1 to M7, the area of
the outline that no obstruction closes. One track pitch of the layer around each pin may stay
open, which the parent needs to reach the pin.

==============================  ==========================================  ===========
Figure                          r10 views                                   Required
==============================  ==========================================  ===========
signal pins                     162 on M4 (125 west, 37 east), each on the  west, east
                                edge of the floorplan
ports of the views netlist      162, the same names                         equal
supply pins                     VDD and VSS, 45 M7 straps each at 5.40 um   M7 only
open area, M1 to M7             13.0, 11.1, 19.3, 26.3, 34.9, 44.4, 54.4 %  0
pin shapes under obstructions   M4 0.327 um2 (all 162 pins), M7 5936 um2    0
                                (all straps)
==============================  ==========================================  ===========

The abstract carries the drawn shapes, slightly grown, as obstructions (the writer's default),
so between 11% and 54% of each layer is free to the parent's router over the engine, against
the interface's rule that the parent routes above M7. Each signal pin also lies wholly under the
obstruction of its own wire. A trial abstract written from the r10 database with
``write_abstract_lef -bloat_occupied_layers`` closed every layer (0 um2 open), but it also
covered every pin (the same 0.327 and 5936 um2), so it fails the check as well. An abstract that
closes the layers and cuts the pins out needs a step of its own after the writer, which is open.

Liberty views
-------------

``scripts/check_view_liberty.py`` times each corner's Liberty view in a parent that holds one
engine with every port wired to a parent port, against the block itself (views netlist, the
corner's SPEF and the functional SDC of the views). Both sides get the clocks of the SDC at their
ports, no uncertainty, zero port budgets, 5 fF on the outputs, the same 5% derates (the parent
takes the SDC's global derates, which a parent applies to the model's delay arcs) and input and
clock slews of 0 and 30 ps. The slack at each port then gives its setup or hold requirement or
its clock-to-output. Insertion is taken from the parent's latency report and, on the block, over
every register and macro clock pin without the derates, because the parent's timer does not
derate a model's clock tree paths.

The figure allowed is 6 ps, half of the 12 ps hold margin that the flow repairs to, so that the
other half stays for the parent's wiring at the engine's edge. The resets are not compared: their
only bound in the SDC is a 300 ps maximum delay to the synchronizers, which the model leaves
out (the session log warns of it), and their arcs in the views are setup and hold against every
clock. ``test_mode`` and the scan ports have no arcs in the functional views.

Worst difference, views minus block, in ps (121 ports, both slews):

==========================  ======================  ======================  ======================
Figure                      SS                      TT                      FF
==========================  ======================  ======================  ======================
input setup requirement     -0.42 (in_data[3])      -0.51 (in_data[3])      -0.48 (in_data[36])
input hold requirement      +8.58 (in_valid)        +5.85 (in_valid)        +10.06 (in_data[76])
clock to output, late       +3.34 (in_ready)        +2.69 (out_data[31])    +2.55 (out_data[30])
clock to output, early      -0.23 (out_valid)       +0.16 (out_data[19])    -0.11 (out_data[21])
insertion, late             +3.16 (fe_clk)          +2.41 (fe_clk)          +2.11 (fe_clk)
insertion, early            +0.17 (fe_clk)          +0.20 (fec_clk)         +0.07 (fec_clk)
core_clk insertion          not reported            not reported            not reported
misses                      6                       4                       17
==========================  ======================  ======================  ======================

Insertion at a slew of 0, from the earliest to the latest sink, in ps:

=========  ======  ==========================  ==========================  ===============
Clock      Corner  Block                       Block with derates          Views
=========  ======  ==========================  ==========================  ===============
core_clk   SS      158.35 to 359.87            150.43 to 377.86            none
core_clk   TT      123.88 to 275.31            117.69 to 289.07            none
core_clk   FF      104.47 to 228.95            99.25 to 240.39             none
fe_clk     SS      122.19 to 132.06            116.08 to 138.67            122.36 to 135.16
fe_clk     TT      91.70 to 99.52              87.12 to 104.50             91.82 to 101.87
fe_clk     FF      74.98 to 82.16              71.23 to 86.27              75.00 to 84.19
fec_clk    SS      209.72 to 249.85            199.23 to 262.34            209.85 to 252.55
fec_clk    TT      161.28 to 191.29            153.22 to 200.86            161.48 to 193.51
fec_clk    FF      134.53 to 159.05            127.80 to 167.01            134.60 to 161.01
=========  ======  ==========================  ==========================  ===============

Two things fail. The hold requirement of the views is up to 8.6 ps (SS, ``in_valid``) and
10.1 ps (FF, the top bits of ``in_data``) higher than the block's, which is pessimistic for the
parent, and the cause is not known. The parent's timer reports no insertion for ``core_clk``:
the model's ``core_clk`` pin has clock tree paths but no timing check that the timer counts, and
it is no register clock pin even with ``core_rst_n`` timed against it, so a parent that balances
its trees by the timer does not see the 360 ps inside the engine at SS. Setup and clock-to-output
agree within 3.4 ps at every corner.

The views hold the block's derates in their setup and hold arcs but not in their delay arcs. In
trial sessions at SS without the derates on the parent, the clock-to-output read 12.8 to 17.0 ps
shorter (late) and 15.1 to 18.7 ps longer (early) than the block's, which is optimistic on both
sides. Without the derates on the block the inputs read 19 to 48 ps off. A parent must therefore
apply the 5% derates to the engine. The insertion in the views is nominal, while the README
gives 385.7 ps at SS for the latest ``core_clk`` sink with the derates and the flow's own
extraction, against 359.9 ps here without them.

Netlist, SPEF and SDC
---------------------

``scripts/check_view_names.py`` reads the views netlist, one SPEF and one SDC in the timer and
counts any warning while the SPEF or SDC is read (a name that matches nothing), loaded nets
without parasitics (``report_parasitic_annotation``) and unconstrained endpoints (``check_setup``).
An endpoint whose only source lies behind a cell that the SDC disables is counted apart.

===============  ==============  ==========  ==================  ==============  ===============  =======
SPEF             SDC             Name        Loaded nets         Unconstrained   Behind the       Verdict
                                 warnings    without parasitics  endpoints       lockup latches
===============  ==============  ==========  ==================  ==============  ===============  =======
slow             func resolved   0           0                   0               2                PASS
typical          func resolved   0           0                   0               2                PASS
fast             func resolved   0           0                   0               2                PASS
slow             shift resolved  0           0                   11,044          0                FAIL
typical          shift resolved  0           0                   11,044          0                FAIL
fast             shift resolved  0           0                   11,044          0                FAIL
slow             func            0           0                   0               2                PASS
slow             shift           0           0                   11,044          0                FAIL
===============  ==============  ==========  ==================  ==============  ===============  =======

Every session reports 359 drivers without parasitics, all of them outputs with no net (unused
carry outputs), and 22 fill, decap and tap masters without a timing view, which the netlist of
the views holds (99,547 instances) and the netlist of the final stage does not. In shift mode
the registers behind the clock gate ``u_err_clock_gate.u_icg`` are untimed in OpenSTA, which
passes no edge through an ICG whose SE is held at 1, so their outputs leave 11,044 endpoints
(scan inputs and ``scan_out``) unconstrained. The sign-off times these registers. The shift
sessions stand as a listed miss of the open timer, not of the views.

Self-test
---------

``make check-views-self-test`` damages copies of the views and expects each check to fail on the
damage:

====================================================  ===============================================
Damage                                                Result
====================================================  ===============================================
LEF, ``core_clk`` moved to the north edge             fails: on the north edge, the plan gives west
LEF, VDD straps on M6                                 fails: VDD has shapes on M6
Liberty SS, setup of ``in_data[0]`` scaled by 1.1     fails: 406.16 against 369.39 ps (+36.77)
Liberty SS, arcs of ``out_data[0]`` removed           fails: no late figure in the parent
SPEF slow, net ``_000001_`` deleted                   fails: 1 loaded net without parasitics
SDC func resolved, a delay on the port ``in_spare``   fails: port ``in_spare`` not found while the SDC
                                                      is read
====================================================  ===============================================

The views script
----------------

``flow/views.tcl`` writes each corner's timing view in a session of its own, and the views target
removes the ``set_driving_cell`` lines from the SDC first, as the kit's notes ask. These points
stand against it and are not changed here:

- The fast session reads ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz`` beside the 211120
  file, because the library pattern matches both, and the session log warns that the delays of
  the later one are taken. The platform, the flow and the own checks read only 211120 at FF.
- Extraction uses model 0 at every corner, and the rules file has that one model, so the three
  SPEF files are one extraction (they differ in rounding only).
- The netlist is written with the fill, decap and tap cells.
- The abstract leaves the layers open and the pins covered (above).
- Only the functional mode has Liberty views. The SDC files as given source
  ``/opt/signoff/sdc.tcl`` of the machine, and only the resolved copies stand alone.

Not run
-------

The LEF was parsed by our own script and not read into a parent database by the router. The
Liberty tables were compared at two slews and one load only. Shift mode has no Liberty view, so
none was compared. The hold difference of the views was not traced to its cause, and
``flow/views.tcl`` was not changed, so no views were made again.

Views of r18-route
------------------

We made the views again from the routed database of r18-route, once with ``flow/views.tcl`` as
it stood at commit 22e06fb and once with the fixes below, and read both sets with
``make check-views`` and ``make check-views-self-test`` (OpenSTA 3.1.0, two sessions at a time).
The make targets were called with ``BUILD`` set to a copy of the r18 build folder, and the views
recipe was run by hand with the same environment, so that no earlier stage ran again. Each views
run took 2.5 minutes on one thread and each check run 13 minutes.

Causes and fixes
~~~~~~~~~~~~~~~~

- The library pattern of the fast session also took ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``,
  whose delays then replaced those of the 211120 release. The sessions now name each file, as
  our own timing checks do, and the fast log no longer warns of a library read twice.
- The netlist held 99,861 fill, decap and tap instances (194,706 in all). The slow session now
  leaves out every master without a timing view and without a signal pin, and the netlist holds
  the 94,845 instances of the final stage's netlist, by the same names.
- The abstract is written as before and then closed by ``scripts/close_abstract.py``, which
  replaces the obstructions of M1 to M7 by a cover of the outline with a window of one track
  pitch around each pin shape. M4 is held by 11 rectangles around the 162 signal pins, M7 by 93
  around the 90 supply straps, and the other layers by one rectangle each.
- The plain SDC files are now the written constraints, the same bytes as the ``*.resolved.sdc``
  files, so neither sources a file of the machine. The copies without ``set_driving_cell`` that
  the sessions read are written to ``view-sdc`` beside the views.
- The hold pessimism came from the router's timer, which takes the inputs of a gate that share
  one net as switching together, where OpenSTA takes them one by one. Two kinds of such gates lie
  on port paths: the root clock muxes (OA222x2, the clock on B2 and C2) and the AO32x1 gates at
  ``in_data`` (A2 and A3 on one net). On the hold path of ``in_data[79]`` at SS, the AO32 took
  29.97 ps in the router against 45.06 ps in OpenSTA, and the root mux 48.92 against 45.69 ps,
  which made the requirement 18.96 ps larger. A setting of the router, kept with its other hooks
  in ``tools/``, now has it time such inputs as OpenSTA does before the model is written, and the
  block's hold slack at ``in_data[79]`` and ``in_valid`` then agreed within 0.05 ps between the
  two timers.
- In shift mode, scan_en held the SE of the ICG ``u_err_clock_gate.u_icg`` at 1, which passes
  no rising edge in OpenSTA. The shift SDC that is handed off now holds scan_en at the loads
  beside the path from the port to that SE, with the value that the port gives there, and leaves
  the 8 buffers and inverters of the path and SE itself free. The check of SE against the gate's
  clock is disabled, since scan_en has no budget in shift. We compared the logic constants of
  every pin under both files: 20,652 pins are constant under the plain shift constraints and
  20,635 under the handed-off ones, and the 17 that differ are the pins of those 8 cells and SE.
  The unconstrained endpoints fell from 11,062 to 3. The sign-off reads the committed shift
  constraints, which were not changed.

LEF abstract
~~~~~~~~~~~~

================================  ==========================================  ==============
Figure                            Before                                      After
================================  ==========================================  ==============
signal pins                       162 on M4 (125 west, 37 east)               the same
supply pins                       VDD and VSS, 45 M7 straps each at 5.40 um   the same
open area, M1 to M7               13.03, 10.77, 19.19, 25.92, 35.10, 44.35,   0 on each
                                  54.28 %
pin shapes under obstructions     M4 0.3266 um2, M7 5936.30 um2               0
verdict                           FAIL                                        PASS
================================  ==========================================  ==============

The pin file of r18 places each pin by name (``place_pin``) where that of r10 gave regions of
patterns, and the check took each name as a pattern, in which ``in_data[0]`` is a character
class. All 144 bus bits then matched no side of the floorplan. The check now escapes the
brackets of a placed pin's name, and the figures above are from the corrected check.

Liberty views
~~~~~~~~~~~~~

Worst difference, views minus block, in ps (121 ports, slews of 0 and 30 ps):

==========================  ====================  ====================  ====================  ====================  ====================  ====================
Figure                      SS before             SS after              TT before             TT after              FF before             FF after
==========================  ====================  ====================  ====================  ====================  ====================  ====================
input setup requirement     +5.82 (in_data[75])   -1.02 (in_data[14])   +2.78 (in_data[75])   -0.89 (in_data[0])    +0.64 (in_data[75])   -0.70 (in_data[20])
input hold requirement      +19.01 (in_data[79])  +0.23 (in_data[0])    +13.61 (in_data[75])  +0.40 (in_data[13])   +10.71 (in_data[75])  +0.36 (in_data[36])
clock to output, late       +3.76 (out_data[11])  +0.41 (out_data[11])  +2.88 (out_data[29])  +0.33 (out_data[29])  +2.65 (out_data[18])  +0.46 (out_data[18])
clock to output, early      -0.18 (out_sob)       +0.57 (out_link_up)   +0.17 (out_data[31])  +0.42 (out_data[26])  -0.15 (out_data[4])   +0.36 (out_data[31])
insertion, late             +3.20 (fe_clk)        -0.14 (fec_clk)       +2.47 (fec_clk)       +0.04 (fec_clk)       +2.13 (fec_clk)       -0.05 (fe_clk)
insertion, early            +4.31 (fec_clk)       +4.92 (fec_clk)       +3.41 (fec_clk)       +3.68 (fec_clk)       +2.59 (fec_clk)       +2.88 (fec_clk)
misses                      10                    4                     10                    4                     10                    4
==========================  ====================  ====================  ====================  ====================  ====================  ====================

Every figure that is compared now lies within the 6 ps. The four misses left at each corner are
the ``core_clk`` insertion at both slews, early and late, which the parent's timer does not
report. The model does carry the ``core_clk`` tree, as ``min_clock_tree_path`` and
``max_clock_tree_path`` tables on that pin, and the tables agree with the block (slew 0, ps):

======  ======================  =====================
Corner  Block, without derates  Model tables
======  ======================  =====================
SS      265.59 to 292.76        269.03 to 292.57
TT      205.21 to 225.83        206.82 to 225.76
FF      172.10 to 189.69        172.51 to 189.68
======  ======================  =====================

OpenSTA reports a model's internal latency only at a clock pin that launches an output (a
``rising_edge`` arc), and it lists no other pin of the model among the register clock pins. No
output of the engine is launched by ``core_clk``, whose only arcs are the checks of
``core_rst_n``, the pulse width and the period. The views cannot change that without an arc that
the block does not have, so the miss stands. A tree builder that reads the clock tree tables of a
macro sees the 293 ps at SS, while a parent that balances by the timer's latency report does not.

The early insertion of ``fec_clk`` reads 4.92 ps later in the views than at the block's earliest
sink at SS. It was 4.31 ps before the fixes, and its cause was not traced. The two fixes of the
Liberty views (the fast libraries and the joint inputs) were made together, so their shares at FF
were not measured apart.

Netlist, SPEF and SDC
~~~~~~~~~~~~~~~~~~~~~

Each SPEF with each mode's handed-off SDC, before and after (unconstrained endpoints, with the
misses of the session):

==========  =====  ==================================  ==================================
SPEF        Mode   Before                              After
==========  =====  ==================================  ==================================
slow        func   2, FAIL                             2, FAIL
typical     func   2, FAIL                             2, FAIL
fast        func   2, FAIL                             2, FAIL
slow        shift  11,062, FAIL                        3, FAIL
typical     shift  11,062, FAIL                        3, FAIL
fast        shift  11,062, FAIL                        3, FAIL
==========  =====  ==================================  ==================================

The plain SDC files give the same figures as the resolved ones, being the same files. No
session has a name warning or a loaded net without parasitics, and the 22 masters without a
timing view are gone with the fill, decap and tap cells. The two endpoints behind the lockup
latches in functional mode are counted apart, as for r10.

Two misses remain in both modes, ``u_in_core_reset.sync_stage1$_DFF_PN0_/D`` and
``u_out_core_reset.sync_stage1$_DFF_PN0_/D``, which r10 did not have. In r18 these
synchronizers take the raw ``fe_rst_n`` and ``fec_rst_n`` at their data pins, and the
constraints bound that path only by
the 300 ps maximum delay from the reset ports, which have no input delay. OpenSTA times the
bound (238.96 ps of slack at SS) but lists the data pins as unconstrained in ``check_setup``,
and it does so also with the committed functional constraints as the sign-off reads them, the
driving cells included. The cause lies in the constraints, not in the views, and nothing was
changed for it here.

The third miss in shift mode is SE of the clock gate itself, which is left free and has no
budget. It is listed here rather than given the tester's budget, because the committed shift
constraints hold it at 1, so that a check of it would be one that the sign-off does not make. With the handed-off shift constraints at FF the worst hold slack
was 1.24 ps and the worst setup slack 249 ps, with no violation, the registers behind the gate
now included. These figures were not compared with the sign-off's.

Self-test
~~~~~~~~~

========================================================  ===========================================
Damage, on the views after the fixes                      Result
========================================================  ===========================================
LEF, ``core_clk`` moved to the north edge                 fails: on the north edge, the plan gives west
LEF, VDD straps on M6                                     fails: VDD has shapes on M6
Liberty SS, setup of ``in_data[0]`` raised by 30 ps       fails: 81.93 against 52.61 ps (+29.32)
Liberty SS, arcs of ``out_data[0]`` removed               fails: no late figure in the parent
SPEF slow, net ``_000001_`` deleted                       fails: 1 loaded net without parasitics
SDC func resolved, a delay on the port ``in_spare``       fails: port ``in_spare`` not found
========================================================  ===========================================

The setup damage was a scale of 1.1, which raised the requirement of ``in_data[0]`` by only
4.5 ps at SS on r18, within the tolerance, so the self-test failed on that case. The damage is
now five times the tolerance, 30 ps, whatever the requirement.

Not run
~~~~~~~

The closed abstract was checked by our own script only and not read into a parent by the router.
The Liberty tables were compared at two slews and one load, and shift mode has no Liberty view.
The shift constraints were read by OpenSTA alone, and the sign-off was not run on these views.
The three SPEF files are still one extraction with model 0.
