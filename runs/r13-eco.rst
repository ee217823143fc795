r13-eco: the ECO stage on r10, hold repaired to 15 ps at FF
============================================================

The ECO stage (``make eco``, ``flow/eco.tcl``) reads the final database, times it at SS, TT and
FF in both modes on its own extraction, and repairs what lies under its margins: setup and hold
slack, and the Liberty and SDC limits on slew, capacitance and fanout. The shift scenes are
made before the shift constraints are read, which keeps the port budgets of shift on the scan
tree (run r12-correlation). The fillers are taken out, the repair routes again only the nets
that it touched, the fillers are laid again and the router's DRC check must find nothing. The
stock flow then finishes the repaired database as its variant ``eco``, which writes the final
report, the DEF, the netlist, the SPEF and the GDS, and a picture is drawn from the DEF. Where
nothing lies under the margins the final layout is copied through unchanged, and the report
says so (``status pass-through``).

To exercise the stage on r10-route, which meets every check of the sign-off, the hold margin was
raised to 15 ps, where r10 had +2.08 ps at FF in the flow's timer and +1.24 ps at sign-off. The
stage ran in an export of the committed tree at r10 with a copy of the r10 build, with the final
database taken as given (``-o``) so that no earlier stage ran again::

    make BUILD=<copy of r10> ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=15 \
      -o <copy of r10>/fde_engine/final/fde_engine.gds -o <copy of r10>/fde_engine/final/fde_engine.odb eco
    signoff run <copy of fde_engine.toml, [files] on the ECO's DEF and GDS> --only slack,electrical -j 4

Results
-------

The flow's timer, as the ECO stage reports it before and after the repair (worst slack in ps):

==================  ===============  ===============  ===============  ===============
Scene               setup before     setup after      hold before      hold after
==================  ===============  ===============  ===============  ===============
func, SS            +2.84            +3.03            +33.96           +40.49
func, TT            +135.52          +135.22          +20.33           +24.20
func, FF            +181.55          +181.35          +2.08            +15.02
shift, SS           +167.77          +167.37          +18.56           +40.49
shift, TT           +209.67          +209.42          +11.89           +24.20
shift, FF           +232.33          +232.15          +2.08            +15.02
==================  ===============  ===============  ===============  ===============

Before the repair 1,720 endpoints lay under 15 ps of hold at FF in func, 1,725 in shift and 2 at
TT in shift; after it none did, and no slew, capacitance or fanout limit was broken before or
after. The sign-off's slack and electrical checks on the ECO's DEF and GDS:

=========================  ===============  ===============
Sign-off figure            r11 (r10)        r13 (ECO)
=========================  ===============  ===============
setup, func SS (ps)        +8.37            +8.68
setup, shift SS (ps)       +169.55          +169.02
hold, FF (ps)              +1.24            +13.44
hold, TT (ps)              +19.76           +23.61
hold, SS, func (ps)        +33.57           +39.90
slew and capacitance       0 over           0 over
=========================  ===============  ===============

::

    PASS  electrical   13 of 13 items passed, 752 s
    PASS  slack        48 of 48 items passed, 755 s
    figures: period_ns=1 setup_slack_ns=0.008676 hold_slack_ns=0.013436

Sign-off reads the hold at FF 1.6 ps below the flow's 15.02 ps, within the 3.4 ps found at the
macro inputs in run r12-correlation. The worst hold endpoint is still a macro data input, now
``u_inbuf.u_regfile1.u_macro/wdata_in[25]`` from ``u_inbuf.write_data1[25]`` in place of the
error buffer's ``wd_in[8]``.

===============================  ==========================================
Figure                           r13
===============================  ==========================================
hold buffers added               3,120 (3,084 in the first round, 36 in the second), 1 cell resized
nets routed again                3,476, and 3,120 new, of 111,793
router DRC after the ECO         0 violations
ECO script                       163 s, 6.4 GB, 4 threads
whole ``make eco``               3 min 44 s (with finish, GDS merge and picture)
sign-off, slack and electrical   12 min 37 s at -j 4, 2.5 GB
===============================  ==========================================

The GDS merge gave the same warnings as the stock flow's for r10 (the four empty macro
layouts allowed by ``GDS_ALLOW_EMPTY``). The figures are those of the stage as it stands; a
first run, with the router's repair called from the stage script itself and the parasitics
handed to the timer without a SPEF file, gave the same DEF byte for byte. The sign-off lines
above are from that first layout; ``make eco-signoff`` on the second gave the same figures in
14 min 32 s.

Other runs of the stage
-----------------------

* Pass-through: with both margins at 0, ``make eco`` on r10 found nothing under them, wrote
  ``status pass-through`` and copied the final database, DEF, netlist and GDS (the DEF equal
  byte for byte) in 1 min 15 s. A second call with the same inputs ran nothing.
* DRC gate: two wires of new nets were added 15 nm apart outside the die of the ECO's result,
  and the stage was run on it with a hold margin of 16 ps. It repaired hold (1,674 buffers,
  +16.10 ps at FF), its DRC check found 4 violations, two for each wire, and it ended with
  ``status drc`` and exit code 1. A supply strap laid across signal wires was refused earlier
  still: the extraction of the stage's first timing found the shorts and the stage stopped.
* Closing: ``make closing`` on r10 ran the sign-off's slack and electrical checks on the final
  layout (13 min 54 s at -j 4), found both passed and ran no ECO (``closing: slack,electrical
  pass on the final layout, no ECO``). Its other branch started ``eco-signoff`` once, when an
  earlier form of the target pointed the sign-off at a DEF that did not exist and both checks
  ended in an error; a real slack failure was not produced.
* Plain round: without the router's own repair command (``FDE_ECO_REPAIR_TCL`` empty), the
  stage ran one round of ``repair_design``, ``repair_timing``, incremental global routing and
  detailed routing on r10 with the 15 ps margin: 3,197 hold buffers, 7,514 nets routed again,
  0 DRC violations, 154 s, but +14.37 ps at FF with 14 endpoints still under 15 ps (``status
  repaired, with violations left``), since this round does not extract and repair again. It ran
  in the place-and-route tool only, and its layout was not signed off.

Open points
-----------

* The hold buffers add 228 um2, 1.5% of the cell area (15,003 um2). The margin of 15 ps is a
  test value; the proposed margins are derived in run r12-correlation.
* The whole sign-off, the equivalence of the ECO's netlist and the project's own checks were not
  run on the ECO's layout.
* The stage reads the final database, so it starts from a layout whose shift-mode port paths
  the flow padded for hold that sign-off does not see (run r12-correlation). The ECO does not
  take those buffers out. The mode hook makes the shift scenes first since commit 22e06fb, and
  no layout of the flow has been made with it here.

Since this record, the ECO stage always runs after the GDS in ``make signoff``, as a pass-through
where nothing is under its margins, and the views, the sign-off and the own checks read its
layout in ``build/fde_engine/eco``. The targets ``eco-signoff`` and ``closing`` of this run were
folded into that.
