r44-release: release 1.4, both speed grades signed off by one command
=====================================================================

Release 1.4 is commit c906693. The run was ``make signoff NUM_CORES=4`` on a
fresh clone of that commit beside the locked limits and testbench, with build/
empty and HOME empty (``env -i``), on 15 cores and 47 GB. It exited 0 after
3,844 s (64 min 4 s)::

    make signoff: fde_engine (1.0 GHz, release 1.3.1): build passed, signoff passed, scripts passed
    make signoff: fde_engine_1100 (1.1 GHz): build passed, signoff passed, scripts passed
    exit 0 after 3844 s

A first attempt of the same run, started at 14:51, stopped at 15:20 when the
machine's disk filled during the first sign-off, and the session's processes
ended with it. Old build folders were removed, and the run was started again
from an empty build folder at 15:24. The figures below are all from that
second run.

Before the release run
----------------------

A development build of commit 3e11103 took the grade to its views first. Its
own checks all passed but the spare-cell check, which found one full adder of
the bottom row (``_117062_``) 17.17 um from every spare group, 0.17 um beyond
the rule, so the check and its self-test failed. ``make spare-plan`` on that
layout, keeping the inventory, added one group for coverage (commit 824884b,
145 groups, 2,030 cells, planned within 15.93 um). The grade's flow then ran
again from placement in about 10 minutes, and on that layout the spare check
read 15.98 um with 0 cells beyond, and every other own script passed. That
layout is byte for byte the release run's (DEF and netlist digests).

Steps
-----

The two builds ran side by side at 4 threads each and took 20 minutes: the
1.1 GHz grade through synthesis, layout, the ECO stage and the views, and the
1.0 GHz grade from commit 9b0f7b4 (which itself builds release 1.3 from commit
4355d64 first)::

    cd .../release-1.3.1/build/fde_engine/metal && sha256sum --check .../flow/release-1.3.1.sha256
    fde_engine.def: OK
    fde_engine.v: OK

The sign-off command then ran once for each grade (``-j 8``, with its record),
each beside the own scripts of the other grade. The peak memory in use was
33.0 GB, during the 1.1 GHz sign-off.

======================================  ===========================  ===========================
Item                                    ``fde_engine`` (1.0 GHz)     ``fde_engine_1100`` (1.1 GHz)
======================================  ===========================  ===========================
sign-off                                SIGNOFF PASS, 29 checks      SIGNOFF PASS, 29 checks
lock                                    3 of 3                       3 of 3
frozen                                  9 of 9, against release 1.3  4 of 4 (ports, pins, pin
                                                                     order, outline), against
                                                                     release 1.3.1
setup at SS, func                       +28.9 ps                     +24.8 ps
hold, worst over corners and modes      +8.6 ps (FF)                 +8.7 ps (FF)
power at TT                             153.59 mW                    168.99 mW
energy per core cycle                   --                           153.61 pJ (at most 168.5)
samples per ns                          --                           1.650 (at least 1.65)
IR drop VDD / VSS                       1.17% / 1.20%                1.28% / 1.32%
standard-cell area                      13,813 um2                   13,885 um2
own scripts                             all pass (own checks,        all pass (own checks,
                                        capture self-test,           capture self-test,
                                        equivalence, FIFO proofs     equivalence, FIFO proofs
                                        56 of 56, view checks,       56 of 56, view checks,
                                        spares, mask report)         spares)
======================================  ===========================  ===========================

The sign-off's record of ``fde_engine`` equals that of r41-release figure for
figure; that of ``fde_engine_1100`` is new in runs/signoff.csv. Every FIGURE
line of the grade's own checks (133) is the same as on a development build of
the same commit, whose routed DEF and netlist equal the release run's by
digest. The before-and-after tables against r41-release are in the release
notes, section Release 1.4.

After the run, on the release build: ``make capture-paths`` (262 endpoints in
5 classes, worst hold +17.2 ps at FF on a port under the tester budget),
``make breakdown`` and its self-test (classes add up to 168.988 mW and
13,885.03 um2), and ``make pictures RUN=r44-release``.

On the development build
------------------------

Three own scripts that ``make signoff`` does not run took the development
build, with the same layout by digest:

- ``make feeds`` at the six offsets of the integration notes: VDD 1.32%,
  1.63%, 2.14%, 1.99%, 1.72% and 1.24% at 0, 2, 3.4, 4, 5 and 7.15 um, VSS
  1.43%, 1.28%, 1.45%, 1.45%, 1.73% and 1.91%. The 3.4 um offset fails the
  2% limit on VDD, at a phase memory by the north edge. The signed-off feeds
  read 1.28% and 1.32%.
- ``make abutment`` (at commit c518341, whose self-test moves the middle copy
  4.0 um): the stacked and apart strips show the same 24,208 markers in 15
  rules, 0 new at the seams, and the self-test sees 8 new markers. With the
  2.5 um move of c906693 the self-test saw none on this layout, so that
  commit's ``make abutment`` fails on the grade (release notes, Known
  weaknesses).
- ``scripts/setup_endpoints.tcl`` for the endpoints within +50 ps (530) and
  the control units' slack under the spare rule (none under +85 ps).

CI (``.ci/run`` on a clean clone of a022533, ``env -i`` with HOME empty, 15
cores) passed 13 of 13 suites in 8 min 59 s, the bench of each grade at its own
period and the credit-margin test among them::

    PASS model 5 s, synthesis 74 s, unit 77 s, control 79 s, signoff-1.3.1 93 s,
    equivalence-synth 29 s, bench 192 s, credits 192 s, bench-1.3.1 196 s,
    signoff 317 s, flow 413 s, equivalence-place 20 s, formal 535 s
    13 passed, 0 failed

Not run in this record: the feed offsets between those six, a rebuild of
releases before 1.3, and the sign-off's release bars (``--release``).
