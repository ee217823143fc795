r39-release: release 1.3, make signoff from a clean clone of commit 4355d64
===========================================================================

``make signoff NUM_CORES=4`` ran as one command on a fresh clone of commit
4355d64, build/ empty and HOME empty, with the clone placed beside the locked
copy of the limits, so that the lock check applies. It ran synthesis, the flow
to GDS with the spare cells placed, the ECO stage, the views, ``signoff run
--record -j 8``, then the own checks, the capture check's self-test, the
equivalence of the signed-off netlist, the FIFO proofs, the view checks and the
spare-cell check side by side. Wall time 45 min 28 s (2,728 s). Exit code 0, and
the last line of the target::

    make signoff: sign-off command and own scripts passed

The sign-off command::

    figures: bench_samples_per_32_cycles=48 bench_loop_cycles=252 synth_cells=78220
      die_area_um2=31526 core_area_um2=29393 cell_area_um2=13813 wire_length_um=4.2429e+05
      power_mw=153.59 period_ns=1 setup_slack_ns=0.02894 hold_slack_ns=0.008601
      timed_endpoints=1.0659e+05 exceptions=20 excepted_endpoints=134 max_delays_ns=0.3
    SIGNOFF PASS fde_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed with 2 of 2 items. ``runs/signoff.csv`` was written again
by this run. A first start of the release on commit 05e951d gave a signed-off
DEF and netlist byte for byte those of the trial build e2 of run r38-spares,
whose sign-off failed its electrical check on the scan enable tree. That start
was stopped by hand, and the fix is commit 4355d64.

=======================  ===========================================================
Sign-off check           Items
=======================  ===========================================================
goals                    6 of 6: power_mw 153.59 (at most 170), cell_area_um2 13,813
                         (at most 14,000), throughput 48, loop 252, die area
bench                    18 of 18, the twelve runs
coverage                 lines 832 of 832 (100%), branches 308 of 309 (99.68%)
mutants                  30 of 30 caught (100%), control mutants 20 of 20
gatesim                  24 of 24
equiv                    6 of 6, spare registers free
electrical               19 of 19
slack                    69 of 69 in func, shift and capture: setup +28.9 ps (func,
                         SS), hold +8.6 ps (FF, func and capture)
ir                       VDD 1.171% (8.20 mV), VSS 1.203% (8.42 mV)
clocks                   clock-pin slew 28.22 ps at TT
drc, lvs                 3 of 3, 7 of 7
=======================  ===========================================================

Setup and hold at each corner and mode (ps):

=======  ======  ======  ======  ======  ======  ======
Mode     setup   setup   setup   hold    hold    hold
         SS      TT      FF      SS      TT      FF
=======  ======  ======  ======  ======  ======  ======
func     +28.9   +152.3  +196.4  +34.9   +21.0   +8.6
shift    +146.1  +197.4  +224.3  +34.4   +18.8   +9.2
capture  +146.1  +197.4  +224.3  +34.4   +18.8   +8.6
=======  ======  ======  ======  ======  ======  ======

Setup in shift and capture is that of the reset paths from the ports under
their 300 ps bound.

Own scripts
-----------

==================================  ========  ========================================
Own script                          Verdict   Figures
==================================  ========  ========================================
timing at SS, TT, FF (func),        pass      core_clk 331.3 / 28.2 ps, fe_clk 183.4 /
TT (shift, capture)                           6.5 ps, fec_clk 274.8 / 10.7 ps
                                              (insertion / skew at SS, every sink,
                                              spare flops included); Gray bus skew
                                              120.6 ps at SS
hold report                         pass      TT hold +21.23 / +16.25 / +17.33 ps in
                                              func, shift and capture, no endpoint
                                              within 10 ps; hold buffers 2,602 (cts
                                              821, route 1,764, ECO 17; func 688,
                                              shift 1,914, capture 0), 156.82 um2 =
                                              1.14% of 13,813.27 um2
hold report self-test               pass      4 of 4 damaged inputs fail
cells                               pass      SLVT 11.24%; starting utilization 55.77%
scan shift                          pass      16 chains of 1,079 to 1,080 flops; 144
                                              spare scan flops outside the chains
capture                             pass      17,273 of 17,273 chain bits and 63,715
                                              other bits equal to the netlist of
                                              synthesis; 0 of 19 macros clocked and 0
                                              words changed in shift; 288 spare flops
                                              left out
capture self-test                   pass      two swapped flops and one inverter made
                                              a buffer each fail
unknowns after reset                pass      0 on the RTL and on the netlist
equivalence                         pass      synthesis to the signed-off netlist
                                              (scan_en held at 0)
FIFO proofs                         pass      56 passed, 0 failed
view checks: LEF, Liberty, names,   pass      Liberty 3 of 3 corners within 6 ps;
pin table                                     names 9 of 9 and 3 of 3 sessions clean
spare cells                         pass      144 groups, 2,016 cells, 287.63 um2;
                                              every cell within 15.98 um of a group
                                              (rule 17 um)
spare-cell self-test                pass      6 of 6 as expected (the clean input
                                              passes, five damaged copies fail)
==================================  ========  ========================================

Equivalence of the signed-off netlist keeps every one of the 36,958 compare
points of the netlist of synthesis matched, none open, broken or skipped. The
288 spare flops add 1,152 compare points of their own on the layout's side
(sequential outputs 17,523 in release 1.2, 17,811 here).

On the same layout
------------------

The layout results below ran on a copy of this run's ``eco`` folder in a
worktree of commit 4355d64.

* ``make abutment`` (its three decks and compare steps): 24,706 markers in 13
  rules both stacked and apart, 0 new; the self-test's 2.5 um move gives 4 new
  M6.AUX.3 markers.
* ``make feeds`` at VDD offsets 0, 2, 3.4, 4, 5 and 7.15 um: every offset passes, worst VDD
  1.95% (13.7 mV) at 3.4 um and VSS 1.74% (12.2 mV) at 7.15 um, as in
  r36-release.
* ``make capture-paths`` on this run's sign-off parasitics: 262 endpoints in 5
  classes, worst hold at FF +24.4 ps (crossing), +20.6 ps (reset), +21.7 ps
  (lockup), +60.2 ps (scan output) and +9.2 ps (a port under the tester
  budget); within one tree +8.6 ps.
* ``make breakdown``: spares 0.369 mW (clock pins of the spare flops 0.366 mW,
  leakage 0.003 mW), clock tree 9.361 mW against 9.127 mW in release 1.2.
* ``make pictures RUN=r39-release``: ``units.png``, ``clock_tree.png`` and
  ``spares.png``.

CI (``.ci/run`` on a clean clone of commit ac3a988, HOME empty, 15 cores)
passed 10 of 10 suites in 7 min 3 s. The commits after 4355d64 change only
documents, run records, the pictures and the record of the
sign-off figures.

Not run: the feed offsets other than the six above; the capture check with more
than one pattern; a metal-only change on the spares.
