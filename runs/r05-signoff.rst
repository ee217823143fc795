r05-signoff: first sign-off of the routed engine
================================================

The first routed engine (flow run r04-route on commit 28a175d, with the RTL of
4ce34b6) went through ``signoff run signoff/fde_engine.toml`` whole. It took 41
minutes with 6 cores and about 24 GB at its peak. 22 checks passed, among them
slack in both modes at SS, TT and FF, gatesim, equiv, rtl, coverage (100% of
lines, 99.3% of branches), DRC and LVS (0 violations), routing, power and the
two goals (48 samples per 32 cycles, loop 252 cycles).

    SIGNOFF FAIL fde_engine (not signed off): 22 passed; failed: mutants, structure, crossings, ir, clocks, electrical, record

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Check
     - Report line
     - Cause and fix
   * - mutants
     - with no mutant on, run test=workload ... does not pass on the RTL as Yosys reads it: got 0000005e ... exp 5fb1e35e
     - The Yosys reading lost an indexed part-select into the slicer's beat array, so bytes 1 to 3 of every beat were 0. Commit d38ce99 writes constant slices.
   * - structure
     - 2 latches not listed under [[allow]]: scan_lockup_0_0, scan_lockup_15_1
     - The two lockup latches are listed under [[allow]] with their reason.
   * - crossings
     - 47 crossings with no [[crossing]] entry
     - The Gray, credit and toggle synchronizers and the raw resets are listed.
   * - electrical
     - 19 ports meet logic with no buffer or pad between: core_clk, fe_clk, fec_clk, scan_out[0] ...
     - The floorplan hook buffers the clock inputs and the stitch hook each scan_out.
   * - clocks
     - slew/func/TT: 123.86 ps (at most 60) ... 69 of 17503 pins over
     - The macro clock pins had been hung on register leaves, and one leaf carried a flop and both clock pins of a tap regfile. Each macro now gets a clock buffer of its own beside its pins.
   * - ir
     - drop/VSS: 6.17% (at most 2), 43.2 mV at u_datapath.u_lms.g_tap[0].u_tap.u_macro; drop/VDD: 3.12%, 21.8 mV at the phase table
     - See below.
   * - record
     - no row for fde_engine in runs/signoff.csv
     - The next whole run is made with --record.

The IR drop was read with the sources at the crossings of a 20 um parent M8
pitch with the block's M7 straps. Only the macro supply nodes exceeded 2%, and
the worst ones were regfiles next to the north and south edges, up to 20 um
along an M7 strap from the nearest feed of their net. We ran the solver of the
same check on the same layout twice more by hand: fed every 2 um along every M7
strap it read 9.1 mV (1.3%), which is the drop below M7; fed at a 10 um parent
pitch it read 16.1 mV on VSS (2.3%) and 10.3 mV on VDD (1.5%). The next layout
therefore halves the core M5 pitch (5.4 to 2.7 um) and the macro M5 pitch (1.92
to 0.96 um), and the integration notes give the parent a 10 um M8 pitch.

Figures of this run: setup slack +5.8 ps at SS (func), hold +7.9 ps at FF, clock
skew 67 ps, clock insertion 305 ps (core, SS), power 178.3 mW, cell area
14,686 um2, utilization 60.8%.
