r46-layout: the derivative's first layouts, from its spares to its grid
=======================================================================

After the trial (r45-trial) the derivative was taken to the ECO stage three
times in the development build at ``NUM_CORES=4``, each time with one change
whose cause the layout before it showed. The third layout is the one that the
release run rebuilt: its routed DEF and netlist equal those of r47-release by
digest (``c48c4708...`` and ``355b2fe8...``).

==========  =============================================  ==========================================
Build       Change                                         Why
==========  =============================================  ==========================================
first       the spares planned from r45-trial's placement  the trial had none
            (107 groups), the grade's power grid
second      8 spare groups added for coverage (115)        16 cells lay up to 18.17 um from a group
third       M7 at 4.05 um to the die edges, macro M5       the grade's grid drops up to 2.15% at the
            0.312 um (plan, section Compact derivative)    parent's worst offset on this outline
==========  =============================================  ==========================================

First build
-----------

The whole sign-off on the first build (``signoff run`` at ``-j 8`` in the
development build) passed 28 checks. Two others could not pass there: frozen,
because the release 1.3.1 layout that it compares with was not in that build
folder (it passed, 2 of 2 items, once it was linked in), and record, because
the run was not recorded. Its figures::

    figures: bench_samples_per_32_cycles=48 bench_loop_cycles=252 synth_cells=79194 die_area_um2=27462
    cell_area_um2=13801 power_mw=168.26 setup_slack_ns=0.028446 hold_slack_ns=0.008433
    samples_per_ns=1.6502 energy_pj_per_cycle=152.94
    ir drop/VDD pass 1.29 % (at most 2), 9.03 mV at u_datapath.u_lms.g_tap[0].u_tap.u_macro
    ir drop/VSS pass 1.307 % (at most 2), 9.15 mV at u_datapath.u_lms.g_tap[0].u_tap.u_macro

At 65% the derivative met timing with the margins of the grade: +28.4 ps of
setup at SS (grade +24.8 ps in r44-release) and +8.4 ps of hold at FF. The own
checks passed but for two. The cell check still held the grade's 56%, so its
target became 65% (measured 65.01%). The spare check found 16 cells up to
18.17 um from a group with a spare of each kind. The trees read 325.2 ps of
latest core_clk sink at SS, 24.8 ps under 350, where the trial's estimate from
global routes had been 362.8 ps.

Second build
------------

``make spare-plan SPARE_KEEP=flow/spares.csv`` on the first build's layout
added 8 groups. Every own check passed, the spare check with its farthest cell
at 16.36 um and 0 beyond, and its self-test 6 of 6. Figures of the own checks:

=================================  ==================================
Figure                             Second build
=================================  ==================================
core_clk latest / skew, SS         316.9 / 25.7 ps
fe_clk latest / skew, SS           179.1 / 7.0 ps
fec_clk latest / skew, SS          280.6 / 7.4 ps
TT hold, func / shift / capture    +19.7 / +20.1 / +19.7 ps
hold buffers                       2,508 (trees 736, routing 1,760,
                                   ECO 12; func 727, shift 1,781)
SLVT share                         11.51%
starting utilization               65.01%
scan                               16 chains of 1,079 to 1,080,
                                   capture 17,276 of 17,276 equal
=================================  ==================================

Third build
-----------

The grid of the plan, section Compact derivative, replaced the grade's. It
takes 8 more points of the M7 tracks and 5 more of M5's (over the macros):

=======================================  ===============  ===============
Stage                                    first build      third build
=======================================  ===============  ===============
placement, core_clk worst (ideal)        +20.9 ps         +27.3 ps
tree stage, setup / hold                 +10.7 / +8.1 ps  +21.1 / +8.0 ps
global route, first-pass overflow        9,820 tracks     12,011 tracks
                                         on 2,333 edges   on 3,337 edges
global route, final overflow             0                0
global route, tightest area              96%              102%
global route, worst setup                +16.6 ps         +14.7 ps
hold buffers, trees / routing            785 / 1,756      773 / 1,772
router DRC after the ECO stage           0                0
=======================================  ===============  ===============

The tightest area, (91.2, 10.3) to (93.5, 12.5) um, lies over the top of the
update's south tap regfile, where the wider M5 of the macro grid now runs; the
router's iterations cleared it, and 0.0% of the die lay above 100%. The view
checks passed on this build (cell names, GDS equal but for its name, LEF,
Liberty 3 of 3 corners within 6 ps, names 9 of 9), and the pin table of the
integration notes was written from its LEF view.

Not run on these builds: the feed sweep (the release run runs it), the
abutment check of the third build (started, see r47-release for the check of
record), and a sign-off of the second and third builds; the third build's
sign-off is r47-release's.
