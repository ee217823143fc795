r26-abutment: three engines stacked as the column places them, under the kit's DRC deck
=========================================================================================

The lane's column alternates the engines in R0 and MX at the engine height of
125.55 um, so two engines meet either north edge to north edge or south edge to
south edge. We stacked three copies of the r22-release GDS that way and ran the
flow's ASAP7 KLayout deck on the stack, to see whether abutment adds any
marker to those that one engine already has. KLayout was 0.30.8. The deck ran as
shipped (hierarchical mode, every rule), with two changes made in a copy in the
build folder: the thread count set from 8 to 1, and a last line that prints
``DECK FINISHED``, without which a run counts as failed.

=======  ===========  ==================  ========================================
Copy     Orientation  y in the stack      Edges that meet
=======  ===========  ==================  ========================================
0        R0           0 to 125.55 um      north edge with copy 1 at 125.55 um
1        MX           125.55 to 251.10    north edge with copy 0, south edge with
                                          copy 2 at 251.10 um
2        R0           251.10 to 376.65    south edge with copy 1
=======  ===========  ==================  ========================================

The whole stack
---------------

The deck was first started on the whole stack and on the single engine, one
thread each, side by side, and both were stopped by hand long before their
end:

====================  ============  ==================================  =========
Input                 Stopped at    Deck outputs reached (of 266 run)   Memory
====================  ============  ==================================  =========
whole stack           797 s         13                                  3.8 GB
single engine         2494 s        43, in ACTIVE.LUP.1 for over 13     7.5 GB
                                    minutes
====================  ============  ==================================  =========

At that pace a whole run would take hours (an estimate, since none ran to
the end), so the check runs on strips along the seams instead, and no raw
marker count of the whole engine under this deck is recorded here.

Strips along the seams
----------------------

``scripts/stack_drc.py stack --strip 5`` writes, for each copy, every shape that
touches a strip 5 um deep along each edge that meets another copy, whole and
flat, in its place in the stack. With ``--apart 50`` it writes the same strips
with copy i moved up by i times 50 um, so that no rule reaches from one copy to
another. That run is the reference: it is the single engine under the same
deck, cut the same way, so the artefacts of the cut are the same in both. Every
marker of the abutted strips must lie inside a marker of the same rule of the
reference, moved back to its copy's place.

The strips hold every interaction across a seam, for these reasons:

* Nearest shapes to each edge, over every layer of the released GDS: M5 at
  0.325 um from the south edge (M4 and V4 0.336, M7 0.437, M6, V5 and V6
  0.448, M3 0.667, V3 0.672, M2 and V2 0.846 um) and M5 at 2.137 um from the
  north edge. Device layers, M1, V0 and V1 start at 2.138 um or more on both edges.
  Across a south seam the nearest shapes of two engines are therefore 0.650 um
  apart, and across a north seam 4.274 um.
* Apart from three rules below, every rule of the deck reaches at most 1 um
  (M8.S.8 and M9.S.8). On the layers that the block draws, the furthest is
  0.136 um (the line-end rules M4.S.3 to M7.S.4, 48 nm of extension and 40 nm
  of spacing), and the wells reach 0.108 um. A marker that abutment causes
  therefore lies within about 1 um of a seam.
* A shape that touches a strip is kept whole, so the cut lies 5 um or more from
  the seam. It shows only on the inner border of the strip (M3 below), and in
  both runs alike.
* GATE.AUX.2 and ACTIVE.AUX.3 size or notch by 1 mm, but they judge the shape
  of one merged polygon. Polygons of two engines never touch, so abutment
  cannot change them.
* ACTIVE.LUP.1 grows the transistors of each well by 30 um and reports those
  that reach no tap. A neighbour adds taps, and transistors whose grown region
  already reaches a tap still reach it, so a stack can only lose such markers.
  This is reasoning about the rule as written, not a run.

Results
-------

The make target builds the three strip files and runs the deck on each, one
thread per run and three runs side by side::

    make abutment ECO_DIR=.../fde_engine/eco

``ECO_DIR`` is the eco folder of a build that holds the r22-release layout.
For each of ``seams``, ``apart`` and ``moved`` it runs::

    python3 scripts/stack_drc.py stack --gds $ECO_DIR/fde_engine.gds --out build/fde_engine/abutment/seams.gds --strip 5
    python3 scripts/stack_drc.py deck --gds build/fde_engine/abutment/seams.gds --report build/fde_engine/abutment/seams.lyrdb --threads 1

and the second of these runs
``klayout -b -r seams.drc -rd in_gds=seams.gds -rd report_file=seams.lyrdb``
in that folder. The deck runs below were started with those same commands by
hand, ``seams`` and ``apart`` beside the run on the whole engine and ``moved``
beside the half-site run. ``make abutment`` then found the three reports up to
date and ran the self-test and the check (9 s, exit 0).

==============  ======================  ==========  ==============  =========
Run             Input                   Wall time   Peak memory     Exit
==============  ======================  ==========  ==============  =========
seams           abutted strips          1681 s      1.87 GB         0
apart           strips 50 um apart      1723 s      1.87 GB         0
moved           self-test, below        1709 s      1.87 GB         0
compare         self-test and check     9 s         --              0
==============  ======================  ==========  ==============  =========

Each report declares the same 258 rules. The check::

    rule                          apart      stack      new
    GATE.S.1                        142        142        0
    LIG.LISD.S.7                    184        184        0
    LIG.S.4-5                      1094       1094        0
    LIG.SDT.S.8                      26         26        0
    M1.S.2                         1134       1134        0
    M3.S.2                            2          2        0
    M3.S.6                            2          2        0
    M4.S.3                            4          4        0
    M4.S.5                           88         88        0
    M5.S.5                           20         20        0
    V0.S.1                           78         78        0
    V1.S.4                           52         52        0
    V2.M3.AUX.2                    3026       3026        0
    V4.M5.AUX.2                    8192       8192        0
    V5.M6.AUX.2                    2768       2768        0
    V6.M7.AUX.2                    7884       7884        0
    markers: apart 24696, stack 24696, new in the stack 0 in 0 rules
    PASS abutment: the stack has no marker that the reference does not have

The abutment adds no marker. The nearest marker lies 0.464 um from a seam
(V5.M6.AUX.2, a via of a router wire in the south margin), the next 1.608 um
(M4.S.5), and the rest 2.16 um or more, in the rows of cells.

The markers of the single engine
--------------------------------

The sign-off reports 0 DRC violations for the engine. Its DRC of r22-release
ran the deck on 68 of the die's 338 windows of 10 um and left out 50,796
markers in 15 rules that stock ASAP7 blocks break too. The raw deck does report
markers on one engine, and all those in the strips are the engine's own (the
reference has every one of them):

* 14 of the 16 rules are among those that the sign-off leaves out: GATE.S.1,
  LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8, M1.S.2, V0.S.1, V1.S.4, M4.S.3,
  M4.S.5, M5.S.5, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2 and V6.M7.AUX.2.
* M3.S.2 and M3.S.6 are judged by the sign-off. Their two markers lie at
  (202.13, 120.54) um in copy 0 and its mirror in copy 1, 5.01 um from the
  north edge, on the inner border of the strip, where a merged M3 polygon is
  cut. The deck on a window of the engine around that point (x from 192 to
  212 um, y from 110 um to the die edge, every touching shape whole) reports
  neither rule there, so they are artefacts of the strip.

Self-test
---------

``make abutment-self-test`` builds the strips with the middle copy moved
0.63 um north (``--shift 0 0.63``). Its south edge then lies 0.63 um inside the
top copy, and the M5 wire ends of the two, 0.325 um from each edge, stand
20 nm apart, against 40 nm of M5.S.2. The comparison must find new markers,
and it found four, the two facing ends of the same two M5 wires (x = 87.276
and 91.740 um) of the middle and the top copy::

    M5.S.2                            0          4        4
    markers: apart 24696, stack 24700, new in the stack 4 in 1 rules
      M5.S.2 (M5) at (87.264, 251.425; 87.288, 251.425) um, -0.305 um from the south edge of copy 1 (y = 251.730 um)
      M5.S.2 (M5) at (87.264, 251.405; 87.288, 251.405) um, +0.305 um from the south edge of copy 2 (y = 251.100 um)
      M5.S.2 (M5) at (91.728, 251.425; 91.752, 251.425) um, -0.305 um from the south edge of copy 1 (y = 251.730 um)
      M5.S.2 (M5) at (91.728, 251.405; 91.752, 251.405) um, +0.305 um from the south edge of copy 2 (y = 251.100 um)
    PASS abutment self-test: the moved copy gives 4 new markers

The other 16 rules gave the same counts as in the reference.

A move of half a placement site cannot show in this deck. Half a site
across (0.027 um) moves no shape towards the other copy, and half a site up
(0.135 um) leaves 0.515 um between the nearest shapes at the south seam, out of
the 0.136 um reach of every rule on the block's layers. We ran that move too,
both at once, outside the make target (``stack --strip 5 --shift 0.027 0.135``,
then ``deck`` and ``compare`` against the same reference, 1644 s)::

    middle copy moved by (+0.027, +0.135) um
    markers: apart 24696, stack 24696, new in the stack 0 in 0 rules
    PASS abutment: the stack has no marker that the reference does not have

Every rule gave the same count as in the reference. The self-test therefore
uses a move that brings two wire ends within a spacing rule, not a fraction of
a site.

Open
----

* The deck has not finished on the whole stack or on the whole engine, so the
  engine's raw marker count outside the strips is not known from this deck.
* The macros are empty cells in the GDS (the kit has no layout for its
  fakeram and fakeregfile macros), so the deck sees none of their shapes. They stand 2.16 um or more inside the
  die, so no macro shape is within the reach of any rule of another engine.
* Only R0 and MX in a column were stacked. Engines side by side, and a column
  in R0 only (north edge on south edge, 2.462 um between the nearest shapes),
  were not run.
* The parent's M8 straps and its routing over the engine were not part of the
  stack.
* The latch-up rule is covered by the reasoning above, not by a run over its
  30 um reach.
