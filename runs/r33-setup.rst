r33-setup: why setup at SS fell from +33.5 ps to +21.7 ps in release 1.1
==========================================================================

Release 1.0.1 (run r29-release) signed off setup at SS in the functional mode
at +33.5 ps, release 1.1 (run r32-release) at +21.7 ps. We compared the
sign-off's endpoint slacks of both builds, timed the layouts of both again at
the clock-tree, routing and ECO stages, and built two variants of release 1.1
from synthesis to the ECO stage (``make eco NUM_CORES=4``, from commit d50cc87
with only ``FDE_DONT_USE`` changed in ``flow/config.mk``):

* r33a: the dont-use list of release 1.0.1, which bars every fractional size
  (``*xp*``, ``*x1p*``) and so the hold cells as well.
* r33b: every fractional size of a logic cell barred (``A*xp*``, ``I*xp*``,
  ``M*xp*``, ``N*xp*``, ``N*x1p*``, ``O*xp*``, ``X*xp*``), the hold cells
  ``HB*xp67`` still allowed.

The build of commit d50cc87 itself is byte for byte the layout of r32-release
up to the clock-tree stage (same sha256 of the place and CTS DEFs), so the
variants differ from release 1.1 by the dont-use list alone.

Sign-off figures
----------------

The counts are of data endpoints (D pins) at SS in func, from the sign-off's
timing facts of each build (``timing/func/SS/sta.tsv``), and were made by
``python3 scripts/setup_compare.py endpoints --before DIR --after DIR``. On
the variants only ``signoff run signoff/fde_engine.toml --only slack`` ran.

==============  =========  ========  ========  ========  ==========  ========
Layout          Setup ps   < +30 ps  < +40 ps  < +50 ps  Area um2    Hold ps
==============  =========  ========  ========  ========  ==========  ========
r29-release     +33.5      0         12        92        14,460.97   +12.6
r32-release     +21.7      14        135       341       13,533.14   +8.2
r33a            +29.5      1         152       393       13,929.45   +7.8
r33b            +27.9      5         73        294       13,866.16   +6.6
==============  =========  ========  ========  ========  ==========  ========

Area is the standard-cell area without fill, decap and tap cells, from the ECO
DEF. Hold is the worst at FF over the modes. Of the 17,474 data endpoints of
both releases, the median slack moved by -0.1 ps and the mean by +2.2 ps, so
the bulk stayed where it was and only the tail grew.

The worst endpoints of one release are not those of the other. Slack at
sign-off, and the clock latency at launch and capture (r29 / r32):

=========================================  ======  ======  ===========  ===========
Endpoint (D pin)                           r29     r32     Launch ps    Capture ps
=========================================  ======  ======  ===========  ===========
u_ifft.u_stage6.u_cmul.p_im[31]            +98.8   +21.7   291.7/283.2  288.2/286.7
u_ifft.u_stage6.u_cmul.p_im[30]            +105.7  +23.2   291.7/283.2  288.5/286.7
u_fft.u_stage3.u_cmul.p_re[31]             +84.6   +25.3   294.1/284.0  296.2/286.0
u_bin.g_half[1].u_phase_mul.ir_high_q[20]  +85.6   +25.7   304.1/287.8  302.8/286.4
u_bin.g_half[0].u_phase_mul.ii_low_q[24]   +33.5   +79.3   292.7/287.0  295.3/286.7
u_ifft.u_stage4.u_cmul.ir_high_q[22]       +35.9   +61.4   301.4/287.0  292.0/286.0
u_bin.g_half[1].u_tap_mul.ii_high_q[22]    +36.9   +33.0   306.8/289.1  303.7/289.9
=========================================  ======  ======  ===========  ===========

All are reg-to-reg paths of core_clk inside the multipliers (names below
``u_datapath``). The tree reaches these flops 1.5 to 18 ps earlier in r32, at
launch and capture alike. Over the 341 endpoints under +50 ps, capture minus
launch latency averages 0.0 ps, so the clock did not move them.

Stage by stage
--------------

The same layouts were timed at SS in func with our own session, on the 1,000
worst core_clk endpoints, with wires estimated from placement at CTS and
routing and the flow's extraction at ECO. The table gives the worst slack and
the count of endpoints below +30 and +50 ps, from::

   SETUP_DEF=DEF [SETUP_SPEF=SPEF] SETUP_SDC=constraints/fde_engine.func.sdc SETUP_PATHS=1000 \
     openroad -no_init -exit -threads 1 scripts/setup_paths.tcl > LOG
   python3 scripts/setup_compare.py paths --report LOG

=======  ====================  ====================  ====================  ====================
Stage    r29                   r32                   r33a                  r33b
=======  ====================  ====================  ====================  ====================
CTS      +21.1 / 153 / 433     +9.4 / 86 / 481       +21.6 / 254 / 695     +8.2 / 166 / 471
route    +20.2 / 25 / 288      +6.7 / 207 / 583      +21.4 / 249 / 692     +12.1 / 178 / 541
ECO      +26.9 / 2 / 178       +15.7 / 85 / 467      +23.1 / 67 / 533      +21.9 / 29 / 426
=======  ====================  ====================  ====================  ====================

The flow's own ECO report reads +26.86, +15.48, +21.10 and +21.31 ps for the
four. Our session reads the ECO layouts about 6 ps below the sign-off, which
extracts on its own.

Cause
-----

Most of the fall of the worst endpoints comes from the dont-use change of
release 1.1 (commit c3da2f4), which let the repairs use the fractional sizes and
the hold cells.

* Timing-driven placement and the repairs size for slack and area together,
  and with the fractional sizes allowed they pick them on paths that still
  meet. The routed layout of r32 holds 8,201 cells of fractional kinds that r29
  has none of (OAI21xp5, MAJIxp5, AOI21xp5, NAND2xp5, XNOR2xp5, XOR2xp5 are the
  commonest on the slow paths), 7,420 of them already after placement.
* At ECO, 76 of the 85 paths under +30 ps in r32 pass such cells, 3.45 of
  them and 86 ps a path on average; in r29 none do. Some rebuffers of setup
  paths are HB1xp67 hold cells at up to 68 ps a stage.
* The repair after global routing resized 17,294 cells in r32, 1,851 of them
  down, and kept its finishing step, which sized for area and took its own
  worst slack from +19.2 to +11.1 ps. In r29 it resized 5,441 cells, 130 down,
  and took that step back.
* r33a, the same flow with the dont-use list of 1.0.1, signs off at +29.5 ps,
  7.8 of the 11.8 ps lost.

The larger tail under +50 ps is not the dont-use's: at sign-off r33a has 393
such endpoints and r33b 294, against 341 in r32 and 92 in r29. Nor is it the
timing of the macro clock gates or the scan re-order:

* Macro clock gates: the worst path into a macro went from +162.6 to +217.1 ps
  and the worst out of one from +519.8 to +617.1 ps, and no macro pin is in the
  tail.
* Scan re-order: every endpoint of the tail is a D pin, none an SI pin. At
  the CTS stage, just after the re-order, r32 has fewer endpoints under +30 ps
  than r29 (86 against 153) and about as many under +50 ps (481 against 433).

What is left is the hold margin (18 to 8 ps) and the synthesis netlist, which
the RTL of the macro clock gates changed as a whole (78,111 to 78,507 cells,
and other gates on the multiplier paths). The reports do not separate them.
In run r31-levers the hold margin, the dont-use change and the macro clock
gates, each alone on the flow of r29, moved the flow's worst setup from
+26.85 ps to between +17.56 and +20.24 ps, and all three together to
+22.65 ps. Steps that do not add up like this point to the spread from one
layout to the next rather than to one cause.

Recovery
--------

We propose the dont-use list of r33b. It keeps the hold cells, which run
r31-levers counted on for the hold buffers' area, and bars the fractional
sizes of logic cells from the repairs:

.. code-block:: make

   FDE_DONT_USE = A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* N*x1p*_ASAP7* \
     O*xp*_ASAP7* X*xp*_ASAP7* DFFHQx4_* DFFLQx4_* ...

On release 1.1 it gives setup +27.9 ps at SS at sign-off in place of +21.7 ps,
and hold +6.6 ps at FF in place of +8.2 ps, with 2,209 hold buffers in place of
2,448. It costs 333 um2 of standard cells, which leaves 134 um2 to the area
goal of 14,000 um2 in place of 467 um2. The change is not committed, because
its power was not measured and its margin to the area goal is small. r33a gains
1.6 ps more at 63 um2 more area and gives up the hold cells.

Not checked
-----------

* Power of r33a and r33b. Only the sign-off's slack check ran on them, not the
  whole sign-off.
* The hold margin alone on the flow of release 1.1, and a second seed of the
  same flow, so the spread of one layout was not measured.
* The sign-off's own extraction of r29 and r32 was no longer in their builds,
  so the path breakdowns use the flow's extraction.
* The scan flops are 79% RVT (13,713 SDF*_R in r32, 13,950 in r29), although
  ``FDE_DONT_USE`` bars RVT and SLVT flops and synthesis writes LVT flops only.
  They are RVT already in the floorplan DEF, whose setup repair swaps
  threshold voltages (33,376 cells in r32). An RVT flop launches about 24 ps
  later than an LVT one (92.5 against 68.6 ps clock to QN on the paths to
  ``u_ifft.u_stage6.u_cmul.p_im[31]`` in r32 and r29), so this is a setup
  lever that was not tried.
