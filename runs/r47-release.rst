r47-release: release 1.5, three configurations signed off in one run
=====================================================================

Release 1.5 is commit 01dcf12. ``make signoff NUM_CORES=4`` ran as one
command on a clean clone of that commit beside the locked limits and
testbench, with build/ empty and HOME empty (``env -i``), on 15 cores and
47 GB. It exited 0 after 9,251 s (2 h 34 min 11 s)::

    make signoff: fde_engine (1.0 GHz, release 1.3.1): build passed, signoff passed, scripts passed, capture-paths passed, abutment passed
    make signoff: fde_engine_1100 (1.1 GHz, release 1.4): build passed, signoff passed, scripts passed, capture-paths passed, abutment passed
    make signoff: fde_engine_1100_c65 (1.1 GHz, compact derivative): build passed, signoff passed, scripts passed, capture-paths passed, abutment passed, feed-sweep-self-test passed, feed-sweep passed
    SIGNOFF PASS fde_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fde_engine_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fde_engine_1100_c65: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The three builds ran side by side: release 1.3.1 from 9b0f7b4 and release 1.4
from c906693, each checked by digest against its release run (``OK``, ``OK``
for both DEFs and netlists), and the derivative from this commit. The
derivative's routed DEF and netlist equal those of the development build's
third layout in r46-layout by digest (``c48c4708...``, ``355b2fe8...``). The
three sign-offs then ran one after the other, each beside the own scripts of
another configuration, and the capture paths, the abutment checks and the
derivative's feed sweep with its self-test followed.

Sign-off
--------

=======================  ======================  ======================  ======================
Figure                   fde_engine (1.3.1)      fde_engine_1100 (1.4)   fde_engine_1100_c65
=======================  ======================  ======================  ======================
verdict                  SIGNOFF PASS, 29        SIGNOFF PASS, 29        SIGNOFF PASS, 29
die                      251.10 x 125.55 um      251.10 x 125.55 um      234.36 x 117.18 um
setup at SS, func        +28.9 ps                +24.8 ps                +19.2 ps
hold at FF               +8.6 ps                 +8.7 ps                 +9.3 ps
power at TT              153.59 mW               168.99 mW               168.21 mW
energy per cycle         --                      153.61 pJ               152.90 pJ
cell area                13,813.27 um2           13,885.03 um2           13,838.61 um2
IR drop, nominal feeds   1.20% (VSS)             1.32% (VSS)             1.08% (VSS)
=======================  ======================  ======================  ======================

The two releases gave their recorded figures again. The derivative's other
figures are in the README, section Targets of the compact derivative, and the
release notes, section Release 1.5 (before and after against r44-release).

Feed sweep
----------

``make feed-sweep`` ran the sign-off's IR check at the 40 offsets, eight at a
time, beside its self-test (excerpt of the table)::

    orient  offset   VDD %  VDD mV   VSS %  VSS mV  verdict
    R0        7.00   0.790    5.53   0.918    6.43  PASS
    R0        7.50   1.168    8.17   0.844    5.91  PASS
    R0        8.00   1.055    7.39   0.816    5.71  PASS
    MX        2.50   0.702    4.91   1.142    7.99  PASS
    MX        9.50   1.084    7.58   0.850    5.95  PASS
    worst VDD: 1.168 % (8.17 mV) at R0 7.5 um, u_datapath.u_bin.g_phase[0].u_phase.u_macro (86.641, 112.128)
    worst VSS: 1.142 % (7.99 mV) at MX 2.5 um, u_datapath.u_lms.g_tap[1].u_tap.u_macro (143.44, 9.936)
    40 of 40 runs read, 0 over 1.3 % on a rail
    FEED SWEEP PASS

The self-test thinned the north 40 um of the M7 straps to 32 nm::

    R0        2.50   1.247    8.73   8.244    57.7  OVER VSS
    MX        2.50   1.533    10.7   1.912    13.4  OVER VDD+VSS
    SELF-TEST PASS: every weakened run is over the limit

The sweep's figures equal those that the design exploration had predicted
for the same grid (1.17% and 1.14% at the same offsets).

The worst drop of a rail lies just past the offset where the last strap of
that net leaves the die (design review CD-03). On the development build, whose
DEF and netlist equal this run's, ``make feed-sweep FEED_SWEEP_OFFSETS="7.2
2.2"`` ran those four offsets one at a time beside this run's builds and first
sign-offs::

    orient  offset   VDD %  VDD mV   VSS %  VSS mV  verdict
    R0        2.20   0.703    4.92   1.081    7.57  PASS
    R0        7.20   1.168    8.17   0.910    6.37  PASS
    MX        2.20   0.745    5.22   1.207    8.45  PASS
    MX        7.20   0.765    5.36   0.855    5.98  PASS

Abutment
--------

Every configuration's stack of three copies (R0, MX, R0) shows no marker that
the copies 50 um apart do not, and each self-test sees new markers::

    fde_engine (its commit's check, move 2.5 um): apart 24706, stack 24706, new 0; moved: 4 new in 1 rule
    fde_engine_1100 (this branch's check on its build, move 4.0 um): apart 24208, stack 24208, new 0; moved: 8 new in 4 rules
    fde_engine_1100_c65 (move 4.0 um): apart 29572, stack 29572, new 0; moved: 43 new in 4 rules
                                       (M4.AUX.3 36, M4.S.1 4, M5.S.2 2, V4.S.1-2-3 1)

After the run
-------------

On the release build, after the run: ``make pictures RUN=r47-release``
(``units.png``, ``clock_tree.png``, ``spares.png``), ``make breakdown`` (the
classes add up to the sign-off's figures) and ``scripts/setup_endpoints.tcl``
on the derivative's layout with the sign-off's SS extraction (530 endpoints
within +50 ps, 4 within +25, worst +19.2 ps in the per-bin stage's phase
multiplier, the forward FFT's +25.7 ps).

Memory fell to 1 GB available at one point of the last phase, when the nine IR
runs and the three capture-path sessions peaked together; nothing was killed
(no out-of-memory message). The six feed offsets of the two releases (their
commits' ``make feeds``) were not part of this run.

CI
--

``.ci/run`` on a clean clone of 32b880d, after the release commit, (``env -i``, HOME
empty, 15 cores) failed one suite of 14: ``make credits`` found no case for the
derivative's design file, since ``tests/credits/cases.txt`` still named the
grade's (``CREDITS FAIL: no cases for designs/fde_engine_1100_c65.json``). With
the cases renamed (commit 6be9e50; the same RTL and period) CI passed 14 of 14
on a clean clone of 6be9e50 in 7 min 30 s of suites (453 s with the
installation)::

    PASS signoff-1.4 11 s
    PASS bench 146 s
    PASS credits 153 s
    PASS signoff 245 s
    PASS flow 362 s
    PASS formal 450 s
    14 passed, 0 failed

