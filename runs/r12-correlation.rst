r12-correlation: flow slack against sign-off slack on r10
=========================================================

The routed engine of r10-route was timed twice on the same endpoints: in a session set up like
the flow's own (slow and fast corners loaded together, both modes read as the mode hook reads
them, the final report's ``6_final.spef`` read once for both corners) and by the sign-off of
r11-signoff, which extracts the layout itself and times one mode and one corner a session. The
flow's session is ``scripts/correlation_slack.tcl``, run by the place-and-route tool, and
``scripts/correlation.py`` pairs its endpoints with the sign-off's timing facts
(``timing/MODE/CORNER/sta.tsv``)::

    CORRELATION_ODB=.../base/6_final.odb CORRELATION_SPEF=.../base/6_final.spef CORRELATION_SCENES_LATE=1 \
      CORRELATION_OUT=flow.tsv FDE_ROOT=$PWD $(PNR_CMD) scripts/correlation_slack.tcl
    python3 scripts/correlation.py --flow flow.tsv --signoff <r11 sign-off folder> \
      --variant signoff_spef=signoff_spef.tsv --variant alone=alone_slow.tsv,alone_fast.tsv \
      --variant scenes_first=scenes_first.tsv --out report.txt --csv sampled.csv

Every endpoint that sign-off timed was found in the flow's session (35,856 setup and 35,817 hold
endpoints in func, 35,890 and 35,880 in shift). For each path type and comparison the 25
endpoints with the least sign-off slack were taken, 1,116 endpoints in all, and their start
points agree in every case. The offset is the sign-off's slack less the flow's, so a negative
offset is slack that sign-off does not see. The flow has no typical corner: typical hold is held
against the flow's fast corner, which is the corner that its hold margin is set at.

Offsets by path type
--------------------

Mean and most negative offset (ps) over the sampled endpoints, func mode:

=========================  ===============  ===============  ===============  ================
Path type                  setup, SS        hold, FF         hold, SS         hold, TT vs FF
=========================  ===============  ===============  ===============  ================
reg-to-reg core_clk        +6.97 (+5.38)    -0.55 (-1.40)    -0.67 (-1.85)    +8.38 (+7.48)
reg-to-reg fe_clk, fec_clk +13.52 (+3.00)   -0.24 (-0.77)    -0.20 (-1.10)    +7.95 (+7.71)
into macros                +4.56 (-4.74)    -1.07 (-3.43)    -2.19 (-7.31)    +23.06 (+18.20)
out of macros              +0.55 (-1.69)    -0.51 (-0.66)    -0.48 (-0.69)    -16.41 (-16.88)
ports in                   +5.14 (+0.53)    +0.83 (+0.29)    +1.20 (-0.23)    +20.43 (+14.01)
ports out                  +5.21 (+1.36)    +1.85 (-0.41)    +1.82 (-2.05)    +27.78 (+25.64)
crossings and resets       +0.98 (+0.19)    -0.11 (-0.20)    -0.80 (-1.13)    +12.29 (+11.79)
=========================  ===============  ===============  ===============  ================

Shift mode (the shift hops are the four endpoints at the lockup latches):

=========================  ================  ================  ================  ================
Path type                  setup, SS         hold, FF          hold, SS          hold, TT vs FF
=========================  ================  ================  ================  ================
shift within a tree        +8.35 (+5.07)     -0.58 (-3.43)     +0.36 (-1.85)     +8.33 (+7.48)
shift hops between trees   +21.15 (-6.28)    +4.83 (-0.92)     +7.30 (-2.29)     +22.31 (+14.01)
ports in                   -193.80 (-327.91) +188.01 (+187.47) +287.18 (+285.75) +202.44 (+196.03)
ports out                  +333.89 (+330.05) -185.49 (-186.33) -283.98 (-286.27) -159.96 (-162.56)
crossings and resets       +1.69 (+1.64)     -0.11 (-0.20)     -0.80 (-1.13)     +12.29 (+11.79)
=========================  ================  ================  ================  ================

Causes
------

Each cause was isolated by a session that differs from the flow's in one thing: the sign-off's
SPEF in ``CORRELATION_SPEF`` (``signoff_spef``), one corner a session by ``CORRELATION_CORNERS``
(``alone``, with the sign-off's SPEF too), and the shift scenes made before the shift
constraints, without ``CORRELATION_SCENES_LATE`` (``scenes_first``). A session took 35 to 75 s
on 4 threads.

* Parasitics. With the sign-off's SPEF in place of ``6_final.spef`` and all else as in the flow,
  the offsets of the register and macro paths fall to about 1 ps: reg-to-reg setup from +6.97
  to +0.98 ps, hold into macros at FF from -3.43 to -0.87 ps at worst. The router's extraction
  reads more delay on long nets than the sign-off's, so the flow is pessimistic in setup and a
  little optimistic in hold, most at the macro data inputs.
* Corners loaded together. One corner a session, with the same SPEF, gave the same slack as
  both corners together to 0.01 ps. ASAP7 has one set of RC rules, and the sign-off's SS, TT and
  FF parasitics are one file, so reading the SPEF once for both corners costs nothing here.
* Clock latency at ports. With the sign-off's SPEF, port paths keep +3.3 ps in setup and +2 to
  +4 ps in hold. The port budgets count from a reference register that the SDC helper picks
  near the mean clock arrival, and the two timers pick different ones: for ``in_data[65]`` the
  flow counts from ``u_inbuf.write_data0[10]`` at 148.85 ps, sign-off from
  ``u_inbuf.write_address[0]`` at 144.6 ps. The flow reads these paths pessimistic on both sides.
* Cell arcs. The rest of the fe_clk and fec_clk offset sits on the credit counter of
  ``u_outbuf``, whose AO33x2 stages read about 5.5 ps slower each in the flow's timer
  (``_102618_`` 70.45 ps against 65.0 ps). This too is pessimistic.
* Derates and macro views. Both timers read the derates of the SDC (5% on cells and nets, 10% on
  the macros, which have one typical view), and no offset follows from them. The macros' clock
  to output is the same at every corner, while the capture trees are slower at TT than at FF, so
  hold out of the macros is 16.9 ps lower at TT than the flow's FF figure. Its worst value at
  sign-off is +74.6 ps at TT, far from a limit.
* Shift-mode port budgets. The mode hook reads the shift constraints before the shift scenes
  exist, so the port budgets of shift find no clock arrival and count from the bare clock edge.
  The ports then lose the scan tree's latency: scan and data inputs read -176.7 ps of hold at FF
  and -262.1 ps at SS in the flow, where sign-off reads +14.1 and +30.7 ps, and the outputs
  read 185 ps too much hold slack at FF. With the scenes made first (``scenes_first``), the input
  offsets drop to +5 ps at FF and the output ones to +25 ps, both pessimistic.

The last cause has cost the layout. The global-route repair of r10 reads the shift constraints
this way and starts hold repair at a worst slack of -269.7 ps on ``u_inbuf.write_data1``; it
inserts 2,765 hold buffers and still ends at -267.6 ps, unrepaired. The data inputs now carry up
to ten hold buffers each (``in_data[65]`` to ``u_inbuf.write_data1[25]`` passes
``hold16890`` and ``hold16257`` to ``hold16264``), and that path is the worst setup path of the
engine at sign-off, +8.37 ps against +2.84 ps in the flow. The mode hook now makes the shift
scenes before it reads the shift constraints (commit 22e06fb), and so does the ECO stage (run
r13-eco).

Repair margins
--------------

The margins below are those of ``flow/config.mk`` since commit 22e06fb and the defaults of the
ECO stage.

The margins are set against the worst sampled shortfall of func mode at the corners where the
flow repairs. Shift-mode ports are left out, since their offsets come from the mode hook and
not from the timing itself.

* Setup: sign-off reads one macro data input 4.74 ps worse than the flow at SS, and every other
  type better. ``SETUP_SLACK_MARGIN = 5`` covers it.
* Hold at the routed extraction: the worst shortfall is 3.43 ps at FF and 7.31 ps at SS, both
  into macros. A margin of 8 ps on the routed layout covers both, which is the default of the
  ECO stage (``ECO_HOLD_MARGIN``).
* Hold in the flow: the flow repairs hold after the tree and at global routing on estimated
  wires, and not after detailed routing. In r10 the repair after the tree ended at +12.02 ps
  with its 12 ps margin, and the routed flow slack at FF is +2.08 ps, so 9.9 ps were lost between
  the estimate and the extraction. ``HOLD_SLACK_MARGIN = 18`` is the 8 ps above plus 10 ps of
  that loss.
* Typical hold is covered by the fast corner's margin for every type but the macro outputs,
  whose 16.9 ps shortfall stands against 74.6 ps of slack.

Not checked
-----------

The sessions read the constraints of r10. They have changed since, and the offsets were not
measured on a layout made with the new ones. The sign-off's clock gate view (an ICG without its ``when``
condition) was not compared: the engine has one clock gate, and its paths are not a type of
their own above. Hold at TT was not timed in the flow, as the flow has no typical corner. The
proposed margins were not tried in a run of the whole flow.
