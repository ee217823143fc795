r23-bench: the two new bench runs against the sign-off's bench limit, and CI
===========================================================================

After the release run r22-release, the bench gained the runs ``smallstep``
(step codes 2, 1 and 3 to 8) and ``testmode`` (capture with ``scan_clk`` on all
three trees), meant for the two mutants that survived the sign-off's mutation
check. Each was first seen to fail on a changed copy of the RTL that carries its
mutant, while the other runs passed on it.

With both runs added to the bench list of ``design.json`` in a working copy,
``signoff run --only bench,coverage,mutants -j 8`` in a folder of its own gave::

    FAIL  bench        19 of 20 items passed, 41 s
            fail clock/scan_clk: period_ns is null; the runs applied 10.0 ns
    PASS  mutants      2 of 2 items passed, 224 s
    all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)

and, with the ``scan_clk`` period given, ``--only design,bench,coverage``::

    FAIL  design       13 of 14 items passed, 7 s
            fail bench/runs: 14 runs (at most 12)
    PASS  bench        20 of 20 items passed, 44 s

The sign-off takes at most 12 bench runs, so ``design.json`` keeps its 12 and
the two runs stay outside the sign-off's list. They run in ``make bench``, which
runs the whole bench, and in CI as a suite of its own.

=====================  ===================  ===========================================
Run                    Commit               Result
=====================  ===================  ===========================================
``.ci/run``, clean     f37cfa2              9 of 9 suites passed, 5 min 29 s (bench
clone, empty HOME                           138 s), 15 cores
``.ci/run``, clean     125c955              9 of 9 suites passed
clone, empty HOME
=====================  ===================  ===========================================

Unchecked: the sign-off's mutation check of a release still reports the two
survivors. Bringing the runs into it needs two of the 12 runs merged, which was
not tried.
