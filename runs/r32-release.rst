r32-release: release 1.1, make signoff from a clean clone of commit a064335
==========================================================================

``make signoff NUM_CORES=4`` ran as one command on a fresh clone of commit
a064335, build/ empty and HOME empty, with the clone placed beside the locked
copy of the limits and testbench, so that the lock check applies. It ran
synthesis, the flow to GDS, the ECO stage, the views, ``signoff run --record
-j 8``, then the own checks, the equivalence of the signed-off netlist, the FIFO
proofs and the view checks side by side. Wall time 37 min 31 s. Exit code 0,
and the last line of the target::

    make signoff: sign-off command and own scripts passed

A first start of the same command stopped in the finishing stage when the
machine's disk filled up; it was started again from an empty build folder, and
the figures here are those of the second start. The signed-off DEF is byte for
byte that of the build of variant scan in run r31-levers and of a build of
commit db0fcf8 at the same thread count, on which ``make abutment`` and the
feed sweep of the integration notes ran. ``runs/signoff.csv`` was written again.

The sign-off command::

    figures: bench_samples_per_32_cycles=48 bench_loop_cycles=252 synth_cells=78507
      die_area_um2=31526 core_area_um2=29393 cell_area_um2=13533 wire_length_um=4.18e+05
      power_mw=153.09 period_ns=1 setup_slack_ns=0.021701 hold_slack_ns=0.008186
      timed_endpoints=71782 exceptions=15 excepted_endpoints=110 max_delays_ns=0.3
    SIGNOFF PASS fde_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed with 3 of 3 items, the locked testbench among them. The
record check is not applicable because the run wrote the record.

=======================  ===========================================================
Sign-off check           Items
=======================  ===========================================================
goals                    6 of 6: power_mw 153.09 (at most 170), cell_area_um2 13,533
                         (at most 14,000), throughput 48, loop 252, die area
bench                    18 of 18, the twelve runs of the locked bench
coverage                 lines 832 of 832 (100%), branches 308 of 309 (99.68%)
mutants                  30 of 30 caught (100%), control mutants 20 of 20
gatesim                  24 of 24
slack                    48 of 48: setup +21.7 ps (func, SS), hold +8.2 ps (FF)
ir                       VDD 1.172% (8.20 mV), VSS 1.203% (8.42 mV)
clocks                   clock-pin slew 28.73 ps at TT
drc, lvs                 3 of 3, 7 of 7
=======================  ===========================================================

Own scripts
-----------

==================================  ========  ========================================
Own script                          Verdict   Figures
==================================  ========  ========================================
timing at SS, TT, FF (func),        pass      core_clk 318.6 / 19.7 ps, fe_clk 174.1 /
TT (shift)                                    3.4 ps, fec_clk 258.7 / 5.7 ps
                                              (insertion / skew at SS, every sink)
hold report                         pass      TT hold +17.62 ps func, +21.00 ps shift,
                                              no endpoint within 10 ps; hold buffers
                                              2,448 (cts 693, route 1,752, ECO 3),
                                              147.62 um2 = 1.09% of 13,533.14 um2
hold report self-test               pass      4 of 4 damaged inputs fail
cells                               pass      SLVT 13.00%; starting utilization 55.80%
scan shift                          pass      16 chains of 1,079 to 1,080 flops
unknowns after reset                pass      0 on the RTL and on the netlist
equivalence                         pass      RTL to synthesis, synthesis to the
                                              signed-off netlist
FIFO proofs                         pass      56 passed, 0 failed (415 s at 4 jobs)
view checks: LEF, Liberty, names,   pass      Liberty 3 of 3 corners within 6 ps;
pin table                                     names 6 of 6 and 2 of 2 sessions clean;
                                              pin table equal to doc/pins.rst
==================================  ========  ========================================

The Liberty check's lines for the shift views at a 10 ps slew on ``scan_clk``
(SS, TT, FF)::

    shift scan_clk (slew 10): block 267.41 to 300.41 ps, ... view tables 268.13 to 300.31
    shift scan_clk (slew 10): block 207.47 to 230.69 ps, ... view tables 207.89 to 230.66
    shift scan_clk (slew 10): block 173.84 to 193.14 ps, ... view tables 174.17 to 193.10

On the same layout
------------------

* ``make abutment``: 24,524 markers in 13 rules both stacked and apart, 0 new;
  the self-test's moved copy gives 16 new markers.
* ``make check-views-self-test``: every damaged view fails (LEF, Liberty 7 of
  7, names).
* ``make feeds FEED_OFFSETS="0 2 3.4 4 5 7.15"``: the figures are in the
  integration notes, section Power.
* ``make breakdown``: the before-and-after tables of the release notes,
  section Release 1.1.
* ``make pictures RUN=r32-release``: ``units.png`` and ``clock_tree.png``.

CI (``.ci/run`` on a clean clone of commit 023ea2e, the record of this run,
HOME empty, 15 cores) passed 10 of 10 suites in 8 min 29 s. The commits after
a064335 change only documents, run records, the pictures and their script.

Not run: the feed offsets other than the six above.
