r20-signoff: the first make signoff from a clean clone
======================================================

``make signoff NUM_CORES=6`` ran as one command on a fresh clone of commit
9950b14 with build/ empty and an empty HOME: synthesis at high effort, the
flow to GDS, the ECO stage, the views, ``signoff run --record -j 8``, and then
the own checks, the equivalence of the signed-off netlist, the FIFO proofs and
the view checks side by side. Wall time 55 min 5 s, peak 9.3 GB for the make
itself (the sign-off's tools run apart). Exit code 2.

The sign-off command gave ``SIGNOFF PASS fde_engine: 27 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record`` (lock:
a clone outside the project tree has no locked copy to compare; record: the
run wrote ``runs/signoff.csv``)::

    figures: bench_samples_per_32_cycles=48 bench_loop_cycles=252 synth_cells=78111
      die_area_um2=31526 core_area_um2=29393 cell_area_um2=14461 power_mw=176.44
      period_ns=1 setup_slack_ns=0.033508 hold_slack_ns=0.012564

The ECO stage found 2 endpoints of shift mode under its 8 ps hold margin at FF
(+3.01 ps in the router's timer) and repaired::

    before fast_shift      setup worst   223.56 ps,     0 under 5 ps  hold worst     3.01 ps,     2 under 8 ps
    nets: 1471 rerouted, 1439 new, of 105996
    cells: 1439 added (94807 without fillers and taps)
    router DRC: 0 violations
    after  fast_shift      setup worst   223.57 ps,     0 under 5 ps  hold worst    13.17 ps,     0 under 8 ps
    status repaired

The router's own repair raised hold at every corner to about 13 ps, so 1,439
buffers went in for two endpoints. That is more than the two endpoints needed,
and the hold-buffer share rose from about 4.7% to 5.41%; it stays well under
the limit, so the repair was kept as it is.

Own scripts:

===================  =======  ==================================================
Script               Verdict  Figures
===================  =======  ==================================================
own checks           pass     core_clk 323.2 ps / 22.3 ps at SS over every sink;
                              TT hold +26.4 / +27.9 ps; hold buffers 5.41%;
                              SLVT 9.83%; starting utilization 55.67%; 16
                              chains shifted; no unknown after reset
equivalence          pass     RTL to synthesis 59 s, synthesis to the signed-off
                              netlist 59 s
FIFO proofs          fail     13 passed, 6 failed (the proofs of this commit,
                              before the input FIFO's induction)
view checks          fail     views of this commit: LEF open on M1 to M7 and
                              pins covered; Liberty hold up to 17.6 ps off;
                              names: 11,058 shift endpoints unconstrained in
                              the open timer, 2 reset synchronizer inputs
===================  =======  ==================================================

The views and the proofs were fixed after the clone (commits c49160c, 81d2afd
and c790334), and the release run r21-signoff repeats this run on them.
