r52-release: release 1.7 signed off in both configurations, releases 1.3.1 and 1.4 rebuilt by digest
=====================================================================================================

Release 1.7 is commit e61e197. ``make signoff NUM_CORES=4`` ran as one command
on a clean clone of that commit beside the locked limits and testbench, with
build/ empty and HOME empty (``env -i``), on 15 cores and 47 GB. It exited 0
after 7,289 s (2 h 1 min 29 s)::

    make signoff: fde_engine (1.0 GHz, release 1.7): build passed, signoff passed, scripts passed, capture-paths passed, abutment passed, feed-sweep-self-test passed, feed-sweep passed
    make signoff: fde_engine_1100_c65 (1.1 GHz compact derivative, release 1.7): build passed, signoff passed, scripts passed, capture-paths passed, abutment passed, feed-sweep-self-test passed, feed-sweep passed
    make signoff: fde_engine_1_3_1 (1.0 GHz, release 1.3.1 from 9b0f7b4, checked by digest against r41-release): build passed
    make signoff: fde_engine_1100 (1.1 GHz, release 1.4 from c906693, checked by digest against r44-release): build passed
    SIGNOFF PASS fde_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fde_engine_1100_c65: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first try on a clean clone of 562ee26 ran every step. Both sign-offs passed,
and every own script of both configurations passed but two self-test and
proof steps, which the two commits after it mend:

* The derivative's scripts failed on its tree's FIFO-proof script alone (55
  passed, 1 failed): its credit-leak mutant edits the held count's line before
  the credit bound, which no longer applies. The proofs of ``rtl/`` passed 56
  of 56 with fde_engine's scripts, and run once since then (commit 4b7d7ff).
* The abutment self-test of ``fde_engine`` saw no new marker with the middle
  copy moved 4.0 um: this layout has no signal wire in its 2.16 um north and
  south margins, so the move overlapped margins alone. The stack itself had no
  new marker (31,130 stacked and apart), and the strap check passed. A 6.0 um
  move, which overlaps the rows by 1.68 um, gave 119,373 new markers on the
  same GDS, run by hand with the project's script (commit e61e197).
* The derivative's sweep ran its tree's whole sweep, since its tree reads
  ``FEED_SWEEP_OFFSETS`` and not the names given, and was stopped after 14 of
  its 40 runs with the rest of the try (commit e61e197).

A make of the project's own tree on the first try's build, with another path,
rebuilt that build's synthesis stage after its sign-offs (stage digests hold
absolute paths), which left the try's later steps unfit to stand. Both tries
built the same layouts: the routed DEF and netlist of ``fde_engine`` are
``49a39317...`` and ``9883f8c8...``, and those of the derivative
``5bf0d1b2...`` and ``2d98b4d3...``, in both, and the derivative's equal
development build 1 of run r51-layout.

Builds
------

The four builds ran in three lanes, release 1.4 after the derivative. Releases
1.3.1 and 1.4 equal their release runs by digest (``sha256sum --check``:
``OK``, ``OK`` against r41-release and r44-release), and every feed point file
equals the committed one.

Sign-off
--------

``SIGNOFF PASS`` for both, 29 checks each (the record was written with this
run):

=============================  ==============================  ==============================
Figure                         fde_engine                      fde_engine_1100_c65
=============================  ==============================  ==============================
lock, frozen                   3 of 3; 4 of 4 against release  3 of 3; ports and pin order
                               1.3.1's DEF                     against release 1.3.1's DEF
die                            251.10 x 125.55 um              234.36 x 117.18 um
setup at SS                    +30.7 ps func, +178.2 ps        +23.2 ps func, +157.5 ps
                               shift and capture               shift and capture
hold at FF / TT / SS           +8.3 (shift +8.4) / +19.9 /     +9.4 (shift +12.1) / +19.7 /
                               +33.4 ps                        +35.1 ps
power at TT, workload          154.66 mW (at most 170)         168.28 mW, 152.97 pJ per cycle
                                                               (at most 168.5)
cell area                      13,865.78 um2 (at most 14,000)  13,806.94 um2
IR drop, nominal feeds         VDD 0.65% (4.55 mV), VSS 0.61%  VDD 0.70% (4.93 mV), VSS 1.08%
                               (4.27 mV)                       (7.57 mV)
DRC, LVS                       0, pass                         0, pass
bench, coverage, mutants       18 of 18; 100% / 99.67%; 100%   the same
                               and 100%
clock slew                     23.67 ps                        28.48 ps
cells, synthesis / placed      78,511 / 88,639                 79,041 / 88,257
signal wire                    407,747 um                      388,575 um
=============================  ==============================  ==============================

Own scripts
-----------

``fde_engine``: own checks (trees at SS core_clk 337.93 / 25.65 ps, fe_clk
199.21 / 7.59 ps, fec_clk 261.79 / 5.67 ps; Gray buses at most 140.48 ps; TT
hold +20.28 ps in func, shift and capture with no endpoint within 10 ps;
11.48% SLVT cells; 16 chains of 1,079 to 1,080 flops shifted, the keep
registers ``u_cfg.tok[73]``, ``[93]`` and ``[113]`` in chain 11; capture
17,276 of 17,276 bits and 63,715 other bits equal; no unknowns after reset;
hold buffers 2,573, 1.12% of the cell area: trees 803, routing 1,768, ECO 2;
func 751, shift 1,822), capture self-test, equivalence (36 s and 38 s), FIFO
proofs (56 of 56), view checks (21 files named, GDS equal in 37 layers, LEF,
Liberty within 6 ps, names in 12 sessions, pin table 45 of 45 straps per net
on a strap of their net, smallest margin 0.272 um, self-test 4 of 4) and the
spare check (169 groups, 2,366 cells, farthest cell 15.74 um; fe_clk and
fec_clk flops at most 11.93 and 10.15 um from a spare flop of their domain;
self-test 7 of 7).

The derivative, in its tree: own checks (trees core_clk 319.97 / 17.49 ps,
fe_clk 188.11 / 4.10 ps, fec_clk 273.48 / 7.63 ps; Gray buses at most 154.29
ps; TT hold +22.26 / +18.59 / +18.81 ps; 11.48% SLVT; 16 chains shifted;
capture equal; hold buffers 2,532, 1.10%: trees 776, routing 1,753, ECO 3;
func 631, shift 1,901), capture self-test, equivalence (44 s and 31 s), view
checks (all views named ``fde_engine_1100_c65``, GDS equal but for the top
cell in 37 layers, Liberty within 6 ps) and its spare check (115 groups,
farthest cell 16.87 um, 0 beyond; self-test 6 of 6). Its own-domain figures
are notes: 6 fe_clk flops beyond 17 um of a spare flop of their domain
(farthest 143.26 um) and 22 fec_clk flops (81.05 um).

Capture paths
-------------

``make capture-paths`` and ``make derivative-capture-paths`` on the
sign-offs' parasitics: 262 ends in 5 classes each (29 crossings, 14 resets, 4
lockups, 16 scan outputs, 199 other ports), none across trees otherwise. Worst
hold at FF: ``fde_engine`` +8.4 ps (``scan_in[5]`` to its first flop),
crossings +18.5 ps, resets +36.4 ps, lockups +17.7 ps, scan outputs +57.0 ps;
the derivative +12.1 ps (``scan_in[9]``), crossings +20.6 ps, resets +22.3 ps,
lockups +21.1 ps, scan outputs +55.4 ps.

Feed sweeps
-----------

``make feed-sweep`` at the strap ends and release 1.3.1's crossings, four at a
time at two threads, judged per rail in mV (excerpt)::

    R0       0.560   0.762   5.334   0.823   5.760  PASS          VSS at u_datapath.u_bin.g_phase[0].u_phase.u_macro
    R0       5.560   0.993   6.953   0.672   4.704  PASS          VDD at u_datapath.u_bin.g_phase[0].u_phase.u_macro
    OLD      2.500   0.878   6.145   0.946   6.623  PASS          VSS at u_datapath.u_lms.g_tap[0].u_tap.u_macro
    MX       9.990   0.993   6.953   0.672   4.704  PASS          VDD at u_datapath.u_bin.g_phase[0].u_phase.u_macro
    9 of 9 runs read, 0 over a limit (VDD 8.2 mV in 0, VSS 8.4 mV in 0)
    FEED SWEEP PASS

The figures equal those of release 1.6 at the same feeds within 3 uV
(r50-release: 6.950 mV at R0 5.56 um, 6.622 mV at OLD-2.5). The derivative's
sweep in its tree, at 2.2 and 7.5 um in R0 and MX, one thread a run, judged
against 1.3% per rail::

    R0        2.20   0.703    4.92   1.081    7.57  PASS
    R0        7.50   1.168    8.18   0.844    5.91  PASS
    MX        2.20   0.745    5.22   1.206    8.44  PASS
    MX        7.50   0.800     5.6   0.929     6.5  PASS
    4 of 4 runs read, 0 over 1.3 % on a rail
    FEED SWEEP PASS

Both self-tests passed: on ``fde_engine`` with the north M7 thinned, R0 5.56
um read 46.52 mV VDD and 12.94 mV VSS, MX 4.99 um 8.57 and 31.22 mV; on the
derivative R0 2.5 um read 8.245% VSS and MX 2.5 um 1.532% VDD and 1.912% VSS.
The other offsets of both sweeps were not run on release 1.7.

Abutment
--------

``fde_engine``: 0 new markers in the stack (31,130 stacked and apart); the
self-test with the middle copy moved 6.0 um gave 119,373 new markers in 67
rules; the M7 straps meet net for net at both seams (178 VDD and 180 VSS) and
the strap check's self-test failed 3 of 3 damaged copies. The derivative: 0
new markers (29,492 stacked and apart); its self-test, middle copy moved 4.0
um, 64 new markers in 7 rules.

CI
--

``.ci/run`` on a clean clone of dd796ae (the release commit with the documents
of this run), ``env -i``, HOME empty, 15 cores: 17 of 17 suites passed in
561 s (wall 558 s in ``make ci``).

Not run
-------

The sign-offs and own scripts of releases 1.3.1 and 1.4 (their digests equal
their release runs'); the whole feed sweeps; the setup-endpoint histogram of
earlier release records.
