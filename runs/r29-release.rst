r29-release: release 1.0.1, make signoff from a clean clone of commit 201d734
============================================================================

``make signoff NUM_CORES=6`` ran as one command on a fresh clone of commit
201d734, build/ empty and HOME empty, with the clone placed beside the
project's locked copy of the limits, so that the lock check applies. It ran
synthesis, the flow to GDS, the ECO stage, the views, ``signoff run --record
-j 8``, then the own checks, the equivalence of the signed-off netlist, the FIFO
proofs and the view checks side by side. Wall time 36 min 6 s. Exit code 0, and
the last line of the target::

    make signoff: sign-off command and own scripts passed

The signed-off DEF is byte for byte that of r22-release. The GDS has the same
size and differs only in the date fields of its library record and its 255
structure records. ``runs/signoff.csv`` was written again with the same
figures.

The sign-off command::

    figures: bench_samples_per_32_cycles=48 bench_loop_cycles=252 synth_cells=78111
      die_area_um2=31526 core_area_um2=29393 cell_area_um2=14461 wire_length_um=4.3732e+05
      power_mw=176.44 period_ns=1 setup_slack_ns=0.033508 hold_slack_ns=0.012564
      timed_endpoints=71730 exceptions=15 excepted_endpoints=110 max_delays_ns=0.3
    SIGNOFF PASS fde_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed (2 of 2), for the first time in a release run: the
clones of r21-signoff and r22-release had no locked copy beside them. The
record check is not applicable because the run wrote the record.

=======================  ===========================================================
Sign-off check           Items
=======================  ===========================================================
bench                    18 of 18, the twelve runs of the folded list (r25-bench)
coverage                 lines 832 of 832 (100%), branches 308 of 309 (99.68%)
mutants                  30 of 30 caught (100%), control mutants 20 of 20
gatesim                  24 of 24
slack                    48 of 48: setup +33.5 ps (func, SS), hold +12.6 ps (FF)
ir                       VDD 1.2477% (8.73 mV), VSS 1.2811% (8.97 mV)
clocks                   clock-pin slew 28.64 ps at TT
drc, lvs                 3 of 3, 7 of 7
=======================  ===========================================================

Own scripts
-----------

==================================  ========  ========================================
Own script                          Verdict   Figures
==================================  ========  ========================================
timing at SS, TT, FF (func),        pass      core_clk 323.2 / 22.3 ps, fe_clk 156.1 /
TT (shift)                                    8.5 ps, fec_clk 252.3 / 13.3 ps
                                              (insertion / skew at SS, every sink)
hold report                         pass      TT hold +26.41 ps func, +27.90 ps shift,
                                              no endpoint within 10 ps; hold buffers
                                              10,494 (cts 6,921, route 2,134, ECO
                                              1,439), 782.86 um2 = 5.41% of 14,460.97
                                              um2
hold report self-test               pass      4 of 4 damaged inputs fail
cells                               pass      SLVT 9.83%; starting utilization 55.67%
scan shift                          pass      16 chains of 1,079 to 1,080 flops
unknowns after reset                pass      0 on the RTL and on the netlist
equivalence                         pass      RTL to synthesis, synthesis to the
                                              signed-off netlist
FIFO proofs                         pass      56 passed, 0 failed, ``outbuf_flow``
                                              proved, ``outbuf_bad_ratio`` fails on
                                              ``a_no_full`` as it must
view checks: LEF                    pass      162 pins on the west and east edges,
                                              M4; supply on M7; M1 to M7 closed
view checks: Liberty                pass      3 of 3 corners within 6 ps, 121 ports,
                                              and the scan_clk tables of the shift
                                              views at 0, 10 and 30 ps
view checks: names                  pass      6 of 6 and 2 of 2 sessions clean
view checks: pin table              pass      equal to doc/pins.rst
==================================  ========  ========================================

The Liberty check's lines for the shift views at a 10 ps slew on ``scan_clk``
(SS, TT, FF)::

    shift scan_clk (slew 10): block 262.26 to 304.77 ps, ... view tables 262.94 to 304.66
    shift scan_clk (slew 10): block 202.50 to 231.56 ps, ... view tables 202.96 to 231.48
    shift scan_clk (slew 10): block 169.63 to 191.46 ps, ... view tables 169.98 to 191.39

What changed since r22-release
------------------------------

Nothing that the layout reads changed. The bench list, the reference model,
the FIFO proofs, the views and the view checks did (r24-formal to r28-views).

=================================  ======================  ======================
Item                               r22-release             r29-release
=================================  ======================  ======================
``make signoff`` exit code         2                       0
sign-off verdict                   PASS, 27 checks         PASS, 28 checks
lock check                         not applicable          pass
mutants caught                     28 of 30 (93.3%)        30 of 30 (100%)
branch coverage                    99.35%                  99.68%
FIFO proofs                        49 of 51                56 of 56
scan_clk tables in the views       none                    SS, TT, FF
=================================  ======================  ======================

Continuous integration
----------------------

``.ci/run`` on another clean clone of 201d734, HOME empty, after the release
run: 10 passed, 0 failed, 569 s for the suites (574 s for the script). The
longest suite is the FIFO proofs (569 s at three jobs), then the flow through
global placement (294 s) and the partial sign-off (282 s).

Not run here
------------

* ``make abutment`` (r26-abutment) and ``make feeds`` (r27-feeds) are not part
  of ``make signoff``. They read the same layout as this run, since the DEF is
  unchanged and the GDS differs only in its dates.
* ``make check-views-self-test`` ran in r28-views, not here.
* The sign-off's DRC ran its deck on 68 of the die's 338 windows of 10 um, as
  it does by default, and did not judge 50,796 markers in 15 rules that stock
  blocks break too (its own notes).
