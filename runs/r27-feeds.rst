r27-feeds: the block's IR drop over one pitch of the parent's M8 feed offsets
=============================================================================

The engines stand 125.55 um apart in the column, which is not a multiple of the
parent's 10 um M8 pitch, so a uniform M8 grid meets each engine at another
offset. We ran the sign-off's IR check on the signed-off layout (the routed DEF
of r22-release) with feed points for offsets across one pitch. The offset is
that of the first VDD strap of the parent above the block's south die edge, in
the block's own coordinates, and VSS lies 5 um above VDD as in the committed
feeds. An engine in MX sees the same kind of grid at another offset, so the one
sweep covers both orientations.

For each offset ``scripts/power_sources.py --vdd-offset`` wrote the feed points,
keeping only crossings that lie on an M7 strap (2.151 to 123.399 um). A copy of
``signoff/fde_engine.toml`` in the build folder includes that file in place of
the committed feed points, and the sign-off ran on it with ``--only ir`` and
its own ``--out``. The committed feed points and the sign-off command were not
touched. ``make feeds`` runs the sweep and prints the IR items of every offset
from its ``report.json``, and ``make feeds-worst`` runs the worst offset.

Results
-------

Feeds are per M7 strap (45 straps a net). Drops are the sign-off's items, at
most 2% of 0.70 V per rail.

==========  =====  =====  ================  ================  ======
VDD offset  VDD    VSS    VDD drop          VSS drop          IR
(um)        feeds  feeds  % (mV)            % (mV)            check
==========  =====  =====  ================  ================  ======
0           12     12     1.4674 (10.3)     1.3909 (9.74)     pass
1           12     12     1.7197 (12.0)     1.3446 (9.41)     pass
2           12     12     2.1051 (14.7)     1.2441 (8.71)     fail
2.15        12     12     2.1279 (14.9)     1.2344 (8.64)     fail
2.5         13     12     1.2477 (8.73)     1.2811 (8.97)     pass
3           13     12     1.2263 (8.58)     1.3056 (9.14)     pass
3.4         12     12     2.6697 (18.7)     1.4094 (9.87)     fail
4           12     12     2.4616 (17.2)     1.4059 (9.84)     fail
5           12     12     2.0813 (14.6)     1.6779 (11.7)     fail
6           12     12     1.8370 (12.9)     1.7251 (12.1)     pass
7           12     12     1.4303 (10.0)     1.8387 (12.9)     pass
7.15        12     12     1.4201 (9.94)     1.8553 (13.0)     pass
8           12     13     1.1430 (8.00)     1.3667 (9.57)     pass
8.4         12     12     1.2147 (8.50)     1.7536 (12.3)     pass
9           12     12     1.2563 (8.79)     1.6120 (11.3)     pass
==========  =====  =====  ================  ================  ======

The 2.5 um row is the committed arrangement, run with ``signoff run
signoff/fde_engine.toml --only ir -j 4``, and gives the figures of
r22-release. The worst offset is VDD at 3.4 um::

    FAIL  ir           1 of 2 items passed, 1232 s
            fail drop/VDD: 2.6697 % (at most 2), 18.7 mV at u_datapath.u_discard.g_path[0].g_bank[0].u_mem.u_macro (211.921, 120.48)
            note: static, with ideal supplies: VDD at the 540 points of power.sources; VSS at the 540 points of power.sources

The hot spot moves with the offset. On VDD it is the error buffer's bank 0 at
(211.921, 5.28) um for offsets of 0 to 2.15 um, the discard memory at (211.921,
120.48) um from 3.4 to 7.15 um, and the update's tap regfile at (96.244,
10.704) um at the other offsets. On VSS it is the per-bin stage's tap
regfile at (96.244, 104.304) um, the update's tap regfile at (96.244, 9.936) um
or, at 8.4 and 9 um, a phase regfile at (159.163, 120.096) um.

VDD fails the limit at 2, 2.15, 3.4, 4 and 5 um. VSS passes at every offset
measured, at worst 1.8553% (13.0 mV) at 7.15 um. Every offset other than the
committed 2.5 um takes more than the block's share of 1.28% (8.97 mV) on at
least one rail, which the parent's budget of 5.0 mV a rail assumes.

Cause
-----

An M7 strap is fed from both sides only between its first and last feed. Where
a parent strap falls just outside an end of the M7 straps (VDD offsets just
below 2.151 um or just above 3.399 um, and VSS likewise), that end is up to
10 um from its nearest feed, and the memories next to the north and south
edges draw through it. At 3.4 um the last VDD feed is at 113.4 um, 10 um below
the end of the straps and 7.1 um below the discard memory. The committed offset
of 2.5 um sits in the short range (2.151 to 3.399 um) where VDD has 13 feeds on
every strap, and its VSS straps end 5.3 and 5.9 um beyond their outer feeds.

With one uniform grid over the column (36 engines, alternately flipped), the
offsets that the engines in R0 see leave no gap wider than 1.1 um within the
pitch, and neither do those of the engines in MX, whatever the grid's start.
VDD fails at 3.4, 4 and 5 um, which span 1.6 um with 12 feeds a strap
throughout. We take the drop between these points to stay above the limit, so
a uniform 10 um grid always leaves some engine above the 2% limit. No change was made to the block, whose layout is frozen. The
Integration notes, section Power, now give the parent a rule that places every
engine's feeds at the signed-off crossings, in both orientations.

Commands and wall time
----------------------

::

    signoff run signoff/fde_engine.toml --only ir -j 4 --out build/fde_engine/feeds/committed
    make -o $PWD/build/fde_engine/eco/fde_engine.gds -k -j 4 FEED_CORES=1 feeds-vdd-0 ... feeds-vdd-9
    make -o ... -j 2 FEED_CORES=1 FEED_OFFSETS="3.4 2.15" feeds-vdd-3.4 feeds-vdd-2.15
    make -o ... -j 2 FEED_CORES=1 FEED_OFFSETS="8.4 7.15" feeds-vdd-8.4 feeds-vdd-7.15
    make -o ... FEED_CORES=2 feeds-worst

``-o`` kept make from checking the layout stages again, since the build folder
already held the signed-off layout. Each run simulates the workload for the
power check again before the drop, so one offset took 12 min 33 s with
``-j 4`` alone, and 20 to 23 min with ``-j 1`` four at a time (1,215 to 1,374 s
in the check's own time). The ten offsets of 0 to 9 um took 1 h 4 min, on four
cores.

``make feeds-worst`` (offset 3.4 um, ``-j 2``, beside the last two offsets)
ran the worst offset again from the committed files, and the sign-off gave the
same items, 2.6697% (18.7 mV) on VDD. It took 15 min 3 s and ended with make's
exit code 2, because the sign-off fails the IR check there. The table of
``scripts/feed_table.py`` is then not printed, since make stops at the failed
run.

Not checked
-----------

* The check feeds each crossing at a point on the strap's centre line. A parent
  strap of finite width whose centre lies just beyond the end of an M7 strap
  can still overlap it, so whether a via lands there depends on the parent's
  strap width and via rules. The sweep counts such a crossing as lost.
* Offsets between the points of the table were not run. The failing ranges are
  bounded only by the measured points on either side.
* The drop is static, at the TT workload power of the sign-off, with ideal
  supplies at the feeds. The parent's own grid and the drop with all engines of
  a lane drawing at once were not analysed here.
