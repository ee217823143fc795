r45-trial: the compact derivative at 65% utilization, judged at global route
============================================================================

The compact derivative fde_engine_1100_c65 takes the 1.1 GHz grade's netlist
(synthesized for a core_clk period of 0.909 ns, with scan flops, clock gates,
OCV and uncertainty in) onto a smaller outline. This run placed it, built its
trees and routed it globally, to see whether the smaller block holds its
timing and routes before the rest of the flow is spent on it. It ran ``make
place``, ``make cts`` and ``make grt`` at ``NUM_CORES=4`` with the present
power grid.

The trial ran from commit d1a4d66 with one floorplan change that was not
committed, an empty spare inventory. The rows, strip share and utilization are
those of the commit, and the floorplan stage's input digests show
``flow/floorplan.py`` and ``flow/config.mk`` as committed there. Without spares
the placement density came out one step lower than the commit derives with its
inventory. The die of 234.36 x 117.18 um (27,462 um2) is within the locked
27,463 um2.

==============================  ==================  =======================
Floorplan                       1.1 GHz grade       r45-trial
==============================  ==================  =======================
rows                            449                 418
core (um)                       242.46 x 121.23     225.72 x 112.86
starting utilization            56.34%              65% (65.01% measured)
strip                           48.5 um wide        0.188 of the core, 42.39 um
starting row density            57.93%              67.09%
placement density               0.66                0.76 (0.77 with spares)
spare cells                     release inventory   none
==============================  ==================  =======================

The strip share comes from the grade's placed area per region (west 5,089
um2, strip 3,398 um2, east 4,742 um2), which gives a strip of 42.39 um against
the grade's 48.5 um. The row density counts the cells, scan twins included,
over the 19,850.6 um2 of rows outside the macro halos and channel blockages
(``flow/floorplan.py``, as written into the floorplan's make include).

Density by stage
----------------

We counted the standard cells of each stage's DEF with ``scripts/own_cells.py
--utilization-pct 65`` (taps, fillers and macros left out) and divided their
area by the same 19,850.6 um2 of rows. The placer's own utilization, which
counts macros and taps against the core, is quoted from each stage's log.

===================  ======  ============  ===========  ===========  ======
Stage                Cells   Area (um2)    Row density  Cells and    Placer
                                                        macros/core
===================  ======  ============  ===========  ===========  ======
floorplan            80,521  13,435.70     67.68%       65.01%       none
placed               82,753  13,293.91     66.97%       64.45%       65.1%
tree stage           84,765  13,491.60     67.97%       65.23%       65.9%
global route         86,495  13,592.70     68.48%       65.63%       66.3%
===================  ======  ============  ===========  ===========  ======

The floorplan database holds 117.7 um2 more cells than ``flow/floorplan.py``
counts from the netlist (13,318.0 um2, hence its 67.09%). We did not trace
that difference. Placement's repairs took 141.8 um2 off in net, and the tree
stage and global route added 298.8 um2, mostly clock and hold buffers.

Global routing
--------------

The first routes overflowed badly, and the router's iterations cleared them.
Overflow by pass, from the global route log:

============================  ======  ===========  ==================
Pass                          Tracks  Gcell edges  Edges short of
                                                   tracks
============================  ======  ===========  ==================
first routes                  10,393  2,725        1,167
after the first iterations    43      42           0
extra iteration 1             3       3            0
extra iteration 2             1       1            0
extra iteration 3 (final)     0       0            0
============================  ======  ===========  ==================

The router put its tightest area at (90.1, 16.0) to (92.3, 18.2) um, filled to
94% of what detailed routing can take, with none of the die above 100%.

Usage by layer in the final report, with a second global route of the same
placement by OpenROAD's open router for the picture below:

=========  =================  =====================
Layer      Router, this run   OpenROAD re-route
=========  =================  =====================
M2         15.13%             37.58%
M3         25.32%             36.17%
M4         25.68%             18.66%
M5         15.11%             8.87%
M6         22.09%             2.51%
M7         14.27%             0.59%
total      20.36%             19.88%
overflow   0                  0
wire       546,535 um         554,754 um
=========  =================  =====================

The final report precedes the repairs. The repairs then added 3 buffers, 18
resized cells and 1,727 hold buffers, and the incremental routes after them
logged no overflow. Their congestion reports were not kept with the run, so
they were not read.

The router draws no picture, and OpenROAD cannot read the router's database
or build its heat map from the router's guides. The picture and the figures
by unit therefore come from OpenROAD's global route of the global-routed DEF,
with the flow's layer settings (M2 to M7 for signals, M4 to M7 for clocks,
0.25 adjustment) and 30 congestion iterations. Its total usage is within 0.5
points of the run's, but it keeps far more wire on M2 and M3, so its
per-gcell figures rank regions and are not the run's own numbers. The picture
and the tables below are made by ``make congestion-map`` from the DEF written
from the global-route database, with the router's tightest area given
(``CONGESTION_AREA="90.1 16.0 92.3 18.2"``). It runs
``scripts/congestion_map.tcl`` for the picture and the heat map by gcell and
``scripts/unit_congestion.py`` for the tables.

.. image:: r45-trial-congestion.png

``r45-trial-congestion.png`` is OpenROAD's routing-congestion heat map
(``save_image -width 1200`` with only the heat map and the macros shown), in
percent of each gcell's capacity on OpenROAD's palette from blue (low) to red
(full). The macros read as full. ``scripts/unit_congestion.py`` gave each
gcell of 0.57 um outside the macros the unit that holds the most cell area
within 1.4 um of it, by the unit assignment of ``scripts/unit_map.py`` as
``scripts/pictures.py`` applies it to a DEF:

==========================  ======  ==========  ===============
Unit                        Gcells  Mean usage  90th percentile
==========================  ======  ==========  ===============
slicer                      642     61.5%       72.2%
tap update (LMS)            6,088   60.9%       73.0%
per-bin stage               8,736   60.5%       74.3%
IFFT                        14,284  58.5%       72.2%
configuration               3,499   58.1%       70.3%
forward FFT                 13,078  58.0%       71.4%
error FFT                   13,583  57.9%       71.4%
input buffer                1,801   57.5%       70.3%
discard                     279     56.7%       70.3%
error buffer                694     53.3%       67.6%
output buffer               722     48.9%       64.7%
top level                   277     46.1%       61.1%
no cell within 1.4 um       10,217  38.0%       54.3%
all                         73,900  55.7%       71.4%
==========================  ======  ==========  ===============

Of the 73,900 gcells outside the macros, 1,192 are at 80% or more, 44 at 90%
or more and 2 at 100%. No unit stands out. The unit means lie between 46%
and 62%, and the slicer, the tap update and the per-bin stage lead the
transforms by 2 to 3 points.

The tightest regions of the re-route, as windows of 4 by 4 gcells (2.28 um)
outside the macros, at least 4.56 um apart:

===============================  =====  ====================================
Window (um)                      Mean   Unit by cell area
===============================  =====  ====================================
(125.4, 17.7) (127.7, 19.9)      86.3%  error FFT
(206.9, 71.2) (209.2, 73.5)      83.3%  IFFT
(160.7, 98.0) (163.0, 100.3)     82.8%  IFFT
(94.0, 42.7) (96.3, 45.0)        82.8%  per-bin stage 55%, tap update 45%
(94.0, 47.3) (96.3, 49.6)        81.2%  per-bin stage
(166.4, 98.6) (168.7, 100.9)     80.3%  IFFT
(187.0, 73.0) (189.2, 75.2)      80.1%  error buffer 45%, IFFT 41%
(59.8, 77.5) (62.1, 79.8)        79.9%  per-bin stage
(111.1, 49.6) (113.4, 51.9)      79.8%  tap update
(24.5, 51.3) (26.8, 53.6)        79.8%  forward FFT
===============================  =====  ====================================

The two windows at x = 94 um lie at the strip's west edge (the strip spans
95.96 to 138.35 um). The router's own tightest area, (90.1, 16.0) to (92.3,
18.2) um at 94%, holds no cell. It lies over the top end of the tap update's
register file ``u_datapath.u_lms.g_tap[0].u_tap.u_macro`` (fakeregfile_32x46
at x 87.86 to 93.94 um, y 2.16 to 18.96 um), and the cells within 3 um of it
are 4 of the tap update, 2 of the configuration, 1 of the error FFT and 3
repair buffers. The re-route gives the same 16 gcells 93.6%.

Setup at SS
-----------

We timed every core_clk endpoint at SS with ``scripts/setup_endpoints.tcl``
(``SETUP_LIMIT_PS=150``) and counted them with ``scripts/setup_endpoints.py
--limit-ps 150 --under-ps 50``. For the global-routed layout the clocks are
propagated and the wires come from the global routes. The router estimated
the parasitics of the global-routed database from its routes
(``estimate_parasitics -global_routing -spef_file``), and the script read that
SPEF with a DEF written from the same database. Its worst slack, +17.6 ps,
equals the +17.65 ps of the flow's global-route report. The placed layout
was timed with ideal clocks and wires estimated from placement, as at that
stage. Endpoints under each slack:

============================================  =====  ===  ===  ==  ===  ===  ====  =======
Layout, SS                                    +100   +50  +25  0   -25  -50  -100  Worst
============================================  =====  ===  ===  ==  ===  ===  ====  =======
r45-trial placed, ideal clocks                1,224  249  8    0   0    0    0     +7.4 ps
r45-trial global route, propagated clocks     1,900  564  38   0   0    0    0     +17.6 ps
r43-trial placed, ideal clocks                1,062  138  9    0   0    0    0     +1.1 ps
r43-trial routed and extracted (ECO)          1,967  481  14   0   0    0    0     +21.5 ps
============================================  =====  ===  ===  ==  ===  ===  ====  =======

The placement report of the flow gives +7.3 ps for the placed layout, 0.1 ps
from the script's figure. The tree stage's repair ended at +20.84 ps setup and +9.94 ps hold (tree stage
log), and the repair at global route found no setup violation (worst +17.65
ps, global-route report).

No endpoint misses. All 564 endpoints within +50 ps are register to register,
555 of them inside a multiplier and 9 elsewhere. No macro input or output,
port or clock-gate enable lies within +150 ps except one register-to-macro
endpoint at +144.7 ps. By unit::

     72  worst   +19.4  u_datapath.u_bin.g_half[0]     register to register, inside a multiplier
     53  worst   +28.4  u_datapath.u_ifft.u_stage4     register to register, inside a multiplier
     52  worst   +20.4  u_datapath.u_bin.g_half[1]     register to register, inside a multiplier
     52  worst   +19.9  u_datapath.u_ifft.u_stage5     register to register, inside a multiplier
     37  worst   +23.2  u_datapath.u_efft.u_stage4     register to register, inside a multiplier
     37  worst   +25.9  u_datapath.u_fft.u_stage3      register to register, inside a multiplier
     34  worst   +17.6  u_datapath.u_ifft.u_stage6     register to register, inside a multiplier
     33  worst   +23.4  u_datapath.u_fft.u_stage2      register to register, inside a multiplier
     33  worst   +20.4  u_datapath.u_fft.u_stage4      register to register, inside a multiplier
     31  worst   +22.9  u_datapath.u_ifft.u_stage3     register to register, inside a multiplier
     28  worst   +27.1  u_datapath.u_efft.u_stage2     register to register, inside a multiplier
     26  worst   +21.0  u_datapath.u_lms.g_half[1]     register to register, inside a multiplier
     21  worst   +22.2  u_datapath.u_efft.u_stage1     register to register, inside a multiplier
     21  worst   +30.7  u_datapath.u_efft.u_stage3     register to register, inside a multiplier
     13  worst   +28.3  u_datapath.u_lms.g_half[0]     register to register, inside a multiplier
     12  worst   +32.4  u_datapath.u_fft.u_stage1      register to register, inside a multiplier
      9  (5 more units, each +37.2 ps or more)         register to register, other

The ten worst paths (slack, stages, cells in LVT/RVT/SLVT, commonest kinds)::

    +17.6  21  10/1/10  FA:7 INV:2 MAJ:2 XOR2xp:1     u_ifft.u_stage6.tw_im_q[10] -> u_ifft.u_stage6.u_cmul.ri_high_q[22]
    +19.4  23  8/0/15   FA:7 MAJ:3 XNOR2xp:2 OR2:2    u_bin.u_tap_align stage_q[2][2] -> u_bin.g_half[0].u_tap_mul.rr_low_q[24]
    +19.4  23  8/0/15   FA:7 MAJ:3 XNOR2xp:2 OR2:2    u_bin.u_tap_align stage_q[2][2] -> u_bin.g_half[0].u_tap_mul.rr_low_q[23]
    +19.5  21  10/0/11  FA:9 INV:3 XOR2xp:1 AND2:1    u_ifft.u_stage6.tw_im_q[10] -> u_ifft.u_stage6.u_cmul.ii_high_q[22]
    +19.9  19  7/0/12   FA:7 INV:2 AO21:1 XNOR2xp:1   u_ifft.u_stage5.tw_im_q[10] -> u_ifft.u_stage5.u_cmul.ri_high_q[22]
    +20.4  23  8/1/14   FA:8 MAJ:6 INV:2 AND2:1       u_bin.u_tap_align stage_q[2][49] -> u_bin.g_half[1].u_tap_mul.ri_low_q[21]
    +20.4  18  15/2/1   FA:9 AO21:2 INV:1 OA332:1     u_fft.u_stage4.tw_re_q[8] -> u_fft.u_stage4.u_cmul.rr_high_q[20]
    +20.9  22  9/1/12   FA:8 INVxp:2 INV:2 OA33:1     u_bin.u_tap_align stage_q[2][10] -> u_bin.g_half[0].u_tap_mul.ir_high_q[20]
    +21.0  22  8/0/14   FA:7 MAJ:3 OA331:3 INV:2      u_lms.u_q[1][9] -> u_lms.g_half[1].u_cmul.rr_high_q[23]
    +21.6  19  7/3/9    FA:7 INV:2 OA21:2 AO21:1      u_ifft.u_stage5.tw_im_q[10] -> u_ifft.u_stage5.u_cmul.ri_high_q[19]

They are the same kind of carry-save trees and final carry chains that
r43-trial found, 18 to 23 stages deep. The stage 4 path of the forward
transform is still mostly LVT (15 of 18 cells), so it has the most room for
faster flavours.

Forward transform and per-bin stage
-----------------------------------

Neither may take a new cycle, since both lie inside the tap loop. At global
route the forward transform's worst endpoint has +20.4 ps (stage 4
multiplier) and the per-bin stage's +19.4 ps (tap multiplier), both in their
existing stages with the present arithmetic.

==================================  ==========  ================  ========
Unit                                Worst (ps)  Under +50 / +25   Placed
==================================  ==========  ================  ========
forward FFT, stage 1 multiplier     +32.4       12 / 0            +7.4
forward FFT, stage 2 multiplier     +23.4       33 / 1            +21.3
forward FFT, stage 3 multiplier     +25.9       37 / 0            +27.2
forward FFT, stage 4 multiplier     +20.4       33 / 5            +34.7
forward FFT, output registers       +40.5       1 / 0             +57.3
per-bin, tap multiplier, half 0     +19.4       45 / 9            +26.5
per-bin, tap multiplier, half 1     +20.4       31 / 5            +20.1
per-bin, phase multiplier, half 0   +24.2       27 / 2            +33.6
per-bin, phase multiplier, half 1   +25.4       21 / 0            +35.3
==================================  ==========  ================  ========

The placed column gives each unit's worst at placement with ideal clocks. The
placement's worst endpoint, +7.4 ps in the stage 1 multiplier, moved to +32.4
ps once the trees and the tree stage's repair were in.

Trees
-----

``scripts/tree_report.tcl`` at SS, on the tree stage's DEF with wires
estimated from placement (clock wires on M5) and on the global-routed DEF with
the SPEF from the global routes. The plan holds each functional tree to 350
ps of insertion and 80 ps of skew at SS (plan, section Clock tree budget).

========  ====================  ====================  ======================
Tree      Tree stage            Global route          r41-release (signed
          latest / skew (ps)    latest / skew (ps)    off), latest / skew
========  ====================  ====================  ======================
core_clk  369.2 / 29.0          362.8 / 25.8          331.4 / 28.2
fe_clk    193.8 / 2.7           193.2 / 3.4           183.4 / 6.5
fec_clk   286.5 / 6.3           279.7 / 5.3           274.8 / 10.7
========  ====================  ====================  ======================

The core_clk tree misses the 350 ps insertion limit by 12.8 ps on the
global-route estimate. Its latest sink,
``u_datapath.u_errbuf.u_upper.g_stages.stage_q[0][13]``, lies behind the
error-path clock gate (5,661 sinks, gate input at 175.8 ps, four buffer
levels after it). The earliest core_clk sink is at 337.0 ps, so the whole
tree sits later than that of release 1.3.1, by 34 ps at its earliest sink
(303.2 ps there) and 31 ps at its latest. The three trees have 1,012, 15 and
22 buffers and no hold cell on a clock net, and their skews are well within 80
ps.

Hold buffers and cells
----------------------

Hold buffers are the cells whose names match the hold repair's pattern, as
``scripts/hold_report.py`` counts them, in each stage's DEF. The mode that
asked for each one comes from the hold paths of ``scripts/breakdown.py`` on a
netlist written from the global-routed database (tap cells taken out).

==============  =====  =====  ==========  ====  =====  =======
Stage           Added  Total  Repair log  func  shift  capture
==============  =====  =====  ==========  ====  =====  =======
placed          0      0      none        0     0      0
tree stage      517    517    517         321   196    0
global route    1,727  2,244  1,727       211   1,516  0
==============  =====  =====  ==========  ====  =====  =======

The global route's repair spent 88% of its buffers on paths that shift
checks. The 2,244 buffers are 2,077 HB1xp67 (RVT), 118 HB2xp67, 22 HB3xp67, 15
HB4xp67, 5 HB1xp67 (SLVT) and 7 BUFx2 (SLVT). r43-trial had 680 after its tree stage and
release 1.3.1 has 2,602 on its signed-off layout (r41-release).

SLVT cells (``scripts/own_cells.py``) are 11.55% of the cells placed, 13.11%
after the tree stage and 12.87% at global route, against a limit of 28%.

.. image:: r45-trial-units.png

``r45-trial-units.png`` is ``scripts/pictures.py --run r45-trial`` on the
global-routed DEF. Its caption calls the layout routed, which here means
globally routed.

Verdict
-------

At global route the trial passes what it was judged on. The router ends
with no overflow, every core_clk endpoint meets at SS with at least +17.6 ps,
and the forward transform (+20.4 ps) and the per-bin stage (+19.4 ps) keep
their slack in their existing stages, so neither needs a new cycle. The one
miss is the core_clk insertion of 362.8 ps against the plan's 350 ps. It is an
estimate from global routes, and it comes from the error-path branch.

Not measured here: detailed routing, extraction, the ECO stage, hold slack at
any corner beyond the repairs' own figures, power, IR drop, the sign-off and
the own checks. The spare check did not apply, since the trial has no spares.
The congestion reports of the incremental routes after the repairs were not
kept, and the 117.7 um2 between the floorplan's count and its database was
not traced. The heat map and the figures by unit come from OpenROAD's re-route
and not from this run's routes.
