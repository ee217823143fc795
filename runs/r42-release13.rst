r42-release13: release 1.3 signed off again from its commit
===========================================================

Release 1.3.1 must leave release 1.3 buildable, with the figures of
r39-release. ``make signoff NUM_CORES=4`` ran as one command on a fresh clone
checked out at commit 4355d64, build/ empty and HOME empty, beside the locked
copy of the limits, after the release run r41-release. Wall time 60 min 7 s
(3,607 s; r39-release took 45 min 28 s on the same kind of machine). Exit code
0::

    SIGNOFF PASS fde_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: sign-off command and own scripts passed

Of the 105 figures of the sign-off's report, 104 equal those of r39-release;
the time of the RTL simulation differs (2.4 s against 1.5 s). Every FIGURE line
of the own scripts equals that of r39-release, and the signed-off DEF and
netlist have the digests of ``flow/base-1.3.sha256``.
