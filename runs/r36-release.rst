r36-release: release 1.2, make signoff from a clean clone of commit 4293e4c
===========================================================================

``make signoff NUM_CORES=4`` ran as one command on a fresh clone of commit
4293e4c, build/ empty and HOME empty, with the clone placed beside the locked
copy of the limits, so that the lock check applies. It ran synthesis, the flow
to GDS, the ECO stage, the views, ``signoff run --record -j 8``, then the own
checks, the capture check's self-test, the equivalence of the signed-off
netlist, the FIFO proofs and the view checks side by side. Wall time 47 min 5 s.
Exit code 0, and the last line of the target::

    make signoff: sign-off command and own scripts passed

The sign-off command::

    figures: bench_samples_per_32_cycles=48 bench_loop_cycles=252 synth_cells=78220
      die_area_um2=31526 core_area_um2=29393 cell_area_um2=13502 wire_length_um=4.151e+05
      power_mw=152.64 period_ns=1 setup_slack_ns=0.025475 hold_slack_ns=0.006267
      timed_endpoints=1.0659e+05 exceptions=20 excepted_endpoints=134 max_delays_ns=0.3
    SIGNOFF PASS fde_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed with 2 of 2 items (the limits only; the testbench is no
longer locked). ``runs/signoff.csv`` was written again by this run.

=======================  ===========================================================
Sign-off check           Items
=======================  ===========================================================
goals                    6 of 6: power_mw 152.64 (at most 170), cell_area_um2 13,502
                         (at most 14,000), throughput 48, loop 252, die area
bench                    18 of 18, the twelve runs
coverage                 lines 832 of 832 (100%), branches 308 of 309 (99.68%)
mutants                  30 of 30 caught (100%), control mutants 20 of 20
gatesim                  24 of 24
slack                    69 of 69 in func, shift and capture: setup +25.5 ps (func,
                         SS), hold +6.3 ps (FF, func and capture)
crossings                7 of 7, capture mode searched
ir                       VDD 1.171% (8.20 mV), VSS 1.203% (8.42 mV)
clocks                   clock-pin slew 28.07 ps at TT
drc, lvs                 3 of 3, 7 of 7
=======================  ===========================================================

Setup and hold at each corner and mode (ps):

=======  ======  ======  ======  ======  ======  ======
Mode     setup   setup   setup   hold    hold    hold
         SS      TT      FF      SS      TT      FF
=======  ======  ======  ======  ======  ======  ======
func     +25.5   +124.4  +173.4  +33.3   +20.3   +6.3
shift    +180.1  +218.5  +238.5  +33.3   +20.3   +10.1
capture  +180.1  +218.5  +238.5  +33.3   +20.3   +6.3
=======  ======  ======  ======  ======  ======  ======

Setup in shift and capture is that of the reset paths from the ports under
their 300 ps bound. The worst capture hold is the functional path of the same
endpoint within one tree.

Own scripts
-----------

==================================  ========  ========================================
Own script                          Verdict   Figures
==================================  ========  ========================================
timing at SS, TT, FF (func),        pass      core_clk 336.0 / 32.9 ps, fe_clk 174.6 /
TT (shift, capture)                           4.9 ps, fec_clk 271.6 / 5.3 ps
                                              (insertion / skew at SS, every sink);
                                              Gray bus skew 152.0 ps at SS
hold report                         pass      TT hold +21.03 ps in func, shift and
                                              capture, no endpoint within 10 ps; hold
                                              buffers 2,486 (cts 753, route 1,732, ECO
                                              2; func 786, shift 1,700, capture 0),
                                              148.95 um2 = 1.10% of 13,501.74 um2
hold report self-test               pass      4 of 4 damaged inputs fail
cells                               pass      SLVT 11.17%; starting utilization 55.77%
scan shift                          pass      16 chains of 1,079 to 1,080 flops
capture                             pass      17,273 of 17,273 chain bits and 63,715
                                              other bits equal to the netlist of
                                              synthesis; 0 of 19 macros clocked and 0
                                              words changed in shift; 10 of 19 macros
                                              clocked at the capture edge
capture self-test                   pass      two swapped flops and one inverter made
                                              a buffer each fail
unknowns after reset                pass      0 on the RTL and on the netlist
equivalence                         pass      synthesis to the signed-off netlist
                                              (scan_en held at 0)
FIFO proofs                         pass      56 passed, 0 failed
view checks: LEF, Liberty, names,   pass      Liberty 3 of 3 corners within 6 ps in
pin table                                     function, shift and capture, reset ports
                                              included; names 9 of 9 and 3 of 3
                                              sessions clean (212 shift endpoints fed
                                              only by the held macros named apart);
                                              pin table equal to doc/pins.rst
==================================  ========  ========================================

First start
-----------

A first start of the same command on commit bd2e90c ended with SIGNOFF FAIL:
27 checks passed and gatesim failed on one item, the test-mode run on the final
netlist (``ERROR watchdog expired in testmode``). That run then held
``scan_en`` at 1 for 96 cycles amid traffic, to check the macros' clock gates
in the RTL. On the final netlist ``scan_en`` shifts every chain, so the state
after the stretch was that of the chains and the input never drained. The
stretch was taken out of the bench (commit 4293e4c), and the capture check of
the own checks now fails if any macro is clocked or any macro word changes while
the chains are loaded (commit 355d035), which it does on the release 1.1
netlist. Before that first start, one more attempt had stopped at the sign-off
command (``SIGNOFF ERROR``), because a sign-off process of an attempt stopped
by hand kept writing into the new build folder; it was started again once no
such process was left. The signed-off DEF of every start and of the trial build
of commit 85bf7a9 is byte for byte the same, so the layout results below ran on
the trial build.

On the same layout
------------------

* ``make abutment``: 24,064 markers in 15 rules both stacked and apart, 0 new.
  Its self-test with the old move of 0.63 um gave no new marker on this layout,
  so the move is now 2.5 um (commit db1eeaf), which gives 4 new M4.S.1 markers.
* ``make feeds FEED_OFFSETS="0 2 3.4 4 5 7.15"``: every offset passes, worst VDD
  1.95% (13.7 mV) at 3.4 um and VSS 1.74% (12.2 mV) at 7.15 um, as in
  r32-release. The figures are in the integration notes, section Power.
* ``make check-views-self-test`` in the release clone: exit 0; every damaged
  view fails (LEF, Liberty 15 of 15, names).
* ``make capture-paths`` in the release clone, on its own sign-off parasitics:
  the table of the release notes, section Release 1.2 (262 endpoints in 5
  classes, worst hold +10.5 ps at FF, a scan input), the same as on the trial
  build.
* ``make pictures RUN=r36-release``: ``units.png`` and ``clock_tree.png``.

CI (``.ci/run`` on a clean clone of commit 1f34b1d, the record of this run,
HOME empty, 15 cores) passed 10 of 10 suites in 8 min 50 s. The commits after
4293e4c change only documents, run records, the pictures and the record of the
sign-off figures.

Not run: the feed offsets other than the six above; the capture check with more
than one pattern.
