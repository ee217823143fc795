r43-trial: the RTL of release 1.3.1 at 0.909 ns on the release 1.3 floorplan
============================================================================

The 1.1 GHz grade keeps the engine of release 1.3.1 cycle for cycle, so the
first question was how far its RTL falls short at a core_clk period of
0.909 ns. This run took the RTL of commit d196af3 (equal to that of release
1.3.1, commit 9b0f7b4) through the flow of that commit in a clone with three
changes. The functional SDC's core_clk period of 1000.0 ps became 909.0 ps,
which drives synthesis, layout and every timing figure. The design file's
core_clk period became 0.909 ns, which the sign-off's bench, gate-level runs
and power take as the period of the workload. A configuration for the grade,
``signoff/fde_engine_1100.toml``, was written from that of release 1.3.1
without the metal-only section and with the grade's limits. Scan flops,
clock gates, the 5% OCV derates, the 30 ps setup uncertainty and the port
budgets were all in, and the floorplan script, macro places and pins are those
of release 1.3. Every stage ran at ``NUM_CORES=4`` in one build folder, and
the layout was then judged by a whole sign-off against the grade's limits.

Synthesis and placement
-----------------------

Synthesis maps for the clock that the SDC gives, so the trial's netlist is not
the release's netlist timed faster. It met 909 ps by its own estimate of the
layout, for 0.6% more area and 0.8% more cells::

    1.0 GHz (r41-release): FLOW-040 78556 cells, 17497 of them registers, area 14817.3; met with 2 ps to spare
    0.909 ns (this run):    FLOW-040 79213 cells, 17497 of them registers, area 14907.2; met with 4 ps to spare

On the placed layout, with ideal clocks and wires estimated from placement at
SS (``flow/report_place.tcl``, and ``scripts/setup_endpoints.tcl`` for every
endpoint), the worst core_clk endpoint had +1.1 ps, against -6.9 ps for
release 1.3 at 1.0 GHz at the same stage. Endpoints under each slack:

==============================  ======  =====  =====  ===  =====  =====  ======
Layout, SS                      +100    +50    +25    0    -25    -50    -100
==============================  ======  =====  =====  ===  =====  =====  ======
placed, ideal clocks            1,062   138    9      0    0      0      0
routed and extracted (ECO)      1,967   481    14     0    0      0      0
==============================  ======  =====  =====  ===  =====  =====  ======

The tree stage's repair ended at +8.3 ps setup and +9.0 ps hold (+12.4 and
+8.5 ps in release 1.3 at 1.0 GHz), with 680 hold buffers against 821. Global
routing had no overflow, detailed routing no violation, and the ECO stage added
one hold buffer for the single FF endpoint under its 8 ps margin (+1.60 to
+8.53 ps).

What missed
-----------

Nothing missed on the routed layout. The 481 endpoints within +50 ps at SS are
all register to register, 458 of them inside the complex multipliers. No macro
input or output, port or clock-gate enable lies within +50 ps. By unit (``python3
scripts/setup_endpoints.py --table TSV --limit-ps 150 --under-ps 50``)::

     56  worst   +21.9  u_datapath.u_bin.g_half[0]     register to register, inside a multiplier
     41  worst   +24.9  u_datapath.u_bin.g_half[1]     register to register, inside a multiplier
     40  worst   +21.5  u_datapath.u_efft.u_stage3     register to register, inside a multiplier
     37  worst   +28.9  u_datapath.u_ifft.u_stage5     register to register, inside a multiplier
     35  worst   +30.9  u_datapath.u_fft.u_stage3      register to register, inside a multiplier
     34  worst   +27.1  u_datapath.u_ifft.u_stage4     register to register, inside a multiplier
     30  worst   +29.1  u_datapath.u_ifft.u_stage3     register to register, inside a multiplier
     27  worst   +22.8  u_datapath.u_fft.u_stage2      register to register, inside a multiplier
     27  worst   +25.2  u_datapath.u_lms.g_half[1]     register to register, inside a multiplier
     25  worst   +24.9  u_datapath.u_fft.u_stage1      register to register, inside a multiplier
     25  worst   +23.5  u_datapath.u_lms.g_half[0]     register to register, inside a multiplier
     21  worst   +35.1  u_datapath.u_efft.u_stage2     register to register, inside a multiplier
     19  worst   +41.1  u_datapath.u_fft.u_stage4      register to register, inside a multiplier
     16  worst   +23.9  u_datapath.u_fft               register to register, other
     15  worst   +37.6  u_datapath.u_ifft.u_stage6     register to register, inside a multiplier
     14  worst   +31.6  u_datapath.u_efft.u_stage1     register to register, inside a multiplier
      9  worst   +39.2  u_datapath.u_efft.u_stage4     register to register, inside a multiplier
      8  (5 more units, each +28.6 ps or more)

The ten worst paths (slack, stages, cells in LVT/RVT/SLVT, commonest kinds)::

    +21.5  21  9/2/10   FA:8 INV:2 OAI21xp:2 MAJ:2    u_efft.u_stage3.diff_re_q[0] -> u_efft.u_stage3.u_cmul.rr_low_q[24]
    +21.9  22  8/0/14   FA:6 MAJ:5 INV:2 AO332:2      u_bin.u_tap_align stage_q[2][17] -> u_bin.g_half[0].u_tap_mul.ii_low_q[23]
    +22.2  23  8/4/11   FA:12 OR2:2 INV:2 XNOR2xp:1   u_bin.u_tap_align stage_q[2][3] -> u_bin.g_half[0].u_tap_mul.ir_low_q[15]
    +22.8  22  8/1/13   FA:8 MAJ:3 XOR2xp:2 AND2:1    u_fft.u_stage2.tw_im_q[2] -> u_fft.u_stage2.u_cmul.ri_low_q[23]
    +22.9  18  9/5/4    FA:10 INV:2 BUF:1 OR4:1       u_efft.u_stage3.diff_re_q[0] -> u_efft.u_stage3.u_cmul.rr_low_q[17]
    +23.5  22  7/1/14   FA:8 INV:3 MAJ:3 AO32:2       u_lms.u_e stage_q[1][16] -> u_lms.g_half[0].u_cmul.ir_low_q[24]
    +23.8  20  9/2/9    FA:8 INV:2 OAI21xp:2 MAJ:2    u_efft.u_stage3.diff_re_q[0] -> u_efft.u_stage3.u_cmul.rr_low_q[23]
    +23.8  22  7/1/14   FA:8 INV:3 MAJ:3 AO32:2       u_lms.u_e stage_q[1][16] -> u_lms.g_half[0].u_cmul.ir_low_q[23]
    +23.9  19  14/0/5   FA:13 INV:2 MAJ:2 OA211:1     u_fft.pos6_q -> u_fft.out_x0[30]
    +24.9  23  4/1/18   FA:7 OR2:2 MAJ:2 AOI21:2      u_bin.u_tap_align stage_q[2][18] -> u_bin.g_half[0].u_tap_mul.ri_low_q[21]

They are carry-save trees of full adders (FAx1) and a final carry chain of
MAJ and AO/OA cells, 18 to 25 stages deep, between the operand registers and
the low or high partial-product registers of one multiplier. A third to a half
of their stages are still LVT or RVT.

For comparison, the same script on the signed-off layout of release 1.3.1
(r41-release, 1.0 ns) finds 834 endpoints within +91 ps, 504 within +66 ps, 78
within +41 ps and none within -9 ps. Those are the endpoints that would have
failed by 0, 25, 50 and 100 ps had the 1.0 GHz netlist simply been clocked
faster; resynthesized and laid out for 0.909 ns, none fails.

Forward transform and per-bin stage
-----------------------------------

Neither may take a new cycle, since both lie inside the tap loop. On the routed
trial the forward transform's worst endpoint has +22.8 ps (stage 2 multiplier;
stage 1 +24.9, stage 3 +30.9, stage 4 +41.1, the output registers +23.9) and
the per-bin stage's +21.9 ps (tap multiplier; phase multiplier +24.9). Both
meet 0.909 ns in their existing stages with the present arithmetic, so no
restructuring, register move or SLVT lever is needed there, and the work goes
on to the grade.

Sign-off of the trial layout
----------------------------

``signoff run signoff/fde_engine_1100.toml -j 8`` on the trial's ECO layout,
with a configuration for the grade written for this run, passed 27 checks. The
record check failed because runs/signoff.csv had no row for the grade yet, and
the lock was not compared because the trial ran outside the project folder.

================================  ===================  ==================
Figure                            r41-release, 1.0 ns  r43-trial, 0.909 ns
================================  ===================  ==================
setup SS, func                    +28.9 ps             +28.3 ps
setup SS, shift and capture       +146.1 ps            +194.3 ps
hold FF, func and capture         +8.6 ps              +7.0 ps
hold FF, shift                    +9.3 ps              +9.3 ps
hold TT, every mode               +19.0 ps             +18.9 ps
power at TT, workload             153.59 mW            170.34 mW
energy per core cycle             153.59 pJ            154.84 pJ (at most 168.5)
samples per ns                    1.50                 1.650 (at least 1.65)
static IR drop                    1.20%                1.32%
standard-cell area                13,813.27 um2        13,921.39 um2
SLVT share (own script)           11.24%               12.95%
placed cells                      88,399               88,870
clock slew at TT                  28.3 ps              25.5 ps
bench loop, throughput            252, 48              252, 48
================================  ===================  ==================

Energy per cycle grew by 0.8%, with the cell area. The IR drop grew by the
power, as the plan's grade section expects. The spare-cell check on the trial
layout used the inventory of release 1.3.1, which lacks the ten spares that
its patch took; the grade gets the full inventory of release 1.3 back.

Not run here: the own checks other than the spare check, the views and their
checks, the FIFO proofs, the feed offsets, the abutment run and the capture
paths. They run on the grade's own build.
