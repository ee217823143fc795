r48-trial: release 1.6 at global route, with the wider M7 straps
=================================================================

Release 1.6 lays the 1.0 GHz engine (core_clk 1.0 ns, the constraints of
release 1.3.1) on release 1.3.1's outline with a new power grid. The M7 straps
keep release 1.3.1's centres but are 0.724 um wide in place of 0.544 um and run
to the north and south die edges, and the M5 straps over the macros are 0.312
um wide in place of 0.12 um. This run placed the engine, built its trees and
routed it globally, to see what the grid costs in tracks and timing and what it
gains in drop before the rest of the flow is spent on it.

The trial ran ``make place`` and then ``make cts grt`` at ``NUM_CORES=4`` on
the tree that commit 3557ca3 then recorded (commit 140def2 with the changes
of the Makefile head, flow/pdn.tcl, flow/pdn_check.tcl and flow/config.mk in
the working tree), and with an empty spare inventory. Both exited 0. We compare it with release 1.3, whose layout release
1.3.1 changed in metal only, on the same outline and floorplan. Release 1.3's
stages were read from the build of release 1.3.1 that run r47-release made from
its commit, and its global-routed database was read in the same way as the
trial's.

==============================  ==================  =======================
Floorplan                       release 1.3         r48-trial
==============================  ==================  =======================
rows, die                       449, 251.10 x       449, 251.10 x
                                125.55 um           125.55 um
strip                           0.2 of the core     0.2 of the core
starting utilization            56%                 56% (55.64% measured)
placement density               0.66                0.65 (row density
                                                    56.32% plus 0.08)
spare cells                     release inventory   none
==============================  ==================  =======================

Tracks taken by the grid
------------------------

``scripts/grid_tracks.py`` reads the supply shapes of a DEF on M5, M6 and M7
and counts, over the core, the share of each layer's preferred tracks that lies
under a shape widened on each side by half the layer's minimum wire plus its
minimum spacing (36 nm on M5, 48 nm on M6 and M7, from the technology LEF). A
signal wire on such a track would break the spacing to the strap. Vias are not
counted. On the floorplan DEFs of release 1.5 the same count gives 31.5% on
M7 and 15.3% on M6, against the 31.4% and 15.3% of the plan (section Compact
derivative). Its M5 figures read 1.2 to 1.6 points above the plan's, whose
method was not recorded.

=====  =======================  =============  ==============  ====================
Layer  Grid of release 1.6      release 1.3.1  r48-trial       Router's resources,
                                                                first routes
=====  =======================  =============  ==============  ====================
M5     0.12 um at 2.7 um, core  16.2%          20.2%           923,829 -> 878,893
       0.312 um at 0.96 um
       over the macros
M6     0.288 um at 5.4 um       15.3%          15.4%           718,810 -> 718,211
M7     0.724 um at 5.4 um per   23.8%          30.3%           643,639 -> 581,883
       net, to the die edges
=====  =======================  =============  ==============  ====================

The release 1.3.1 column was read from its signed-off DEF, and release 1.3's
floorplan DEF gives the same figures. The trial's column was read from its
floorplan DEF, and its global-routed DEF gives the same figures. The command
was ``python3 scripts/grid_tracks.py --tech-lef <the kit's technology LEF>
NAME=DEF ...``. The last column gives the original resources of each
layer in the global route logs of release 1.3 and of the trial, before the
flow's 0.25 adjustment. The router sees 9.6% fewer M7 resources and 4.9% fewer
on M5.

Note that the M7 width table of the technology LEF lists 0.032, 0.16, 0.288,
0.416 and 0.544 um. The 0.724 um straps are not among them (the 0.312 um M5
straps are). Global routing does not check widths, so this trial cannot tell
whether detailed routing or the sign-off's DRC will object.

Global routing
--------------

The first routes overflowed about as much as release 1.3's, and the router's
iterations cleared nearly all of it. Overflow by pass, from each global route
log:

==========================  ========================  ========================
Pass                        release 1.3               r48-trial
==========================  ========================  ========================
first routes                13,223 tracks on 3,987    13,726 tracks on 3,679
                            edges, 2,110 short        edges, 1,857 short
after the first iterations  96 tracks on 93 edges     75 tracks on 75 edges
extra iterations            25, 22, 12, 2, 4          19, 4, 13, 2, 1
final                       4 edges over the          1 edge over the
                            adjusted capacity by 4    adjusted capacity by 1
                            tracks, free tracks left  track, free tracks left
after the repairs           2 edges, 2 tracks         1 edge, 1 track
tightest area               97%, (213.2, 110.6) to    103%, (153.9, 5.7) to
                            (215.5, 112.9) um         (156.2, 8.0) um
wire                        589,952 um                581,704 um
==========================  ========================  ========================

The router's final usage was 19.22% in total (M2 14.21%, M3 24.21%, M4
24.26%, M5 14.48%, M6 20.14%, M7 12.48%), against 19.18% for release 1.3
(M5 13.58%, M6 21.01%, M7 13.11%). Its one edge over the adjusted capacity is
on M6. Its tightest area, 103% of what detailed routing can fill, lies over
the update's second tap regfile
(``u_datapath.u_lms.g_tap[1].u_tap.u_macro``, fakeregfile_32x46 at x 151.85 to
157.93 um, y 2.16 to 18.96 um), with no cell within 3 um. Release 1.3's
tightest area, at 97%, lies over a discard memory in the same way. None of
the die is above 100% in either run.

Congestion map by unit
----------------------

``make congestion-map`` with the global-routed DEF of each run, written from
its global-route database with ``flow/write_def.tcl``, made the heat map and
the tables below (run r45-trial describes the method). OpenROAD's re-route of
the trial ended without overflow, with 18.70% usage and 588,381 um of wire
(release 1.3: 18.79%, 598,169 um). Its per-gcell figures rank regions and are
not the router's own.

.. image:: r48-trial-congestion.png

``r48-trial-congestion.png`` is the trial's heat map, in percent of each
gcell's capacity from blue (low) to red (full). The macros read as full.

====================  ================  ================
Unit                  release 1.3       r48-trial
                      mean / 90th       mean / 90th
====================  ================  ================
per-bin stage         60.2% / 74.3%     60.5% / 74.3%
tap update (LMS)      58.9% / 72.2%     58.7% / 72.7%
error FFT             57.4% / 71.4%     57.5% / 71.4%
IFFT                  57.2% / 70.6%     57.4% / 70.3%
discard               57.9% / 73.0%     57.4% / 73.0%
input buffer          56.2% / 68.6%     57.1% / 70.3%
forward FFT           56.7% / 69.4%     56.8% / 69.4%
configuration         56.3% / 68.6%     56.7% / 69.4%
slicer                55.4% / 67.6%     54.5% / 66.7%
error buffer          53.8% / 66.7%     53.4% / 65.7%
output buffer         49.5% / 63.9%     49.3% / 62.9%
all gcells outside    54.8% / 70.3%     55.0% / 70.3%
the macros
====================  ================  ================

Outside the macros the trial has 19 gcells at 90% or more and none at 100%,
against 50 and none in release 1.3. The gcells over the macros average 89.5%
against 87.7%, which is where the wider M5 straps lie. The unit means move by
a point or less. The trial's tightest window outside the macros is 84.0% in
the tap update at (66.1, 17.7) um, and the re-route gives the router's
tightest area 95.0%.

Setup at SS
-----------

We timed every core_clk endpoint at SS with ``scripts/setup_endpoints.tcl``
(``SETUP_LIMIT_PS=150``) and counted them with ``scripts/setup_endpoints.py
--limit-ps 150 --under-ps 50``, with propagated clocks and the SPEF that the
router estimated from its global routes (``estimate_parasitics -global_routing
-spef_file``) read with a DEF written from the same database, as in run
r45-trial. The script's worst slack is 2.5 ps above the router's own report
of the same database for the trial (+17.18 ps) and 0.4 ps above it for release
1.3 (+18.60 ps). We did not trace the difference.

=========================================  =====  ===  ===  ==  =======
Layout at global route, SS                 +100   +50  +25  0   Worst
=========================================  =====  ===  ===  ==  =======
release 1.3                                1,074  350  9    0   +19.0 ps
r48-trial                                  961    262  27   0   +19.7 ps
=========================================  =====  ===  ===  ==  =======

Every endpoint under +50 ps in both runs is register to register inside a
multiplier, but for one in release 1.3's forward FFT at +49.6 ps. By unit
(endpoints under +50 / +25 / 0 ps, worst slack):

==================================  ====================  ====================
Unit                                release 1.3           r48-trial
==================================  ====================  ====================
per-bin stage, half 0               25 / 1 / 0, +23.0     42 / 8 / 0, +20.4
per-bin stage, half 1               31 / 0 / 0, +29.7     26 / 3 / 0, +20.9
IFFT stage 3                        28 / 2 / 0, +22.2     17 / 2 / 0, +24.0
IFFT stage 4                        20 / 0 / 0, +33.9     24 / 1 / 0, +24.2
IFFT stage 5                        26 / 0 / 0, +26.1     19 / 7 / 0, +21.2
IFFT stage 6                        21 / 0 / 0, +29.1     14 / 0 / 0, +32.2
forward FFT stage 1                 6 / 0 / 0, +36.2      6 / 0 / 0, +37.3
forward FFT stage 2                 23 / 0 / 0, +29.5     13 / 2 / 0, +19.7
forward FFT stage 3                 25 / 1 / 0, +24.6     22 / 0 / 0, +26.3
forward FFT stage 4                 22 / 0 / 0, +34.8     6 / 0 / 0, +29.2
error FFT stage 1                   11 / 0 / 0, +30.3     9 / 1 / 0, +23.8
error FFT stage 2                   27 / 1 / 0, +23.3     19 / 0 / 0, +25.9
error FFT stage 3                   24 / 0 / 0, +25.1     8 / 2 / 0, +23.2
error FFT stage 4                   28 / 0 / 0, +25.5     2 / 0 / 0, +42.3
tap update, half 0                  18 / 4 / 0, +19.0     14 / 0 / 0, +34.7
tap update, half 1                  15 / 0 / 0, +28.6     21 / 1 / 0, +20.3
==================================  ====================  ====================

The trial has fewer endpoints under +50 ps but three times as many under +25
ps, most of them in the per-bin stage's first half and in IFFT stage 5. Its
worst path, +19.7 ps, runs from a twiddle register of forward FFT stage 2 into
that stage's multiplier through 25 stages. The tree stage ended its repair at
+22.86 ps setup and +8.03 ps hold (tree stage log).

Trees
-----

``scripts/tree_report.tcl`` at SS on the tree stage's DEF (wires estimated
from placement) and on the global-routed DEF with the SPEF above. The plan
holds each functional tree to 350 ps of latest insertion and 80 ps of skew at
SS (plan, section Clock tree budget).

========  ==============  ==============  ================  ================
Tree      r48-trial,      r48-trial,      release 1.3,      r41-release
          tree stage      global route    global route      (signed off)
========  ==============  ==============  ================  ================
core_clk  364.3 / 40.3    344.2 / 39.1    356.2 / 25.9      331.4 / 28.2
fe_clk    210.2 / 24.0    209.9 / 26.8    198.3 / 5.2       183.4 / 6.5
fec_clk   306.6 / 18.5    298.9 / 17.3    297.6 / 13.1      274.8 / 10.7
========  ==============  ==============  ================  ================

Figures are latest sink and skew over every sink, in ps. At global route the
trial's core_clk tree meets 350 ps with 5.8 ps to spare. Its latest sink is a
configuration register (``u_cfg.tap_buffer[11][31]``) and its earliest the
output regfile's write clock at 305.1 ps, so the skew of 39.1 ps is mostly
between that macro and the registers. Over the registers alone the skew is
16.3 ps. fe_clk's skew of 26.8 ps likewise comes from the input regfile's
write clock, 24 ps before the registers. Every skew is within 80 ps. The trees
have 999, 17 and 24 buffers and no hold cell on a clock net. The tree stage's
estimate from placement puts core_clk at 364.3 ps, over the limit, but run
r45-trial found that estimate pessimistic by 46 ps against extraction.

Hold buffers and SLVT cells
---------------------------

Hold buffers are the cells named as the hold repair names them, counted in
each stage's DEF, beside the counts that the repair logged.

==============  ========================  ========================
Stage           release 1.3               r48-trial
==============  ========================  ========================
tree stage      821                       410
global route    1,764 added, 2,585 total  1,149 added, 1,559 total
==============  ========================  ========================

The trial's 1,559 buffers are 1,518 HB1xp67, 15 HB2xp67, 10 HB3xp67 and 16
HB4xp67, all RVT. We did not split them by the mode that asked for them.

SLVT cells (``scripts/own_cells.py``) are 12.19% of the cells placed, 13.45%
after the tree stage and 13.27% at global route, against a limit of 28%.
Release 1.3 had 9.64%, 10.99% and 11.24% at the same stages. Its placed layout
holds its spare inventory and the trial's does not.

Drop estimate
-------------

``make drop-estimate`` runs ``scripts/drop_estimate.tcl`` in the router, whose
static drop analysis solves each rail of the grid in a DEF with voltage
sources at the feed points. The points are those of the sign-off's nominal
feeds (signoff/fde_engine.sources.toml, which the trial's straps take
unchanged) and of each offset of the parent's 10 um M8 grid in R0 and MX, from
``scripts/power_sources.py``. ``make drop-sweep`` runs every offset from 0 to
9.5 um in 0.5 um steps. A layout at global route has no workload, so the cells
draw library power at TT with every net toggling 0.5 times per clock period
(149 mW for the trial, 150 mW for release 1.3.1, whose sign-off read
153.59 mW). The worst drop of a rail is read back from the voltage of every
instance pin, and a missing or unread voltage file stops the run. Each source
is a square of 0.5 um. The trial was estimated on its global-routed DEF.

The technology LEF gives no layer resistances. The script does not read the
platform's RC table, so the router takes each layer's resistance from its
size. With the platform's table the estimate read 15 to 18% lower, and after
calibration it lay up to 0.24 points above the sign-off's feed sweep on VDD
(see below), against 0.13 points without it. OpenROAD's own analysis stops on
the script without that table, as it finds no resistance for M7.

Calibration. On release 1.3.1's signed-off DEF at its nominal feeds the
estimate reads 5.970 mV on VDD and 7.452 mV on VSS, where the sign-off read
8.20 mV (1.17%) and 8.42 mV (1.20%) in run r41-release. Both put the worst
point on the same pin of the update's first tap regfile (96.24, 10.70 um on
VDD and 9.94 um on VSS). The worst point depends on the regfile's own power,
which the two analyses put at 5.5 and 5.0 mW, and hardly on the activity of
the cells: 0.3, 0.4, 0.5 and 0.6 moved it by 0.01 mV. The rest of the gap
lies in the two analyses' networks, which we did not trace. The estimate's
figures are therefore multiplied by 1.373 on VDD and 1.130 on VSS, the
sign-off's figure over the estimate's on release 1.3.1.

The same estimate on the derivative's signed-off DEF at the 40 offsets of its
feed sweep (run r47-release) picked the same worst offset of each rail as the
sign-off's IR check, R0 7.5 um on VDD and MX 2.5 um on VSS, though on VDD
it put the worst pin at the output regfile where the sign-off put it at the
north phase memory. With the factors above it read 8.12 mV there against the
sign-off's 8.17 mV on VDD, and 8.45 mV against 7.99 mV on VSS. Over the 80
runs it lay between 0.21 points below and 0.13 points above the sign-off's
figure. The calibrated figures below are therefore good to about 0.2 points
and are no sign-off figures.

Calibrated worst drop per rail, in percent of 0.70 V:

=================================  ====================  ====================
Feeds                              release 1.3.1         r48-trial
                                   VDD / VSS             VDD / VSS
=================================  ====================  ====================
nominal                            1.171 / 1.203         0.801 / 0.822
R0 0.55 um                         1.860 / 1.099         0.854 / 0.785
MX 0.55 um                         1.679 / 1.743         0.863 / **1.129**
R0 5.55 um                         1.522 / 1.883         **1.132** / 0.827
MX 5.55 um                         1.728 / 1.206         1.059 / 0.823
R0 2 um                            2.355 / 1.106         0.849 / 0.766
R0 3 um                            1.197 / 1.320         0.792 / 0.889
R0 4 um                            1.965 / 1.467         0.850 / 0.959
R0 5 um                            1.679 / 1.743         0.863 / 0.831
R0 7.5 um                          1.233 / 1.100         0.808 / 0.782
MX 2.2 um                          1.244 / 1.387         0.825 / 0.927
MX 2.5 um                          1.205 / 1.330         0.798 / 0.895
worst of 0 to 9.5 um, 0.5 um       2.362 (MX 3.5) /      1.043 (MX 6) /
steps                              2.279 (MX 8.5)        1.033 (MX 1)
=================================  ====================  ====================

The nominal figures of release 1.3.1 equal its sign-off's by the calibration.
In mV the trial's worst figures are 7.92 mV on VDD (R0 5.55 um) and 7.90 mV on
VSS (MX 0.55 um), 5.77 and 6.99 mV as read. The trial's worst points are the
offsets at which a net's last M8 strap leaves the die. On the 125.55 um
outline the last VDD strap leaves at 5.55 um and the last VSS strap at 0.55
um, so a memory at the north or south edge lies 10 um along M7 from the last
feed. At R0 5.55 um the worst VDD pin is the north discard memory
``u_datapath.u_discard.g_path[0].g_bank[0].u_mem.u_macro`` at (211.92, 120.48)
um, and at MX 0.55 um the worst VSS pin is the update's first tap regfile at
(96.24, 9.94) um. The 0.5 um steps fall 0.05 um before these offsets, where
the last strap is still on the die, and 0.45 um after them, so the sweep
reads at most 1.043% and 1.033%, about 0.1 point under them. At every offset
run the trial reads below release 1.3.1's nominal figures, and at the worst
offsets it reads half of release 1.3.1's.

Layout
------

.. image:: r48-trial-units.png

``r48-trial-units.png`` is ``scripts/pictures.py --run r48-trial`` on the
global-routed DEF. Its caption calls the layout routed, which here means
globally routed. The trial has no spare cells, so the spare picture is empty.

Verdict
-------

At global route the trial holds what it was judged on. The grid takes 30.3% of
the M7 tracks against 23.8% and 20.2% of M5 against 16.2%, and the router
still ends with one M6 edge over its adjusted capacity by one track, against
four in release 1.3. Every core_clk endpoint meets at SS with +19.7 ps (+17.18
ps in the router's report), and the core_clk tree reads 344.2 ps against the
350 ps limit. The drop estimate puts the trial at 0.80% and 0.82% at the
nominal feeds and at 1.13% per rail at the worst offsets, against 2.36% and
2.28% for release 1.3.1's grid at its worst offsets. With the spread seen on
the derivative, the sign-off's IR check could read up to about 1.35% at R0
5.55 um and MX 0.55 um, so those two offsets need the sign-off's own run.

Not measured here: detailed routing, extraction, the ECO stage, hold slack
beyond the repairs' own figures, the hold buffers by mode, power in a workload
and the sign-off's IR check, the sign-off and the own checks. The spare check
did not apply. Whether the 0.724 um M7 width passes detailed routing and the
sign-off's DRC was not checked. The drop figures are estimates with the
calibration above. The estimate's network, where it differs from the
sign-off's, was not traced. Offsets between those listed were not run,
except the 0.5 um sweep. The heat map and the unit figures come from
OpenROAD's re-route and not from this run's routes, and the congestion reports
of the incremental routes after the repairs were not read beyond their
overflow lines.

After the trial
---------------

The first full layout with this grid (run r49-layout, the development build
of the spare inventory planned from this trial) passed every check of the
sign-off but two: its DRC check flagged 81 markers of M7.W.2, the rule deck's
maximum M7 width of 0.640 um, on the 0.724 um straps, and the record check
(no record was asked for). The grid was then changed to keep release 1.3.1's
0.544 um straps at their centres and add a 0.288 um companion strap of the
same net 0.184 um east of each (nearer, the grid generator drops it), both to
the die edges (``flow/pdn.tcl``): 0.832 um of metal per net every 5.4 um,
within the width table. The same track count on the floorplan DEF of that
layout gives M5 20.2%, M6 15.4% and M7 38.1%.

The drop estimate of the same commands on that layout's tree-stage DEF (the
development build after the change, with the spares, wires estimated from
placement), calibrated as above, in percent of 0.70 V, VDD / VSS:

=================================  ====================
Feeds                              companion grid
=================================  ====================
release 1.3.1's crossings only     0.920 / 0.882
(signoff/fde_engine.sources.toml)
R0 0.55 um                         0.718 / 0.566
MX 0.55 um                         0.726 / 0.729
R0 5.55 um                         **0.962** / 0.547
MX 5.55 um                         0.923 / 0.564
R0 2, 3, 4, 5, 7.5 um              at most 0.726 / 0.593
MX 2.2, 2.5 um                     at most 0.698 / 0.569
=================================  ====================

The offset runs feed both straps of each pair, as a parent's grid over the
new view would; the first row feeds the old straps alone, as a parent of
release 1.3.1 that keeps its V7 vias does. The worst estimate, 6.73 mV on VDD
at R0 5.55 um at the north discard memory, is 1.5 mV under the block's share
of 8.2 mV. These are estimates; the sign-off's IR check at every offset is
the release's feed sweep.
