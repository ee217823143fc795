r22-release: release 1.0, make signoff from a clean clone of commit db0df24
==========================================================================

``make signoff NUM_CORES=6`` ran as one command on a fresh clone of commit
db0df24, build/ empty and HOME empty: synthesis, the flow to GDS, the ECO
stage, the views, ``signoff run --record -j 8``, then the own checks (now with
the hold report), the equivalence of the signed-off netlist, the FIFO proofs
and the view checks side by side. Wall time 35 min 46 s; exit code 2, because
the FIFO proofs fail (below). The signed-off DEF is byte for byte that of
r21-signoff, since nothing that the layout reads changed, and
``runs/signoff.csv`` was written again with the same figures.

The sign-off command::

    figures: bench_samples_per_32_cycles=48 bench_loop_cycles=252 synth_cells=78111
      die_area_um2=31526 core_area_um2=29393 cell_area_um2=14461 wire_length_um=4.3732e+05
      power_mw=176.44 period_ns=1 setup_slack_ns=0.033508 hold_slack_ns=0.012564
      timed_endpoints=71730 exceptions=15 excepted_endpoints=110 max_delays_ns=0.3
    SIGNOFF PASS fde_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(lock: a clone outside the project tree has no locked copy beside it; record:
the run wrote the record.) Coverage 100% of lines and 99.35% of branches;
mutants 28 of 30 caught (93.3%), control mutants 20 of 20.

==================================  ========  ========================================
Own script                          Verdict   Figures
==================================  ========  ========================================
timing at SS, TT, FF (func),        pass      core_clk 323.2 / 22.3 ps, fe_clk 156.1 /
TT (shift)                                    8.5 ps, fec_clk 252.3 / 13.3 ps
                                              (insertion / skew at SS, every sink);
                                              Gray and credit buses 126.6 ps at most
hold report                         pass      TT hold +26.41 ps func, +27.90 ps shift,
                                              no endpoint within 10 ps; hold buffers
                                              10,494, 782.86 um2 = 5.41% of 14,460.97
                                              um2
hold report self-test               pass      4 of 4 damaged inputs fail
cells                               pass      SLVT 9.83%; starting utilization 55.67%
scan shift                          pass      16 chains of 1,079 to 1,080 flops
unknowns after reset                pass      0 on the RTL and on the netlist
equivalence                         pass      RTL to synthesis (36 s), synthesis to
                                              the signed-off netlist (44 s)
FIFO proofs                         fail      49 of 51: ``outbuf_flow`` undecided,
                                              fault ``outbuf_bad_ratio`` without a
                                              trace in 300 s
view checks: LEF                    pass      pins on the west and east edges, M4;
                                              supply on M7; M1 to M7 closed
view checks: Liberty                pass      3 of 3 corners within 6 ps, 121 ports;
                                              the reset ports not compared
view checks: names                  pass      6 of 6 and 2 of 2 sessions, no
                                              unconstrained endpoint
view checks: pin table              pass      162 signal pins, equal to doc/pins.rst
==================================  ========  ========================================

The hold report of the routed database::

    Hold buffers by stage (added, removed, total in the layout after the stage)
      place    added      0  removed     0  total      0
      cts      added   6921  removed     0  total   6921  repair log 6921
      route    added   2134  removed     0  total   9055  repair log 2134
      final    added      0  removed     0  total   9055
      eco      added   1439  removed     0  total  10494  repair log 1439
    Hold buffers in the routed layout by master: 9882 BUFx2_ASAP7_75t_R, 612 BUFx4_ASAP7_75t_R
    FIGURE hold_buffer_area_pct 5.41
    Worst hold paths at TT, func (slack ps, capture clock, startpoint, endpoint)
         26.41  core_clk u_datapath.u_ifft.u_stage5.u_a.g_stages.stage_q[2][3]$_DFF_P_/QN  ->  u_datapath.u_efft.u_comm2.u_lower.g_stages.stage_q[4][4]$_DFF_P_/SI
         27.28  core_clk u_datapath.u_ifft.u_stage5.u_cmul.ii_low_q[7]$_DFF_P_/QN  ->  u_datapath.u_errbuf.u_upper.g_stages.stage_q[9][10]$_DFF_P_/SI
    Worst hold paths at TT, shift (slack ps, capture clock, startpoint, endpoint)
         27.90  scan_clk in_data[25]  ->  u_inbuf.write_data0[25]$_DFFE_PP_/D
         28.47  scan_clk u_outbuf.u_write_sync.sync_stage1[3]$_DFF_PN0_/QN  ->  u_outbuf.u_write_sync.sync_stage2[3]$_DFF_PN0_/D

A hold buffer is a buffer that bears the repair's own instance name. Its count
at each stage equals the count in that stage's repair log.

The view checks pass for the first time in a release run. The handed-off
constraints now give each reset port an arrival at its own clock and
``scan_en`` the tester's budget in shift, so the open timer leaves no endpoint
unconstrained (r21-signoff left 2 in function and 3 in shift), and the Liberty
check leaves the reset ports out with a stated reason.

Failed or unchecked
-------------------

* FIFO proofs, 49 of 51, unchanged from r21-signoff (``signoff/pending``).
* Two mutants survive the bench: a stuck step-code bit of the error FFT's
  input token, which matters only for step code 2 (the bench adapts with codes
  9 to 15), and an inverted test clock at the fe tree's root mux (no run uses
  ``test_mode``). The sign-off check passes at 93.3%. The runs ``smallstep``
  and ``testmode``, added after this run, catch both on changed copies of the
  RTL. The sign-off's bench takes at most 12 runs, so they are not in its list:
  with them added in a folder of its own, its design check failed on the run
  count and its mutation check caught 30 of 30.
* The sign-off's bench check notes that no run toggles ``scan_clk``.
