Release notes 1.0
=================

Release 1.0 of the Colymbus-FDE engine is the routed ASAP7 block of commit
db0df24, built and checked by run r22-release: ``make signoff`` as one command on a
fresh clone, build/ empty. The sign-off command gave SIGNOFF PASS. Of the
project's own scripts every one passed except the FIFO proofs, which stay open
(below).

Contents
--------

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
-----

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
----------------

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
------------

* FIFO proofs, 49 of 51: the output FIFO's proof that no write meets a full
  FIFO under the flow model has an induction step that fails on a state with 30
  beats in the FIFO and 7 credits at the fec half, and the planted fault ``outbuf_bad_ratio`` finds no trace in 300 s.
  Three methods were tried (Formal proofs of the FIFO crossings). The row
  stands in ``signoff/pending``.

Weaknesses
----------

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
