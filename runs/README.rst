Runs
====

Each row is one run of the flow or of the sign-off on the engine. WNS is the
worst setup slack at SS (core_clk unless noted), hold the worst hold slack over
SS, TT and FF, overflow the global-route overflow left, DRC the detailed
router's and the sign-off's violations, area the standard-cell area. Records of
the runs that decided something are in the ``.rst`` files beside this one. Run r19-route is recorded together with r18-route in ``r18-route.rst``.
``signoff.csv`` holds the figures that the sign-off's record check compares
against, written by ``signoff run --record``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 8 10 10 8 12

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01-synth
     - synthesis
     - -126 (estimate)
     - --
     - --
     - --
     - --
     - 11,965
   * - r02-synth
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 11,862
   * - r03-place
     - placement
     - +0.3; fe +228.7; fec +329.6
     - 0
     - +29.4 (SS, before repair)
     - 1 track
     - --
     - 13,640
   * - r04-route
     - GDS
     - +1.8 (flow's own extraction)
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 14,686
   * - r05-signoff
     - sign-off of r04
     - +5.8
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 14,686
   * - r06-route
     - GDS
     - +13.2 (sign-off r07)
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 14,343
   * - r07-signoff
     - sign-off of r06
     - +13.2
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 14,343
   * - r08-route
     - GDS
     - see r09
     - 0
     - see r09
     - 0
     - 0
     - --
   * - r09-signoff
     - sign-off of r08, stopped after slack
     - >= 0
     - 0
     - -1.25 (FF, one macro input)
     - 0
     - 0
     - --
   * - r10-route
     - GDS
     - +8.4 (sign-off r11)
     - 0
     - +1.2 (FF)
     - 0
     - 0
     - 14,774
   * - r11-signoff
     - sign-off of r10: SIGNOFF PASS
     - +8.4
     - 0
     - +1.2 (FF)
     - 0
     - 0
     - 14,774
   * - r12-correlation
     - flow's timing of r10 against r11
     - --
     - --
     - --
     - --
     - --
     - --
   * - r13-eco
     - ECO of r10, hold to 15 ps, slack and electrical
     - +8.7
     - 0
     - +13.4 (FF)
     - --
     - 0 (router's check)
     - 15,003
   * - r14-ci
     - CI on a clean clone, suites side by side: 8 passed in 13 min 56 s
     - --
     - --
     - --
     - --
     - --
     - --
   * - r15-views
     - view checks on r10's views: LEF, Liberty and names fail, self-test passes
     - --
     - --
     - --
     - --
     - --
     - --
   * - r16-route
     - GDS, macro pins as tree sinks (slack, electrical)
     - +8.1
     - 0
     - +7.3 (FF)
     - 10 tracks (global)
     - 0 (router)
     - 14,588
   * - r17-route
     - GDS, pins by order, wide trunks (slack, electrical)
     - +10.0
     - 0
     - +3.6 (FF)
     - 31 tracks (global)
     - 0 (router)
     - 14,605
   * - r18-route
     - GDS, reset change, shift scenes, margins (slack, electrical, crossings)
     - +26.6
     - 0
     - +8.1 (FF)
     - 22 tracks (global)
     - 0 (router)
     - 14,529
   * - r19-route
     - GDS, synthesis at high effort (slack, electrical)
     - +33.5
     - 0
     - +6.7 (FF)
     - 4 tracks (global)
     - 0 (router)
     - 14,355
   * - r20-signoff
     - make signoff on a clean clone of 9950b14: SIGNOFF PASS; formal and view checks fail
     - +33.5
     - 0
     - +12.6 (FF)
     - 4 tracks (global)
     - 0
     - 14,461
   * - r21-signoff
     - make signoff on a clean clone of c790334 (earlier release run): SIGNOFF PASS; 2 own scripts fail
     - +33.5
     - 0
     - +12.6 (FF)
     - 4 tracks (global)
     - 0
     - 14,461
   * - r22-release
     - make signoff on a clean clone of db0df24 (release 1.0): SIGNOFF PASS; FIFO proofs fail, every other own script passes
     - +33.5
     - 0
     - +12.6 (FF)
     - 4 tracks (global)
     - 0
     - 14,461
   * - r23-bench
     - two new bench runs against the sign-off's limit of 12 runs; CI at f37cfa2 and 125c955: 9 of 9 suites
     - --
     - --
     - --
     - --
     - --
     - --
   * - r24-formal
     - FIFO proofs with the rate group: 56 of 56 checks, outbuf_flow proved, bad_ratio fails in 34 s
     - --
     - --
     - --
     - --
     - --
     - --
   * - r25-bench
     - bench folded into 12 runs, model's bad-packet event at S + 8: sign-off bench, coverage and mutants pass, 30 of 30 caught
     - --
     - --
     - --
     - --
     - --
     - --
   * - r26-abutment
     - kit DRC deck on three stacked engines (R0, MX, R0), 5 um strips at the seams: no new marker; self-test fails as it must
     - --
     - --
     - --
     - --
     - --
     - --
   * - r27-feeds
     - sign-off IR check at 14 M8 feed offsets: VDD fails at 2 to 5 um, worst 2.67% at 3.4 um; per-engine feed rule
     - --
     - --
     - --
     - --
     - --
     - --
   * - r28-views
     - shift-mode Liberty views with the scan_clk insertion tables; view checks and self-test pass
     - --
     - --
     - --
     - --
     - --
     - --
   * - r29-release
     - make signoff on a clean clone of 201d734 (release 1.0.1): SIGNOFF PASS, 28 checks; every own script passes, exit 0
     - +33.5
     - 0
     - +12.6 (FF)
     - 4 tracks (global)
     - 0
     - 14,461
   * - r30-baseline
     - power and area of r29-release by class: macro clock pins 67.9 of 176.4 mW, hold buffers on scan hops 671 um2
     - --
     - --
     - --
     - --
     - --
     - 14,461
   * - r31-levers
     - nine variants to the ECO stage, one change each; sign-off of v6: SIGNOFF PASS, 153.85 mW
     - +30.9 (v6, sign-off)
     - 0
     - +6.9 (FF, v6)
     - --
     - 0
     - 13,533 (scan)
   * - r32-release
     - make signoff on a clean clone of a064335 (release 1.1): SIGNOFF PASS, 28 checks; every own script passes, exit 0
     - +21.7
     - 0
     - +8.2 (FF)
     - 5 tracks (global)
     - 0
     - 13,533
   * - r33-setup
     - setup tails of r29 and r32 compared; two dont-use variants of release 1.1 to the ECO stage, sign-off slack check only
     - +29.5 (r33a), +27.9 (r33b)
     - 0
     - +7.8, +6.6 (FF)
     - --
     - 0 (router)
     - 13,929, 13,866
   * - r34-capture
     - capture mode on the r32-release layout before any repair: 262 new endpoints in 7 classes, none under 0
     - +194.5 (capture)
     - 0
     - +8.2 (FF, capture)
     - --
     - --
     - 13,533
   * - r35-views
     - capture Liberty views and SDC; Liberty check adds the reset ports, the test modes' port arcs and capture; view checks and self-test pass
     - --
     - --
     - --
     - --
     - --
     - --
   * - r36-release
     - make signoff on a clean clone of 4293e4c (release 1.2): SIGNOFF PASS, 28 checks, capture timed at SS, TT and FF; every own script passes, exit 0
     - +25.5
     - 0
     - +6.3 (FF)
     - --
     - 0
     - 13,502
   * - r37-trees
     - clock trees of r32-release and r36-release timed again at every stage; eleven variants of the tree stage (two routed): the RTL change that closes the macro gates in shift moved both trees through placement, and a skew bound of 20 ps gives core_clk 329.4 ps and fec_clk 265.8 ps at route
     - --
     - --
     - --
     - --
     - --
     - --
   * - r38-spares
     - spare cells from the first plan (116 groups, 14 cells up to 20.49 um from a group) to 144 groups with domains settled; the skew bound of 20 ps made the trees later and was dropped; the trial sign-off failed electrical on the scan enable tree
     - +28.9
     - 0
     - +8.6 (FF)
     - --
     - 0
     - 13,813
   * - r39-release
     - make signoff on a clean clone of 4355d64 (release 1.3): SIGNOFF PASS, 28 checks; every own script passes, the spare-cell check among them, exit 0
     - +28.9
     - 0
     - +8.6 (FF)
     - --
     - 0
     - 13,813
   * - r40-patch
     - the keep bit of status packets in metal on the layout of release 1.3: the base rebuilt equal by digest, 10 spares and 35 pins, 19 nets routed with every other wire held, frozen passes; trial sign-off SIGNOFF PASS, 30 checks
     - +28.9
     - 0
     - +8.6 (FF)
     - --
     - 0
     - 13,813
   * - r41-release
     - make signoff on a clean clone of 9b0f7b4 (release 1.3.1): base of 1.3 equal by digest, metal-only patch, SIGNOFF PASS, 29 checks with lock and frozen; every own script passes, the mask report among them, exit 0
     - +28.9
     - 0
     - +8.6 (FF)
     - --
     - 0
     - 13,813
   * - r42-release13
     - make signoff on a clean clone of 4355d64 (release 1.3) after r41-release: SIGNOFF PASS, 28 checks, every figure of r39-release, exit 0
     - +28.9
     - 0
     - +8.6 (FF)
     - --
     - 0
     - 13,813
   * - r43-trial
     - the RTL of release 1.3.1 at a core period of 0.909 ns through the release flow and a whole sign-off against the 1.1 GHz limits: 27 checks pass (record and lock not compared), no endpoint below 0 ps
     - +28.3
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 13,921
   * - r44-release
     - make signoff on a clean clone of c906693 (release 1.4), both grades: fde_engine_1100 SIGNOFF PASS, 29 checks; fde_engine (release 1.3.1 from 9b0f7b4, digests equal) SIGNOFF PASS, 29 checks, figures of r41-release; every own script of both passes, exit 0 in 64 min 4 s
     - +24.8 (1.1 GHz)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 13,885
   * - r45-trial
     - the derivative at 65% (418 rows, placement density from the row density) without spares, through placement, trees and global route: no overflow left, forward FFT +20.4 and per-bin stage +19.4 ps in their stages, core_clk insertion 362.8 ps estimated
     - +17.6 (global route)
     - 0
     - +9.9 (tree stage)
     - 0
     - --
     - 13,593 (global route)
   * - r46-layout
     - the derivative's first three layouts: spares planned from r45-trial (sign-off 28 checks pass, 16 cells beyond the spare rule), 8 groups added (every own check passes), the grid for every offset of the parent's M8 grid (DEF and netlist equal r47-release's)
     - +28.4 (first)
     - 0
     - +8.4 (FF, first)
     - 0
     - 0
     - 13,801 (first)
   * - r47-release
     - make signoff on a clean clone of 01dcf12 (release 1.5), three configurations: fde_engine_1100_c65 SIGNOFF PASS, 29 checks, feed sweep 40 of 40 within 1.3%; fde_engine_1100 (release 1.4 from c906693) and fde_engine (release 1.3.1 from 9b0f7b4), digests equal, SIGNOFF PASS, 29 checks each; every own script, capture paths and abutment of each passes, exit 0 in 9,251 s
     - +19.2 (derivative)
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 13,839
   * - r48-trial
     - release 1.6 (1.0 ns on release 1.3.1's outline) with 0.724 um M7 straps, no spares, to global route: final overflow one edge by one track, M7 tracks taken 30.3% (23.8% in release 1.3.1), drop estimate at most 1.13% per rail
     - +19.7 (global route)
     - 0
     - --
     - 1 track
     - --
     - --
   * - r49-layout
     - release 1.6's first layouts: 0.724 um straps failed the sign-off's DRC on M7.W.2 (81), the companion grid passed it but for the port check on core_rst_n; 36 spare groups added over two layouts; the third layout is the release's by digest
     - +22.4 / +26.65
     - 0
     - +9.2 / +6.7 (FF)
     - 0
     - 81 / 0
     - 13,733 / 13,825
   * - r50-release
     - make signoff on a clean clone of 6dd5359 (release 1.6): fde_engine SIGNOFF PASS, 29 checks, every own script, capture paths, abutment, feed sweep and its self-test; releases 1.3.1, 1.4 and 1.5 rebuilt from their commits, digests equal
     - +30.4
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 13,838
   * - r51-layout
     - development layouts of release 1.7 on the mended RTL: fde_engine sign-off 29 passed, record unwritten; the derivative's sign-off stopped after its corners check; spare groups planned again over three layouts (169)
     - +27.9
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 13,812
   * - r52-release
     - make signoff on a clean clone of e61e197 (release 1.7): fde_engine and fde_engine_1100_c65 SIGNOFF PASS, 29 checks each, with their own scripts, capture paths, abutment, feed sweeps and self-tests; releases 1.3.1 and 1.4 rebuilt, digests equal; a first try on 562ee26 failed two own steps
     - +30.7; derivative +23.2
     - 0
     - +8.3 (FF); derivative +9.4
     - 0
     - 0
     - 13,866; derivative 13,807

Pictures
--------

``r52-release-units.png``, ``r52-release-clock.png`` and ``r52-release-spares.png`` are the
pictures of ``fde_engine`` in release 1.7, drawn by ``make pictures RUN=r52-release`` on the
release run's build and copied here, and ``r52-release-c65-units.png`` that of the derivative
of release 1.7 (``make derivative-pictures RUN=r52-release``). ``r50-release-units.png``,
``r50-release-clock.png`` and ``r50-release-spares.png`` are those of release 1.6. ``units.png``, ``clock_tree.png`` and ``spares.png`` are generated files. ``make pictures
RUN=r47-release`` draws them (``scripts/pictures.py``) from the signed-off DEF of the compact
derivative in the release run r47-release, and they are copied here from
``build/fde_engine_1100_c65/pictures``. The pictures of the 1.1 GHz grade are those of
r44-release, and those of the 1.0 GHz grade those of r41-release, in the history of this
folder. ``r45-trial-units.png`` and ``r45-trial-congestion.png`` belong to run r45-trial. ``spares.png``
shows the spare-cell groups over the standard cells, coloured by the clock domain of their
flops and drawn 1 um larger on every side so that they show at the picture's scale.

``units.png`` shows the standard cells coloured by unit, with the routing hidden and the
macros outlined and named by role (taps A are read by the per-bin stage, taps B by the update).
Registers and macros keep their hierarchical names, so their unit is exact. The gates of the
flat netlist have no such names, and each takes the unit that most of its neighbours have, a
neighbour being a cell on a shared net of at most 64 pins, spreading outward from the
registers and macros. Clock and scan pins cast no vote. The unit colours are therefore an
estimate at the edges between units. Clock tree cells and the repair buffers of the layout
(hold, rebuffer, port and slew buffers) have colours of their own. The counts in the legend
are cells of the routed layout, without fill, tap and decap cells.

``clock_tree.png`` shows the routed wires of every core_clk net from the port through the
port buffer, the clock mux and the tree buffers to the register pins, coloured by level. The
buffers are squares coloured as the nets they drive, the 23 macro clock pins on core_clk are
red diamonds, and the clock gates (the error path's and those of the macro pins) are white
squares.
