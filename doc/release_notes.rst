Release notes
=============

Release 1.0.1
-------------

Release 1.0.1 of the Colymbus-FDE engine is commit 201d734, built and checked
by run r29-release: ``make signoff`` as one command on a fresh clone, build/
empty, beside the locked copy of the limits. It exited 0 in 36 min 6 s. The
sign-off command gave SIGNOFF PASS (28 checks, the lock check among them), and
every own script of the project passed, so the engine is signed off. No row
stands in ``signoff/pending``.

The layout is that of release 1.0: the signed-off DEF is byte for byte the
same, and the GDS differs only in its dates.

What changed
~~~~~~~~~~~~

* FIFO proofs. The output FIFO's proof that no write meets a full FIFO was
  undecided in release 1.0, because no invariant related the writes of the flow
  model to the credited reads. A rate group now states that relation and is
  proved before the flow proof, under a third clock rule that follows from the
  interface's clock ratio (one or two core edges after each fec edge). The
  fault ``bad_ratio`` now gives its counterexample in 34 s, and two new faults
  fail the rate group (Formal proofs of the FIFO crossings, run r24-formal).
  The proofs joined CI.
* Bench. The three replays of the model's cases became one run, so that the
  runs ``smallstep`` and ``testmode`` fit in the sign-off's twelve. The
  sign-off's mutation check now catches 30 of 30 on its own draw. ``make
  bench``, CI and the sign-off read the same list. ``scan_clk`` has its period
  of 10.0 ns in the design description (run r25-bench).
* Reference model. The model raised the bad-packet event at the start of the
  packet's slot. It now raises it at S + 8, as the interface and the RTL do, and
  the flag case has a status packet exactly five slots before a bad packet, so
  the golden run compares that message bit for bit (run r25-bench).
* Views. Each corner's session also writes a shift-mode Liberty view
  (``fde_engine.<corner>.shift.lib``) whose ``scan_clk`` pin carries the
  insertion of all three trees through their root muxes. The Liberty check
  compares these tables with the block's own timing in shift (run r28-views).
* Abutment. ``make abutment`` runs the kit's DRC deck on three engines stacked
  R0, MX, R0 and finds no marker at the seams that the copies apart do not show
  (run r26-abutment).
* M8 feeds. ``make feeds`` runs the sign-off's IR check at each offset of a
  uniform 10 um M8 grid. Such a grid fails VDD at 2 to 5 um (worst 2.67% at 3.4
  um), so the integration notes now require every engine to be fed at the
  signed-off crossings in its own coordinates (run r27-feeds).

Figures
~~~~~~~

Every figure of release 1.0 below stands unchanged in r29-release, except:

==========================================  ==============================================
Quantity                                    Measured in r29-release
==========================================  ==============================================
``make signoff``                            exit 0, 36 min 6 s
sign-off                                    SIGNOFF PASS, 28 checks, lock check passed
mutants                                     30 of 30 (100%), control 20 of 20
coverage                                    100% lines, 99.68% branches
FIFO proofs                                 56 of 56
scan_clk insertion in shift, 10 ps slew     SS 262.9 to 304.7 ps, TT 203.0 to 231.5 ps,
(view tables)                               FF 170.0 to 191.4 ps
==========================================  ==============================================

Open and weak
~~~~~~~~~~~~~

* The flow proof holds only under the third clock rule, which drops the traces
  in which a fec edge shares a step with a core edge. ``bad_ratio`` finds its
  trace only with the core's inputs steered, and ``outbuf_room_ahead`` plants
  the same edit as ``outbuf_room_over`` in another group.
* The parent must place its M8 straps for every engine as the integration notes
  state. A uniform 10 um grid breaks the 2% limit, and the parent's own drop
  with the uneven strap spacing at the engine boundaries is not analysed.
* The abutment check runs on 5 um strips along the seams, because the deck did
  not finish on a whole engine. That the strips hold every interaction rests on
  the reach of the deck's rules (1 um at most, the latch-up rule aside), not on
  a run. Engines side by side and an R0-only column were not checked.
* The port arcs of the shift views (scan inputs, ``scan_en``, ``scan_out``) are
  not compared by any check.
* When a status packet four slots before a bad packet reports and clears the
  event, no bench run compares the bad packet's own message.
* Power and IR rest on typical-only macro views, the ECO stage adds 1,439
  buffers for two endpoints, capture has no timing mode, and the Liberty check
  does not compare the reset ports, as in release 1.0.

Release 1.0
-----------

Release 1.0 of the Colymbus-FDE engine is the routed ASAP7 block of commit
db0df24, built and checked by run r22-release: ``make signoff`` as one command on a
fresh clone, build/ empty. The sign-off command gave SIGNOFF PASS. Of the
project's own scripts every one passed except the FIFO proofs, which stay open
(below).

Contents
~~~~~~~~

* RTL of the engine (``rtl/``), with the four macro wrappers for the ASAP7
  fake SRAMs and regfiles, and the reference model (``model/``).
* Constraints of the functional and shift modes (``constraints/``), the flow
  from synthesis to GDS with the ECO stage (``flow/``, ``Makefile``), and the
  sign-off set-up with its limits (``signoff/``).
* The testbench, unit benches, formal FIFO proofs, scan and X-propagation
  tests (``tb/``, ``tests/``).
* Documents: the engine plan, the interface specification, the integration
  notes with the pin table, the design review and these notes.

Views
~~~~~

``make views`` builds the hand-off views from the signed-off layout into
``build/fde_engine/views``. They are built, never committed.

=====================  =================================================  ==================================
View                   Content                                            Checked by
=====================  =================================================  ==================================
GDS                    merged layout with the cells and macros            sign-off DRC and LVS
LEF abstract           pins, M7 supply straps, M1 to M7 closed elsewhere  LEF check, pin table
Netlist                routed Verilog, physical cells left out            names check, equivalence
SPEF                   slow, typical and fast extraction                  names check
Liberty                SS, TT and FF, each from a session of its corner   Liberty check
SDC                    functional and shift modes, as written resolved    names check, Liberty check
=====================  =================================================  ==================================

The view checks (``make check-views``) read the views as the lane would:

* LEF check: the abstract read into an empty parent has every signal pin on the
  west or east edge as the floorplan places it, its supply pins on M7 only, and
  obstructions over M1 to M7 except at the pins.
* Liberty check: a parent that holds one engine is timed from each corner's
  Liberty view against the block's own timing at that corner. Input setup and
  hold, clock to output and the clock insertion agree within 6 ps at every
  corner. The three reset ports are left out, because the block bounds them by
  a maximum delay to their synchronizers while the model gives them recovery
  arcs.
* Names check: the netlist, each corner's SPEF and each mode's SDC read
  together in the open timer leave no unmatched name, no unconstrained
  endpoint and no loaded net without parasitics.
* Pin table: the table of the integration notes is written again from the LEF
  and must equal the committed one.

Each check has a self-test on damaged views (``make check-views-self-test``),
and each damage was seen to fail.

Measured figures
~~~~~~~~~~~~~~~~

All figures are from run r22-release. The README's table of targets gives the
limit of each.

==========================================  ==============================================
Quantity                                    Measured
==========================================  ==============================================
setup slack at SS, 5% OCV                   +33.5 ps (func), +208.4 ps (shift)
hold slack, SS, TT and FF, both modes       +12.6 ps worst (FF)
TT hold from the routed database            +26.41 ps (func), +27.90 ps (shift), no
                                            endpoint within 10 ps
hold buffers                                10,494, 5.41% of the standard-cell area
                                            (clock trees 6,921, routing 2,134, ECO 1,439)
clock insertion / skew at SS                core_clk 323.2 / 22.3 ps, fe_clk 156.1 / 8.5
                                            ps, fec_clk 252.3 / 13.3 ps
static IR drop                              1.25% VDD, 1.28% VSS
DRC, LVS                                    0, 0
outline                                     251.10 x 125.55 um, 19 macros
cells                                       78,111 at synthesis
power at the workload, TT                   176.4 mW (estimate)
throughput, tap loop                        48 samples per 32 cycles, 252 cycles
coverage, mutants                           100% lines, 99.35% branches, 93.3% caught
==========================================  ==============================================

Known misses
~~~~~~~~~~~~

* FIFO proofs, 49 of 51: the output FIFO's proof that no write meets a full
  FIFO under the flow model has an induction step that fails on a state with 30
  beats in the FIFO and 7 credits at the fec half, and the planted fault ``outbuf_bad_ratio`` finds no trace in 300 s.
  Three methods were tried (Formal proofs of the FIFO crossings). The row
  stands in ``signoff/pending``.

Weaknesses
~~~~~~~~~~

* Power and IR drop are estimates. The macros have a typical view only, and
  their power is the figure that the sign-off set-up states for each macro.
  Paths into and out of the macros rest on the same view.
* The ECO stage repaired two shift-mode hold endpoints at FF with 1,439
  buffers, far more than the two paths need, because the repair works on every
  path within its margin. They take 105 um2, 0.73% of the standard-cell area.
* The IR figure holds only for the M8 feed offsets that were analysed. The
  engine pitch of a column (125.55 um) is not a multiple of the 10 um M8 pitch,
  so other engines of the column meet the parent's straps at other offsets.
* The router left wires down to 0.35 um inside the south edge. Abutted copies
  of the GDS were not checked for DRC, and the block is signed off in R0 only.
* Capture (``test_mode`` 1, ``scan_en`` 0) has no timing mode, and the views
  hold no clock-tree table for ``scan_clk``.
* The Liberty check does not compare the reset ports (above).
* Two mutants survive the sign-off's 12 bench runs: a stuck step-code bit that
  matters only for step code 2, and an inverted test clock at the fe tree's
  root mux. The bench runs ``smallstep`` and ``testmode``, added after the
  release, catch both, but the sign-off takes no more than 12 runs, so they run
  only in ``make bench`` and CI.
* The cell count, 78,111 at synthesis, is well above the 50,000 of the
  requirements' estimate, at the plan's sizes (Colymbus-FDE engine plan,
  section Rates and size).
