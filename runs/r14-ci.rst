r14-ci: continuous integration with the suites side by side
============================================================

Continuous integration ran its six suites one after the other, and the
first failure ended the run. A clean clone at commit 6362015 took 31:46 of
wall time for ``.ci/run`` (6 passed), which is the sum of the suites:

    PASS signoff 495 s
    PASS flow 448 s
    equivalence synth: exit code 0 after 823 s
    PASS equivalence 859 s

Three steps made up most of it: the proof of the RTL against the netlist of
synthesis (about 720 s of search and 100 s of certificate check at four
threads), the mutants of the partial sign-off (493 s at -j 4), and the six
timing sessions of the early sign-off (312 s).

Cause and fix
-------------

Nothing but the order of the suites tied them together: the model tests,
unit benches, control benches and the partial sign-off need no layout, and
the flow and the two proofs need only the netlist of synthesis. ``make ci``
now starts every suite at once, one make job each (``make -k``), with
synthesis as a suite of its own. The flow and the proof of the synthesis
netlist start when synthesis passes, and the proof of the placed netlist
starts when both have passed. The placed netlist is still proved equal to
the RTL, in the same two steps as before.

Thread counts are fixed for each suite so that a run repeats:

==========================  ===========================  ==============
Suite                       Setting                      On 15 cores
==========================  ===========================  ==============
synthesis, layout           ``NUM_CORES``                4
early sign-off              ``EARLY_CORES``              6
partial sign-off            ``CI_SIGNOFF_CORES``         6
both proofs                 ``CI_EQUIV_THREADS``         5
unit and control benches    their own ``-j 4``           4
==========================  ===========================  ==============

``.ci/run`` sets ``CI_CORES`` from ``nproc``, and the proofs get what is left
of it beside the layout and the partial sign-off, never fewer than
``NUM_CORES``. The early sign-off had used every core. It is pinned at six,
one for each of its timing sessions, because at four (run A) they ran in two
waves.

Two more changes were needed to run several makes in one build folder. A make
inside a suite gets ``-j1``, so that it does not share out the jobs of the
suites to its own targets. The input digest of each stage is now written to a
file named by the process number before it is compared, because the flow and
the proof both check the digest of synthesis at the same time.

Each suite writes ``build/ci/<suite>.log``. A failed suite prints the last 60
lines of its log, each marked with the name of the suite, and
``build/ci/results.txt`` holds one line for each suite with its verdict and
time, a ``FAIL <suite> not run`` line for each suite that waited on a failed
one, and the wall time. The summary names the failed suites, and any failed
suite fails ``make ci``.

Results
-------

Each run is ``HOME=$(mktemp -d) .ci/run`` in a fresh clone under
``/var/cache/fde-ci`` with the changes above applied, timed by
``/usr/bin/time``. Times are in seconds. Runs A to C had the partial sign-off
at four cores and the proofs at seven, and run A also had the early sign-off
at four; run D has the settings in the table above.

====================  ==========  ==========  ==========  ==========  ==========
Suite                 before      A           B           C           D
====================  ==========  ==========  ==========  ==========  ==========
commit                6362015     ed27d30     e9bf54c     22e06fb     22e06fb
model                 6           9           9           9 (FAIL)    11
unit                  46          97          96          87          134
control               46          93          86          78          121
signoff               495         944         722         664         653
synthesis             in flow     29          25          28          33
flow                  448         1063        738         665         758
equivalence-synth     823         1203        1431        77          120
equivalence-place     33          27          36          45          37
``.ci/run`` wall      1906        1266        1499        744         836
load at start, end    1.5, 12.4   12.2, 6.4   8.1, 13.8   12.4, 21.2  20.4, 14.7
====================  ==========  ==========  ==========  ==========  ==========

The machine was shared with other work during every run (other layouts,
sign-off timing sessions and proofs), with a load average between 7 and 27,
mostly near 20, on the 15 cores through runs A to D, against 2 to 12 during
the run before. Times of runs A to D are therefore longer than the same work
takes on an idle machine: the partial sign-off took 653 to 944 s at four or
six cores, against 495 s at four before.

The proof of the synthesis netlist dropped from 1203 and 1431 s in runs A and
B to 77 and 120 s in runs C and D. That came with the netlist of commit
61df6a5, which changed the RTL and the constraints (resets of another domain
reach a FIFO half only through a synchronizer), not with these settings. On
today's tree the run is bounded by the partial sign-off (its mutants, 649 s
in run D) and the flow (its early sign-off, 514 s in run D), 11 to 13 minutes
each on the loaded machine. Run D passed all eight suites in 13:56 of wall
time:

    PASS signoff 653 s
    PASS flow 758 s
    equivalence synth: exit code 0 after 118 s
    equivalence place: exit code 0 after 35 s
    8 passed, 0 failed

Run C was a clone with a broken model test planted (the first twiddle
expected as 16383). ``.ci/run`` exited with code 2 after all other suites
had run and passed, and ended with:

    FAIL model 9 s
    7 passed, 1 failed: model

Tried and not kept
------------------

Two settings of the equivalence checker were tried on the synthesis netlist
of commit 6362015 at four threads, to pair the registers by name and to
search only registers that moved. Both ended with no answer (exit code 2),
after 436 and 36 s, because the registers of synthesis do not pair by name
with those of the reference of the RTL; the Tools notes (section Equivalence
checks) give the details. The help of the checker shows no unit-by-unit
mode, and in run B it used on average 2.5 of its seven threads (47 minutes of
CPU time in 19 minutes), so more threads alone did not shorten that proof on
a loaded machine.

Open
----

* The 20-minute target was met by runs C and D on today's tree, but not by
  runs A and B, where the proof of the older RTL alone took 20 to 24 minutes
  on the loaded machine. A proof that is slow again would bound the run
  once more; proving the stages of synthesis one after another as separate
  jobs side by side was not tried.
* The old serial CI was measured on commit 6362015 only, not on today's
  tree, so the before and after figures are of different commits.
* No run was made on an idle machine.

At commit c3f6c50, on a clean clone with an empty HOME and no other run on the
machine, ``.ci/run`` passed its 8 suites in 8 min 22 s (results.txt: wall 495 s;
the partial sign-off, 321 s, and the flow, 401 s, are the longest suites).
