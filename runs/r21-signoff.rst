r21-signoff: make signoff from a clean clone of commit c790334
===============================================================

``make signoff NUM_CORES=6`` ran as one command on a fresh clone of commit
c790334, build/ empty and HOME empty: synthesis at high effort, the flow to
GDS, the ECO stage, the views, ``signoff run --record -j 8``, then the own
checks, the equivalence of the signed-off netlist, the FIFO proofs and the view
checks side by side. Wall time 53 min 18 s; exit code 2, because two of the
project's own scripts fail (below). The layout is the same as r20-signoff's
(the signed-off DEF is byte for byte equal), and ``runs/signoff.csv`` is this
run's record.

The sign-off command::

    figures: bench_samples_per_32_cycles=48 bench_loop_cycles=252 synth_cells=78111
      die_area_um2=31526 core_area_um2=29393 cell_area_um2=14461 wire_length_um=4.3732e+05
      power_mw=176.44 period_ns=1 setup_slack_ns=0.033508 hold_slack_ns=0.012564
      timed_endpoints=71730 exceptions=15 excepted_endpoints=110 max_delays_ns=0.3
    SIGNOFF PASS fde_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(lock: a clone outside the project tree has no locked copy beside it; record:
the run wrote the record.) The ECO stage repaired two shift-mode hold endpoints
at FF, as in r20-signoff (1,439 buffers, router DRC 0).

==================================  ========  ========================================
Own script                          Verdict   Figures
==================================  ========  ========================================
timing at SS, TT, FF (func),        pass      core_clk 323.2 / 22.3 ps, fe_clk 156.1 /
TT (shift)                                    8.5 ps, fec_clk 252.3 / 13.3 ps
                                              (insertion / skew at SS, every sink);
                                              TT hold +26.4 ps func, +27.9 ps shift;
                                              Gray and credit buses 126.6 ps at most
cells                               pass      hold buffers 10,494, 5.41% of 14,461
                                              um2; SLVT 9.83%; starting utilization
                                              55.67%
scan shift                          pass      16 chains of 1,079 to 1,080 flops
unknowns after reset                pass      0 on the RTL and on the netlist
equivalence                         pass      RTL to synthesis, synthesis to the
                                              signed-off netlist (51 s)
FIFO proofs                         fail      49 of 51: ``outbuf_flow`` undecided,
                                              fault ``outbuf_bad_ratio`` without a
                                              trace in 300 s
view checks: LEF                    pass      pins on the west and east edges, M4;
                                              supply on M7; M1 to M7 closed
view checks: Liberty                pass      3 of 3 corners within 6 ps
view checks: names                  fail      2 endpoints unconstrained in function,
                                              3 in shift, in the open timer
==================================  ========  ========================================

The unconstrained endpoints of the names check are the first stages of the two
reset synchronizers that bring ``fe_rst_n`` and ``fec_rst_n`` into the core
halves of the FIFOs. Their only bound is the 300 ps maximum delay from the
reset ports, which the sign-off times (``setup/shift/SS +208.4 ps, fe_rst_n to
u_in_core_reset.sync_stage1``) and its ``constrained`` check accepts, while the
open timer's ``check_setup`` counts them as unconstrained. In shift the test
enable of the error-path clock gate is left free on purpose (the shift SDC of
the views holds ``scan_en`` beside it). Both misses stand in
``signoff/pending``. The engine is therefore not signed off, although the
sign-off command passed.
