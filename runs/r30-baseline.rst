r30-baseline: where the power and area of the signed-off engine go
==================================================================

The signed-off engine of release 1.0.1 (run r29-release, commit 201d734) draws
176.44 mW at TT on the workload and has 14,460.97 um2 of standard cells. The
goals in the limits are at most 170 mW and 14,000 um2, so 6.44 mW and 461 um2
must come out. This run splits both figures by class, so that the recovery
effort goes where the power and the area are.

``scripts/breakdown.py`` reads the signed-off netlist and DEF of the ECO stage,
the DEFs of the place, cts, route and final stages, and the sign-off's own
power results of the same build: the power per instance, the figures of
``report.json``, the macro views of the power check and the toggle rates of
the workload. The macros' fixed figures come from ``[power] macro_mw`` in the
limits. Nothing was timed or simulated again, and no flow stage ran. It ran on
the build folder of r29-release with the script of this record's commit, and
wrote into a scratch folder, not into that build::

    make breakdown BUILD=<build of r29-release> BREAKDOWN_DIR=<scratch>/breakdown
    make breakdown-self-test BUILD=<build of r29-release> BREAKDOWN_DIR=<scratch>/breakdown

The breakdown took 40 s and its self-test 1 min 48 s, on one thread each. The
classes must add up to the sign-off's ``power_mw`` and ``cell_area_um2``
within 0.01 mW and 0.01 um2, and they do::

    total                                      94807   14460.97                                176.442
    sign-off: power_mw 176.442, cell_area_um2 14460.97
    breakdown: classes add up to the sign-off's figures

Power and area by class
-----------------------

A cell's class comes from its name and master. Clock-tree cells are the tree
builder's buffers, the clock port buffers and every buffer or gate found by
following the clock pins back to the three root muxes. Synchronizers are the
flops of the sync cells and of the reset synchronizer.

===================================  =======  ==========  =========  =======
Class                                Cells    Area (um2)  Power mW   Share
===================================  =======  ==========  =========  =======
macros, clock pins                   19       --          67.932     38.5%
macros, fixed figures of the limits  --       --          35.500     20.1%
macros, leakage                      --       --          2.449      1.4%
macros, other internal and outputs   --       --          0.260      0.1%
scan flops                           17,273   6,318.51    32.945     18.7%
other flops                          153      58.00       0.187      0.1%
synchronizers                        68       25.78       0.078      0.0%
clock buffers and inverters          1,090    124.70      9.246      5.2%
clock gate, root muxes, lockups      6        1.25        0.014      0.0%
logic (all units)                    60,447   6,784.22    19.880     11.3%
hold buffers                         10,494   782.86      2.991      1.7%
other repair buffers                 5,257    365.65      4.961      2.8%
total                                94,807   14,460.97   176.442    100%
===================================  =======  ==========  =========  =======

The sign-off's own groups agree with these classes: clock 9.257 mW against
9.258 for the clock tree without the lockup latches, and sequential 33.212 mW
against the flops and latches. Leakage is small. The standard cells leak
0.113 mW (SLVT 0.084, LVT 0.022, RVT 0.007) and the macros 2.449 mW.

The logic by unit is an estimate at the edges between units, because the
gates of the flat netlist take the unit that most of their neighbours have.
The 228 gates that the timing repair made at CTS (``remap*``) are counted with
the logic.

=============================  =======  ==========  =========
Logic of the unit              Cells    Area (um2)  Power mW
=============================  =======  ==========  =========
IFFT                           13,753   1,512.50    4.876
forward FFT                    12,806   1,420.79    4.581
error FFT                      12,804   1,421.11    4.110
per-bin stage                  9,801    1,190.33    3.749
tap update                     6,228    764.84      2.034
six other units and the top    5,055    474.65      0.530
=============================  =======  ==========  =========

Of the 17,494 flops, 7,153 belong to the delay lines of the three transforms
(commutators, stage delays and flags). They take 2,607.60 um2 and 13.678 mW.

Macros
------

The instance power of a macro holds its clock-pin energy, the rest of its
internal power (data, address and enable pins), the switching of the nets it
drives and its leakage. The clock-pin part is the energy per edge of the
macro views (1.345 pJ, rise and fall alike) times the toggle rate of the
workload. The sign-off adds the fixed figure of the limits to each instance,
so the rows of the 19 macros (70.641 mW) and the fixed figures (35.500 mW) add
up to ``macro_power_mw``, 106.141 mW.

=================  =====  ==========================================  =========  ========
Macro              Count  Clock pins (tree of each pin)               Clock mW   Fixed mW
=================  =====  ==========================================  =========  ========
fakeram7_64x28     8      clk (core 8)                                21.330     12.00
fakeram7_128x64    4      clk (core 4)                                10.760     6.00
fakeregfile_32x46  5      rclk 12.546 (core 4, fec 1), wclk 13.450    25.997     12.50
                          (core 5)
fakeregfile_64x64  2      rclk 5.380 (core 2), wclk 4.465 (fe 2)      9.845      5.00
=================  =====  ==========================================  =========  ========

Every macro clock pin toggles on every edge of its clock, except the two error
buffer banks on the gated tree, which toggle at 1.93 per ns against 2.00.

Hold buffers
------------

Each hold buffer is followed through its chain of buffers and inverters to the
pins it feeds and back to the pin that drives the chain, and through logic on
to the registers, macros and ports. A scan hop runs from a flop's output to a
scan flop's SI (or a lockup latch's D), and its tree is the root mux that the
two CLK pins trace back to. The stage is that of the first layout that holds
the buffer.

==================================  =====  =====  =====  ======  ==========  ========  =====
Path                                cts    route  eco    Total   Area (um2)  Power mW  Loads
==================================  =====  =====  =====  ======  ==========  ========  =====
scan hop in shift, within one tree  5,897  1,804  1,379  9,080   670.97      2.472     8,819
scan hop in shift, across trees     0      0      0      0       0.00        0.000     0
transform delay line                21     103    3      127     9.37        0.036     135
tap read-modify-write               143    61     7      211     15.82       0.142     173
macro input                         626    79     3      708     56.92       0.296     712
crossing or synchronizer            103    17     3      123     10.54       0.002     125
other                               131    70     44     245     19.23       0.043     377
total                               6,921  2,134  1,439  10,494  782.86      2.991     10,333
==================================  =====  =====  =====  ======  ==========  ========  =====

No hold buffer was added at the place or final stage. The counts per stage
equal those of the hold report of r29-release. Of the 245 others, 207 sit on
port paths: 160 from ``in_data``, ``in_valid``, ``in_sob`` and ``in_pkt`` into
the input buffer, 3 from ``out_credit`` into the output buffer, 33 from the
output buffer to its output ports and 11 from ``scan_in`` to the first flop of
a chain. The other 38 are short paths between registers, most of them in the
input buffer, discard, slicer and error buffer. The report lists every reason
with its count.

The 9,080 buffers on scan hops feed 8,819 SI pins, so nearly every buffered
hop has one buffer. No hold buffer sits on a hop across trees. Followed in the
netlist, the chains change trees only at the two lockup latches.

Other repair buffers: 5,123 rebuffers (354.45 um2, 4.932 mW), 87 input and 37
output buffers, and 10 slew buffers. The rebuffers were placed at placement
(5,361), then 1,061 were removed and 825 added at CTS, and 99 removed and 97
added at routing.

Where the effort goes
---------------------

* Area. The hold buffers on scan hops within one tree take 670.97 um2, more
  than the 461 um2 that must come out. Shift-mode hold on direct Q to SI hops
  is therefore the first item to work on.
* Power. The macro clock pins draw 67.93 mW, more than ten times the 6.44 mW
  to recover, and every macro is clocked on every cycle. Gating the macro
  clocks while a macro is idle is the largest lever. How often each macro is
  used was not measured here, so the saving is not yet known.
* Power and area. The transform delay lines hold 7,153 flops (2,607.60 um2,
  13.678 mW). They are the next items after the hold buffers and the macro
  clocks.
* The fixed macro figures (35.5 mW) follow from the macro count alone. The
  clock tree (9.25 mW) and the rebuffers (4.93 mW) are smaller items.

Odd findings
------------

* The ECO stage inserted 1,439 hold buffers, 1,379 of them on scan hops, yet
  its log reports only 2 endpoints under the 8 ps hold margin before the repair
  (fast corner, shift, worst 3.01 ps).
* At CTS the flow removed 1,061 of the rebuffers of placement and added 825,
  and it removed 9 of the 17 slew buffers.

Self-test
---------

The self-test ran the breakdown on four damaged copies, and each failed for its
own reason::

    self-test instances table cut off: fails as it must (exit 1, breakdown: .../instances.tsv:127196: 2 fields, 6 expected)
    self-test netlist with an unknown line: fails as it must (exit 1, breakdown: .../unknown.v:47: netlist line not understood: ' assign scan_out[0] = scan_in[0];')
    self-test netlist without a cell: fails as it must (exit 1, breakdown: layout eco and netlist differ: 1 cells only in the layout (['_089169_']), 0 only in the netlist ([]))
    self-test power_mw raised by 1 mW: fails as it must (exit 1, FAIL power classes add up to 176.442 mW, sign-off power_mw 177.442)

Beyond the self-test, a table cut at a line boundary failed with 94,288 cells
that had no power row, and a missing activity file failed as unreadable.

Not checked
-----------

* The split of the logic by unit is an estimate, as above.
* The macro clock-pin energy comes from the views of the power check, which
  are themselves estimates (the sign-off's own notes). No access rate of the
  macros was measured, so no gating saving is given.
* The hold classes come from connectivity alone. No hold slack was read, so
  the report does not say which buffers are still needed.
