Colymbus-FDE engine plan
========================

The engine equalizes one stream of overlap-save blocks for a direct-detection
single-sideband receiver. A block holds 64 complex samples at two samples per
symbol, and its first 16 samples repeat the end of the previous block of the
lane. The engine transforms the block, removes chromatic dispersion with a
programmed quadratic-phase all-pass, applies one adaptive complex tap per bin,
transforms back, discards the 16 wrapped samples and slices the remaining 48
into 24 PAM4 symbols with soft values. The slicer error is zero-padded to a
full block, transformed, and updates the taps by block LMS.

This document is the specification of the engine's datapath, timing, memories,
clocks, floorplan and power grid. The ports, packets and resets are specified
in the Colymbus-FDE engine interface. The executable reference is
``model/fde_model.py``.

Rates and size
--------------

=====================================  ==========================================
Quantity                               Value
=====================================  ==========================================
lane sample rate                       53.125 GS/s (26.5625 GBd, 2 samples/symbol)
engines per lane                       36
new samples per engine                 1.4757 GS/s
engine capacity, N = 64                2(N-16)/N = 1.5 samples/cycle, 1.5 GS/s
load                                   98.4%, one empty slot in about 61
slot                                   N/2 = 32 core cycles, 2 samples per cycle
input unit                             16 beats of 4 samples on fe_clk
output per block                       24 symbols, 6 beats of 4 symbols on fec_clk
=====================================  ==========================================

The FFT size N is the sizing parameter, 32 to 128. We build N = 64, the planned
size. The first synthesis count and the choice made from it are recorded under
Size below.

Size
~~~~

The first synthesis of the whole engine at N = 64 (run ``r01-synth``, RTL of
commit 4ce34b6) gave 81,726 cells, 17,350 of them registers, and 15,091 um2 of
cells besides the 3,126 um2 of the 19 macros. That is above the 50,000 cells
of the requirements. We keep N = 64 all the same, because it is the smallest
size that meets the throughput: N = 32 gives 2(N-16)/N = 1.0 sample a cycle,
32 new samples per 32 cycles against the required 48, and N = 128 is larger in
every unit. Nothing was padded or cut to move the count. Most of the registers
are the commutator delay lines (about 2,000 per transform) and the pipeline
registers of the complex multipliers at 1 GHz.

The netlist of synthesis of run r10 (commit 137c403) has 80,155 cells, 17,500
of them registers, and the table below splits it by unit. Cells include the
macros. ``make unit-cells`` gives every figure of the table.

Registers and macros keep their hierarchical names, so they are counted exactly.
The gates of the flat netlist have no such names, so each gate is counted in the
unit that most of its neighbours belong to, a neighbour being a cell on a shared
net of at most 64 pins. The assignment spreads outward from the registers and
macros, and clock and scan pins take no part in it. The gate counts are
therefore an estimate. Of the 62,631 gates it places, 56,237 are within two nets
of a register or macro. The clock muxes and an inverter of ``test_mode`` are
reached by none and count as top level. With a limit of 8 or 256 pins instead
of 64, the transforms and the per-bin stage move by 0.1% or less, the other
units by up to 4% and the top level by two cells.

As a check, each unit was also synthesized alone from the RTL of the same
commit, with the same settings and a clock on each of its clock ports (column
Alone, cells and registers). Nothing is then optimized across the unit's ports.
The engine row of that column is the sum of the units.

===========================  ======  =========  =====  ===============
Unit                         Cells   Registers  Share  Alone
===========================  ======  =========  =====  ===============
input buffer (fde_inbuf)      1,763        499   2.2%   1,686 / 506
configuration (fde_cfg)       3,447      1,279   4.3%   4,344 / 1,334
forward FFT (fde_fft)        17,358      3,948  21.7%  17,606 / 4,046
per-bin stage (fde_bin)      11,562      1,565  14.4%  11,573 / 1,565
IFFT (fde_ifft)              18,342      4,012  22.9%  18,112 / 4,061
discard (fde_discard)           296         69   0.4%     231 / 69
slicer (fde_slicer)             700        295   0.9%     889 / 296
error buffer (fde_errbuf)       844        383   1.1%     822 / 384
error FFT (fde_fft)          17,441      3,948  21.8%  17,606 / 4,046
tap update (fde_lms)          7,876      1,332   9.8%   7,597 / 1,330
output buffer (fde_outbuf)      493        156   0.6%     494 / 156
top level                        33         14   0.0%  not run
engine                       80,155     17,500   100%  80,960 / 17,793
===========================  ======  =========  =====  ===============

The three transforms hold two thirds of the cells, and the five units with
complex multipliers nine tenths. After the reset change, synthesis runs at high
effort, which keeps the better of two builds; the netlist of the release run
r21-signoff has 78,111 cells by the sign-off's count, about 2.5% fewer than the
table's.

* Each transform has 1,984 registers in its commutator delay lines (two lines
  of 32 bits for each of the delays 16, 8, 4, 2 and 1) and four butterfly stages with
  a complex multiplier (stages 1 to 4 of F, 3 to 6 of G). A multiplier forms
  eight partial products and adds them in two register stages, and the stage
  around it adds the rounding, saturation and twiddle table. Most of the gates
  of a transform are in these four stages.
* The per-bin stage has four complex multipliers, the phase and the tap product
  for each half (932 registers), and the 192-register tap alignment.
* The tap update has two conjugate multipliers, the shift by ``20 - c`` and the
  23-bit saturating subtraction for each half.
* The configuration unit holds the 736-register buffer of 16 taps from a tap
  packet, the slot
  tokens (125) and the mask with its shadow (128). Synthesized alone it keeps
  55 more token registers, which the engine drops because no unit reads them,
  and has 900 more cells.
* The error buffer is mostly the 18-cycle delay of ``q[32..63]`` (360
  registers). The input and output buffers and the discard unit are pointers,
  synchronizers and short pipelines beside their macros, and the slicer is a
  short pipeline of decisions and errors.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit cbb462c; later changes need a reason from a report,
a review or a failing test. The outline was derived once, from the scan-swapped
synthesized area of that RTL at 56%: the cells, their scan twins and the macros
take 16,483 um2, and 449 rows of 0.27 um give the 2:1 core of 242.46 x 121.23 um
that this area fills to 56.1% (run r10-route). The die adds 4.32 um at the west and east edges
and 2.16 um at the north and south edges, 251.10 x 125.55 um or 31,526 um2.
These figures are fixed. The floorplan script takes them as given and reports
the starting utilization of each netlist against them, which the floorplan
check holds within 2 points of 56%.

Arithmetic
----------

All values are two's complement integers. Two helpers are used throughout:

* ``rnd(v, s)`` is ``floor((v + 2^(s-1)) / 2^s)`` for ``s >= 1``, that is,
  round half up.
* ``satW(v)`` clamps ``v`` to ``[-2^(W-1), 2^(W-1)-1]``.

Complex values are pairs (re, im), and ``cm(a, b)`` is the exact product
``(a.re b.re - a.im b.im, a.re b.im + a.im b.re)``. ``rnd`` and ``sat`` act on
each part. ``r5(m)`` is the 5-bit bit reversal of ``m`` and ``r6(i)`` the 6-bit
bit reversal of ``i``.

Twiddles
~~~~~~~~

``tw(e)`` for ``e = 0..31`` is ``(floor(cos(2 pi e/64) 16384 + 0.5),
floor(-sin(2 pi e/64) 16384 + 0.5))``, 16-bit signed with 14 fractional bits.
``twc(e)`` is its conjugate, used by the IFFT.

Forward transform F
~~~~~~~~~~~~~~~~~~~

F serves the input (forward FFT) and the error path (error FFT). Its input is
``x[n]``, ``n = 0..63``, with 10-bit parts. It is a radix-2
decimation-in-frequency transform in six stages on an array ``v`` that starts
as ``x``. In stage ``s`` (1 to 6) the span is ``L = 64 / 2^s``; for every group
base ``g`` (a multiple of ``2L``) and ``j = 0..L-1``, with ``a = v[g+j]``,
``b = v[g+j+L]`` and ``e = j 2^(s-1)``:

* stages 1 to 5: ``v[g+j] = sat16(a + b)`` and
  ``v[g+j+L] = sat16(rnd(cm(a - b, tw(e)), 14))``, where ``a - b`` is exact;
* stage 6: ``v[g+j] = sat16(rnd(a + b, 1))`` and
  ``v[g+j+1] = sat16(rnd(a - b, 1))``.

The result is ``X[k] = v[r6(k)]``, 16-bit parts, equal to half the DFT of
``x`` within rounding.

Per-bin stage
~~~~~~~~~~~~~

For each bin ``k``, with the active phase entry ``P[k]`` (14-bit parts, 12
fractional bits), the mask bit ``M[k]`` and the tap ``W[k]`` (23-bit parts, 20
fractional bits):

* ``U[k] = sat16(rnd(cm(X[k], P[k]), 12))`` if ``M[k]`` is 1, else 0;
* ``Z[k] = sat16(rnd(cm(U[k], floor(W[k] / 2^7)), 13))``.

``U[k]`` is kept in the spectra memory for the tap update.

Inverse transform G
~~~~~~~~~~~~~~~~~~~

G is a radix-2 decimation-in-time transform on an array ``v`` that starts as
``v[i] = Z[r6(i)]``. In stage ``s`` (1 to 6) the span is ``L = 2^(s-1)``; for
every group base ``g`` (a multiple of ``2L``) and ``j = 0..L-1``, with
``a = v[g+j]``, ``b = v[g+j+L]``, ``e = j 32 / L`` and
``p = rnd(cm(b, twc(e)), 14)`` (exact):

* stages 1 to 4: ``v[g+j] = sat16(rnd(a + p, 1))`` and
  ``v[g+j+L] = sat16(rnd(a - p, 1))``;
* stages 5 and 6: ``v[g+j] = sat16(a + p)`` and ``v[g+j+L] = sat16(a - p)``.

The time samples are ``y[n] = sat14(v[n])``, 14-bit parts. A clip in this last
step sets the saturation flag. With unit phase and taps, ``y`` is twice the
input within rounding.

Decision and error
~~~~~~~~~~~~~~~~~~

Samples ``y[16..63]`` are kept. Symbol ``i`` (0 to 23) is taken at
``n = 16 + 2i`` from the real part ``r = y[n].re``:

* decision ``d`` is 0 for ``r < -512``, 1 for ``-512 <= r < 0``, 2 for
  ``0 <= r < 512`` and 3 for ``r >= 512``;
* level ``l = 512 d - 768``, one of -768, -256, 256 and 768;
* error ``err = (r - l, y[n].im)``;
* soft value ``sat6(rnd(r - l, 3))``;
* symbol byte ``{d[1:0], soft[5:0]}``.

The error block ``q[n]`` for the error FFT is ``(sat10(err.re), sat10(err.im))``
at ``n = 16 + 2i`` and 0 at every other ``n`` (the 16 discarded samples and the
samples between symbols). The error spectrum is ``E = F(q)``.

Tap update
~~~~~~~~~~

For a block admitted with step code ``c`` from 1 to 15, for each bin ``k``:

* ``Q = cm(conj(U[k]), E[k])``, exact;
* ``W[k] = sat23(W[k] - rnd(Q, 20 - c))``, where ``W[k]`` on the right is the
  tap as it stands when the update reads it. A clip sets the saturation flag.

The shift of ``20 - c`` (19 down to 5) sets the loop gain per block. For a
bin of a PAM4 block near full scale (``|U|`` about 2^10) the gain is about
``0.75 2^-(20-c)``, so code 15 converges in about 40 blocks and code 1 is
10^4 times slower. A block with step code 0 leaves the taps unchanged. The update of the block in
slot ``s`` is used by the per-bin stage of every block in slot ``s + 6`` and
later (D = 6).

Pipeline
--------

The core runs in slots of 32 cycles. A free-running slot counter starts after
the core reset, and each slot holds one admitted unit or a bubble. Times below
are core cycles from the start ``S`` of the block's slot, which is the cycle of
its first read from the input buffer. Every transform is a radix-2 multi-path
delay commutator with two paths at one pair per cycle: the forward transforms
take pairs ``(x[n], x[n+32])`` in natural ``n`` and give ``(X[r5(m)],
X[r5(m)+32])`` in cycle ``m``; the inverse takes that order and gives
``(y[n], y[n+32])`` in natural ``n``.

===============================================  ======  =====================
Step                                             Cycles  First data at S +
===============================================  ======  =====================
input buffer read, pair ordering                 4       4 (forward FFT in)
forward FFT: 31 of commutator delay, 18 stages   49      53 (R, tap read)
per-bin: tap and phase read, phase, mask, tap    8       61 (IFFT in)
IFFT, same structure                             49      110
discard memories, both paths lined up            32      142 (slicer in)
decision and error                               4       146
alignment of the error block                     18      164 (error FFT in)
error FFT                                        49      213 (update reads)
read U and W, multiply, subtract, first write    8       221 (R + 168)
last bin written                                 +31     252
===============================================  ======  =====================

The per-bin stage reads the tap of the bin in cycle ``m`` at ``R + m`` with
R = 53, and the update writes it at ``R + 168 + m``. The read by the block in
slot ``s + 5`` falls at ``R + 160 + m``, 8 cycles before the write, and the
read by slot ``s + 6`` at ``R + 192 + m``, 24 cycles after it, so D is exactly
6 and a read and a write never meet on one address. The update's read of a tap
(``R + 160 + m``) falls 24 cycles after the write by the block one slot
earlier, so consecutive updates chain. The loop from the first read to the
last tap written is 252 cycles, against the bound of 257.

The U writes (``S + 58 + m``) and the update's U reads (``S + 213 + m``) are
155 cycles apart, an odd number, so banking the spectra by the parity of ``m``
keeps a write and a read out of one macro in every cycle; banking by slot
parity does not, since block ``s + 4`` writes its last bins while block ``s``
reads its first. The update reads tap copy B at ``S + 217 + m``, 28 cycles after
the previous block's write of that bin.

The alignment step places ``q[32..63]`` in an 18-cycle register delay and reads
``q[16..31]`` from the error memory 18 cycles later than in the plan's first
outline, so that the update lands at exactly R + 168 without a delay line on
the 64-bit error spectrum.

The transform budget is 49 cycles: 31 cycles of commutator delay and 18
register stages. Stages 5 and 6 of the forward transform and stages 1 and 2 of
the inverse have only trivial twiddles; their spare registers go to the
multiplier stages, which need three each at 1 GHz.

Unit boundaries
~~~~~~~~~~~~~~~

========================  ===================================================
Unit                      Function
========================  ===================================================
fde_inbuf                 fe-side capture and framing, input FIFO over the two
                          input regfiles, core-side admission and read sequence,
                          pair ordering into the forward FFT
fde_cfg                   slot counter and slot tokens, packet decode,
                          configuration registers (mask, step code, phase page),
                          default writes after the core reset, status flags
                          (cleared by a status packet with keep low) and
                          counts, loop latency measurement, error-path clock
                          enable
fde_fft                   forward transform F (input and error paths)
fde_bin                   per-bin stage, phase table and tap copy A reads,
                          spectra writes
fde_ifft                  inverse transform G, 14-bit output saturation
fde_discard               discard memories: drop ``y[0..15]`` and line up
                          ``y[16+i]`` beside ``y[32+i]``
fde_slicer                decisions, soft values, errors, output beat order
fde_errbuf                error block alignment and error memories
fde_lms                   tap update, tap copy B read, writes to both copies
fde_outbuf                output FIFO over the output regfile, room and credit
                          accounting, link state, fec-side output
fde_datapath              the core datapath from the forward FFT to the update
fde_engine                the top: clocks, resets, units
========================  ===================================================

Slot tokens
~~~~~~~~~~~

``fde_cfg`` keeps a token for each of the last 9 slots, indexed by age (0 for
the current slot). A unit at offset ``T`` from its slot start reads the token of
age ``T / 32`` (integer division) in the cycle where the slot counter equals
``T mod 32``. The token holds: valid block, valid packet, packet type, header
bits [75:74] (phase half and commit, taps quarter, and in bit [75] the keep bit
of a status packet), step code, slot number modulo 16, cancelled, and output
enabled. ``cancelled`` and ``output enabled`` can change after admission (a
flush of either FIFO), so units that act late read them at their own time. A
status packet reads its keep bit and ``output enabled`` in cycle S + 164, where
its message decides whether the flags are cleared.

Memories
--------

=================  ===================  =====  ============================================
Memory             Macro                Count  Organization
=================  ===================  =====  ============================================
input buffer       fakeregfile_64x64    2      address = 16 x unit + beat; macro 0 holds
                                               samples 0 and 1 and the unit kind, macro 1
                                               samples 2 and 3; write fe_clk, read core_clk
phase table        fakeram7_64x28       2      one per half (bins 0..31, 32..63); address
                                               = 32 x page + (k mod 32)
taps               fakeregfile_32x46    4      one per half and copy; address k mod 32;
                                               copy A read by the per-bin stage, copy B by
                                               the update, both written together
spectra            fakeram7_128x64      4      one bin a word, ``U`` in bits [31:0];
                                               two per half, banked by the parity of the
                                               pair index ``m``; address = 16 x (slot mod
                                               8) + m / 2, 8 blocks of 32 bins
discard            fakeram7_64x28       4      two per path, alternate slots, one write
                                               slot and one read slot each; only kept
                                               samples are written
error blocks       fakeram7_64x28       2      ``q[16..31]`` of a block, alternate slots
output buffer      fakeregfile_32x46    1      one beat a word: data, sob and status flags;
                                               write core_clk, read fec_clk
=================  ===================  =====  ============================================

Each macro clock pin has its own clock gate in the macro's wrapper, enabled by
that port's request (a read or a write for the single-port macros, the port's
enable for the regfiles). The macro views charge their clock-pin energy on
every edge, whatever the chip or port enable, and that energy was 70.6 mW of
the 176.44 mW of run r29-release. With the gates the macros take the edges of
their accesses only. The macros hold no scan state, so the gates' scan enable
is tied low, and ``scan_en`` closes each gate through its enable instead. In
shift the macros therefore take no clock edge, whatever requests the shifted
bits give, and keep their contents for the capture that follows. This also
saves the macros' clock power in shift.

Write masks of the regfiles are tied to all ones. Each macro has a behavioural
model written from its LEF pins (``rtl/mem/``), in which a read in the cycle of
a write to the same address returns the old word. The single-port wrappers
assert one access per cycle, and the tap wrappers assert that a read and a
write never address one word in the same cycle. The Liberty views are typical
only, so they take the 10% derate, and their inputs need 50 ps of hold.

Clocks, resets and crossings
----------------------------

``core_clk`` clocks the datapath and the core side of both FIFOs, ``fe_clk``
the input capture and the write port of the input regfiles, and ``fec_clk`` the
output side and the read port of the output regfile. The three are asynchronous
to each other. A clock mux at the root of each tree selects ``scan_clk`` when
``test_mode`` is 1, so in shift one clock drives all three trees.

Crossings are Gray pointers (input write and read pointers in units, output
write and read pointers in beats, and the credit total) and single-bit events
(framing errors), each through a two-flop synchronizer. The FIFO words cross
inside the regfiles. Every crossing is bounded by ``set_max_delay
-ignore_clock_latency`` of 0.3 ns with ``set_false_path -hold``. The limit is
0.5 ns, but two trees' spread added to 0.5 ns would exceed the 500 ps
bit-to-bit skew, so the launch flops and synchronizers of each bus are placed
together and bounded at 0.3 ns.

Each FIFO half has its own reset synchronizer, two flops on the half's clock
that the raw reset of its domain clears at once. The core half's synchronizer
samples the port reset (``fe_rst_n`` or ``fec_rst_n``) and the port half's
samples the core half's synchronized reset. A half therefore clears at once on
its own domain's reset, flushes on one of its own clock edges when the other
domain resets, and the port half starts only after the core half. The FIFO
pointers, their synchronizers, the admission and read sequence of the input
FIFO, the room and credit counts, ``in_ready``, ``out_valid`` and
``out_link_up`` are cleared asynchronously by their half's synchronized reset,
whose recovery and removal are timed on that clock. When one half clears, its
Gray pointer jumps to zero. The other half sees the jump through a synchronizer
as deep as the one that brings it the flush, so at most one cycle ahead of the
flush, and the flush clears whatever that cycle started: admission needs a
peek of two cycles first, a presented beat a read cycle, and room a register. The configuration unit sees each core half's reset
in the cycle it clears the read sequence. These flops use DFFASRHQNx1, which
has no scan twin, and stay out of the scan chains with the reset
synchronizers. All other logic resets synchronously from its domain's
synchronized reset.

Clock tree budget
~~~~~~~~~~~~~~~~~

Each functional tree is held to 80 ps of skew and 350 ps of insertion at SS,
counted over every register, latch and macro clock pin, write clocks included.
Each clock enters through a port buffer and its root mux beside the port, and
the tree builder drives one trunk from a buffer beside the mux to the centre of
the clock's sinks, where the branches start. The trunk nets have double width
and spacing. The macro clock gates are sinks of the builder like the registers.
The builder gives each gate's output net a buffer of its own, so a macro pin
arrives one gate and one buffer after the gate's input, and it balances the
gates against the registers with that delay. The budget below, in ps of late
arrival at SS, splits the path of the latest sink of each tree. The measured
column is the routed layout of the release run r39-release (``make
tree-report`` on its ECO layout, which gives the own checks' figures).

==================================  =============  ============  ============
Stage                               core_clk       fe_clk        fec_clk
==================================  =============  ============  ============
port and port buffer                30 (27.0)      30 (27.0)     30 (26.6)
root mux                            40 (33.1)      50 (50.3)     40 (40.7)
trunk to the first branch           80 (26.8)      40 (40.8)     60 (32.7)
branch levels, clock gate included  150 (207.6)    40 (27.7)     80 (141.4)
leaf                                50 (36.9)      40 (37.6)     40 (33.4)
total                               350 (331.3)    200 (183.4)   250 (274.8)
==================================  =============  ============  ============

On core_clk the latest sink is the clock pin of a spectrum macro of the per-bin
stage behind its gate and the gate's own buffer. The branch levels hold
207.6 ps with the gate, more than their share, while the total stays 18.7 ps
under 350 ps. The earliest core_clk sink is a spare flop at 303.2 ps, so the
skew over every sink is 28.2 ps (20.1 ps over the registers alone). On fec_clk
the latest sink is the output regfile's read clock behind its gate. The fec_clk
port is on the west edge and its sinks on the east edge, so the trunk and
branches cross the die, and the total is 24.8 ps over this budget's 250 ps and
within the 350 ps limit. In release 1.2 the core_clk tree had grown from 318.6
to 336.0 ps through the placement that followed the RTL change closing the
macro clock gates in shift (run r37-trees); a tighter skew bound at the tree
stage gave that margin back on the release 1.2 placement but made every tree
later on the placements with spares (run r38-spares), so the bound stays 50 ps.

Flops are placed as LVT, and the timing repairs move most of them to RVT
where slack allows (13,713 of the 17,273 scan flops in run r32-release). The
clock buffers are SLVT. With LVT buffers the core tree reached
395.6 ps at its latest sink at SS (own checks of run r05-signoff's layout),
and the few hundred clock buffers cost little of the 28% SLVT budget. Besides
the macros' gates, one clock gate in the datapath stops the
error path (error memory control, error FFT and update) while no block in flight
adapts; it opens when a block with a nonzero step code is admitted and closes
after the last such block has written its taps. It is open during the core
reset and until the default taps are written, so the error path takes its
synchronous reset, and ``scan_en`` holds it open in shift. A clock gate's own
clock pin belongs to the clock path; the skew and insertion above are counted
at the registers and macro pins behind it.

Hold repair
~~~~~~~~~~~

Hold is repaired at the slow and fast corners in both modes from the tree
onwards, to 8 ps, because the sign-off reads macro inputs up to 7.3 ps worse
than the flow (run r12-correlation). The routed extraction took another 9.9 ps
from the flow's estimate in run r10, which the flow no longer carries as
margin. Instead the ECO stage times SS, TT and FF in both modes on its
extraction of the routed layout and pads only the ends under 8 ps there. The
repairs use the kit's hold cells (HB1xp67 to HB4xp67) and the fractional sizes
that the platform bars by default, since the router reaches their pins with no
violation. In the baseline of run r30-baseline, 9,080 of the 10,494 hold
buffers sat on scan hops in shift within one tree, 708 on macro inputs and 211
on the tap read-modify-write.

Test
----

Scan has 16 chains over every flop except the reset synchronizers and the
asynchronously cleared FIFO flops. Flops are swapped to SDFH after the floorplan
and stitched by location after the first global placement, chains balanced to
within 5%. A chain that moves from one clock tree to another gets a lockup latch
(DLLx1) at the hop. ``scan_out`` is ANDed with ``test_mode``.

Once the clock trees are built, the chains are stitched again in the same tree
order and with the same lengths. The leaf buffers of each tree follow a
serpentine by location, and the flops of one leaf follow each other nearest
first, so consecutive flops share a leaf net except where a chain passes to the
next leaf. A shift hop then sees no skew beyond its own leaf net, and the hold
repair pads far fewer of them than in the order by location alone. Hops that
an LVT flop launches have the least hold slack at FF, and the repair after
global routing still pads many of them.

Three timing modes cover test as well as function: func, shift (``scan_en`` 1)
and capture (``scan_en`` 0), the last two with ``scan_clk`` at 10 ns on all
three trees and the tester's port budgets of 0 to 2.0 ns. In capture the paths
between the functional domains are paths of one clock. They hold because the
tree builder, which sees the test modes, delays ``scan_clk`` to the fe and fec
root muxes until the three trees meet. The hold repairs at the tree, routing and
ECO stages see all three modes.

Spare cells
-----------

A functional fix found after first silicon is made in metal and vias alone, on
spare gates and flops that the base layers already hold. The engine carries 144
spare groups of 14 cells, 2,016 cells and 287.6 um2 in all (2.08% of the
standard-cell area), placed FIXED before global placement and kept through
every later stage. Each group fills two rows over 3.94 um. The committed
inventory ``flow/spares.csv`` gives every spare's instance, master, place,
domain and group, and the Integration notes, section Metal-only changes, say
how a change reaches them. Release 1.3.1 made the first such change, the keep
bit of status packets, on 10 spares of four groups near the configuration unit
(three SDFHx1 for the keep bit of token ages 3 to 5, three OAI22x1, two NAND2x1
and two inverters), and the inventory now lists the 2,006 spares left.

=============  ==========================  =====  =================================
Kind           Cell                        Count  Use
=============  ==========================  =====  =================================
inverter       INVx2_ASAP7_75t_L           2      polarity, select of the mux
NAND, NOR      NAND2x1, NOR2x1             1, 1   a changed decode or enable term
AOI, OAI       AOI22x1, OAI22x1            1, 1   a flag or enable of two terms
2:1 mux        AO22x1 with an inverter     1      a changed select
compare        XOR2x1, XNOR2x1             1, 1   a widened or new compare
buffer         BUFx4_ASAP7_75t_L           1      an ECO net up to the rule's length
flop           SDFHx1_ASAP7_75t_L          1      a state bit without reset
flop           DFFASRHQNx1_ASAP7_75t_L     1      a state bit with asynchronous reset
tie            TIELOx1, TIEHIx1            1, 1   the group's inputs
=============  ==========================  =====  =================================

Every spare is LVT. A metal-only change cannot change a cell's threshold, which
is drawn in the base layers, and LVT is the threshold of the engine's flops and
of most of its logic, so a spare can stand in for the gate that it replaces
without slowing its path. The gates are x1, the size that synthesis uses most,
the inverters x2 so that one can drive a select or a short net, and the buffer
x4 for an ECO net as long as the distance rule allows. The kit has no 2:1 mux
cell, so AO22x1 with one of the group's inverters makes one. The flops are the
masters of the engine's own state: SDFHx1 for a register that resets
synchronously and DFFASRHQNx1 for one cleared by a synchronized reset, like
the FIFO pointers.

Distance rule
~~~~~~~~~~~~~

Every standard cell lies within 17 um (Manhattan) of a group, and so of every
kind. A change that moves a gate of a near-critical core_clk path onto a spare
adds up to two legs of wire, from the old driver to the spare and from the spare
back to the old load. At the router's estimate of 0.173 fF/um and 5.1 ps/fF
for an x1 LVT gate at SS (NAND2x1, rising, 20 ps input transition), 17 um a
leg costs 15 ps, so the two legs cost 30 ps. That is about one x1 gate's delay
(28 ps for NAND2x1 at 2.9 fF), so an ECO that adds a gate and its detour takes
about 60 ps of a path, and a core_clk path with 85 ps of slack keeps the
release's worst slack after it. Paths with less slack take the group's buffer
for the longer leg, or the change is timed first. The spare-cell check
measures the rule on the signed-off layout.

Placement
~~~~~~~~~

The groups are planned from a layout by ``make spare-plan``
(``scripts/spare_plan.py``) and then placed at their planned sites in every
build. The plan follows the data flow and the logic density of each unit. On the
placement of release 1.2, which holds no spares, each unit got one group for
every 4,000 of its cells at the area-weighted centres of its cells (k-means),
and fe_clk and fec_clk groups started at the centre of their flops by the input
buffer's fe half and by the output buffer. A group was then added wherever a
cell lay farther than the rule from every group, at the point that brings the
most uncovered cells within the rule. Each group takes the free two-row site
nearest to its point, outside the macros' halos, the channel blockages and the
tap cells, with 1.08 um kept free on either side.

That plan held 116 groups, and its first layout left 14 cells up to 20.5 um
from a group, mostly repair, hold and clock buffers that the placement it read
did not hold (run r38-spares). The plan then kept those groups and added 28
where a cell of that layout lay more than 16 um from a group, 1 um inside the
rule for the cells that placement moves once the spares are in. 27 of the 144
groups are seeds and 117 were added for coverage, because the macro columns and
the strips between them leave many cells far from any unit's centre.

An fe_clk or fec_clk group keeps its domain only where 8 flops of that domain
lie within 16 um of it, and becomes a core_clk group elsewhere. Placement draws
some fe and fec flops far from their buffers (the fec reset synchronizer and
credit counters toward the core logic that reads them), and the first plan had
followed them with groups whose spare flops stretched the fe_clk and fec_clk
trees by 13 and 6 ps at the tree stage (run r38-spares). Three fe_clk groups now
stand at the input regfiles and two fec_clk groups at the output buffer. A
change that needs an fe or fec flop elsewhere takes a core_clk spare flop and
moves its clock pin to the local leaf in the same metal change.

Ties, clocks and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each group has one TIELOx1 and one TIEHIx1. Every input of a spare is tied low
through the TIELOx1 except the active-low set and reset of DFFASRHQNx1, which
are tied high, and every output is left open. The spare flops clock from their
domain's root mux output before the tree is built, so the tree builder takes
them as sinks like any register. An ECO that takes a flop into use then needs
no clock route, and each spare flop costs its domain one more sink of clock
power.

The spares and their tie nets are held (dont-touch) from placement on, so no
repair, resizing, buffer removal or the ECO stage touches them. The tree
builder cannot connect a held instance, so the spare flops are released for it
alone and held again as soon as the tree is built. The spare-cell check (``make
spares``, part of ``make signoff``) fails unless every planned spare is at its
planned place and master, every input is on its group's tie net of the right
level, no output drives a pin, each spare flop clocks from its domain's tree
without a clock gate on the way, and every cell lies within the rule of a group.
It reports how far each domain's flops lie from a spare flop of their own
domain. Its self-test deletes a spare, floats an input, connects an output,
moves a spare and puts a spare flop behind a clock gate, and each must fail for
its own reason.

The spare flops stay out of the scan chains. Stitched in, they would add a
position to the chains, load the spare's output and tie its scan input to its
neighbour. Left out, the chains, their lengths and the capture check's compare
list stay as they were. A flop that an ECO takes into use is then not scanned,
so its state and the logic in front of it are tested only through the
functional paths that it feeds. Where that matters, the SDFHx1 spare can be
stitched in by the same metal change: its scan input takes the output of a flop
of the same tree, its own output feeds that flop's old successor, and its scan
enable moves from the tie to ``scan_en``, which lengthens one chain by one flop.
The DFFASRHQNx1 spare has no scan twin in the kit, like the engine's own
cleared flops.

Synthesis never sees the spares. Equivalence from the netlist of synthesis to
the placed and the final netlist leaves the spare registers free, with every
compare point of the netlist of synthesis matched and none open or skipped;
the spare registers add compare points of their own on the layout's side only.

Floorplan and power
-------------------

The outline is a 2:1 rectangle, wider than tall, with the input on the west edge
and the output on the east edge; the north and south edges abut other engines
and carry no signal pins. Starting utilization is 56% of the core, counting the
scan-swapped cells and the macros. The forward path runs west to east along the
north half and the error path returns along the south half. Every macro has its
signal pins on one vertical edge (M4), so only R0 and MY are used, and the
logic that uses a macro sits beside that edge. The tap, spectra and phase macros
stand in two columns on either side of a north-south logic strip that holds the
per-bin stage (north) and the update (south), the west column in MY and the
east column in R0. Macros sit flush with a core edge or at least 14 um from it,
with 2 um halos, and channels between macros carry soft blockages.

The grid uses M1 and M2 rails, M5 straps at 2.7 um, M6 straps at 5.4 um and
M7 straps at 5.4 um that are the block's supply pins. Over each macro the M5
straps are at 0.96 um and M6 at 2.16 um. Signals route on M2 to M7. The static
drop is held to 2% per rail with 1.5 mW added for each single-port macro and
2.5 mW for each two-clock macro, fed at the crossings of the parent's M8 straps
with the block's M7 straps.

The parent's M8 pitch is 10 um per net (VDD at 2.5 um above the block's lower
edge and every 10 um, VSS 5 um from it), not the 20 um first planned. The block
draws about 180 mW in 0.032 mm2, and a regfile next to the north or south edge
sits up to 20 um along an M7 strap from a 20 um-pitch feed: run r05-signoff read
6.2% on VSS at the update's tap regfile. A trial of the same layout fed every
2 um still read 1.3%, which is the drop below M7, so both the feed pitch and the
M5 pitch were halved.

The parent's grid takes what the block leaves of the 2%. The block draws
176 mW at TT in the workload run, about 0.25 A in each rail at 0.70 V. At 10 um
per net the M8 straps cross each of the 45 M7 straps of a net 12 or 13 times,
which gives 585 VDD and 540 VSS feeds and about 0.43 mA a feed. With ideal feeds
the block drops 1.25% on VDD and 1.28% on VSS (8.97 mV), so the parent may drop
about 0.72% (5.0 mV per rail) between its bumps and the feeds over an engine,
with every engine of the lane drawing at once. A coarser M8 pitch raises the
block's share and lowers the parent's. The figures are those of run
r22-release, and the Integration notes, section Power, give the detail.

Credit pool
-----------

A block admitted at S writes its beats between S + 150 and S + 181. A beat's
credit comes back to the admission logic through this chain:

- the write and its Gray pointer, one core cycle;
- the fec-side synchronizer, two to three fec cycles;
- the read tag and ``out_valid``, two fec cycles, and the receiver's take on
  the next edge;
- the receiver's return, at most 30 fec cycles by the interface;
- ``credit_in``, ``credit_total`` and ``credit_gray``, three fec cycles;
- the core-side synchronizer, two to three core cycles, and the room flag.

At one block per slot, a block that asks for room finds the six blocks before
it holding all their 36 beats and the seventh up to 5 more, so admission needs
a pool of at least 15 beats. The interface states 16. Part of the chain counts
in fec cycles, so its length in core cycles grows with the core clock, and the
slack of the return shrinks: with 16 credits, full rate holds for returns of up
to 40 fec cycles at 1.0 GHz and up to 35 at 1.1 GHz, 10 and 5 cycles beyond the
interface's 30. The credit-margin test (``make credits``) runs the bench's
credit case at each grade's period with the pool and the return delay varied,
and checks both bounds: a pool of 15 with a 30-cycle return keeps full rate and
14 does not, and 16 credits keep it up to the return bound of the grade and
not one cycle beyond. An earlier version of this section counted about 6 fec
cycles fewer and gave 13 as the smallest pool (design review, SG-06).

The credit counts are 10 bits wide. Room is 32 plus the credits held less the
beats reserved and not yet read, so it fits in 10 bits while the engine holds
at most 1,023 - 32 = 991 credits. The fec half takes a credit only while it
holds fewer than 991 and counts only the credits it takes, so a larger pool
leaves the engine at 991 credits, which is far above the 16 that full rate
needs, and neither count can wrap.

Speed grade 1.1 GHz
-------------------

The engine comes in two speed grades on the same outline: core_clk at 1.0 GHz
(release 1.3.1, configuration ``fde_engine``) and at 1.1 GHz, a period of
0.909 ns (configuration ``fde_engine_1100``). The faster grade lets a lane run
on fewer engines.

==============================  ======================  ======================
Quantity                        1.0 GHz                 1.1 GHz
==============================  ======================  ======================
engine capacity                 1.5 GS/s                1.65 GS/s
engines per lane (53.125 GS/s)  36, 54.0 GS/s           33, 54.45 GS/s
load                            98.4%                   97.6%
engines per die, four lanes     144                     132
power bound per engine          170 mW                  185.4 mW
energy bound per core cycle     --                      168.5 pJ
die power at the bound          24.48 W                 24.48 W
==============================  ======================  ======================

Twelve engines fewer are 8.3% of the die's engine area. The energy bound keeps
132 engines within the die power that the 1.0 GHz goal allowed 144 engines:
170 mW x 144 / 132 = 185.4 mW, and 185.4 mW x 0.909 ns = 168.5 pJ. Since the
energy per cycle of the logic changes little with the clock, the grade's power
is about 1.1 times that of the 1.0 GHz grade.

Cycle timing
~~~~~~~~~~~~

The 1.1 GHz grade is the 1.0 GHz engine cycle for cycle: the tap loop of 252
cycles, the status message at S + 164, the input and output beat windows, the
ports, the pin order, fe_clk at 830 MHz, fec_clk at 664 MHz and the scan
chains are those of release 1.3.1, and so is the testbench, which asserts them.
Timing changes to the RTL would have been limited to restructured arithmetic,
registers moved within a stage, duplicated registers, and registers added where
a later delay absorbs them (the discard memories' line-up before the slicer,
the spectra alignment before the update). The forward transform and the
per-bin stage up to the tap read set R and so the loop, so neither could take a
new cycle.

What scales with the core clock in nanoseconds, not in cycles:

- A beat's credit returns in fec cycles, so the return slack of the credit
  pool halves: 16 credits keep full rate for returns of up to 35 fec cycles
  at 1.1 GHz against 40 at 1.0 GHz, and the interface promises 30 (section
  Credit pool).
- The two-flop synchronizers on core_clk get 9% less resolution time, still
  far above the flops' resolution constant.
- The static drop grows with the current. The block's own drop was 1.17% and
  1.20% (8.20 and 8.42 mV on VDD and VSS) at 1.0 GHz and reads 1.28% and
  1.32% (8.98 and 9.23 mV) on the grade's signed-off layout (r44-release), so
  the parent's share of the 2% (14 mV) shrinks from 5.80 to 5.02 mV on VDD and
  from 5.58 to 4.77 mV on VSS. At the same time each engine draws 10% more
  current (168.99 against 153.59 mW). A parent grid that just meets the
  1.0 GHz share would drop about 6.1 mV over a 1.1 GHz engine, 2.2% in all, so
  the parent's grid must have about 22% less resistance per engine for this
  grade (design review, SG-07; 23% from the trial's power). The feed offsets
  of the Integration notes were measured again at the grade's power, and the
  offset of 3.4 um reads 2.14% on VDD, over the limit.
- The control units have less setup slack for a metal-only fix. A spare-cell
  change is counted at about 60 ps of gate and detour, and the spare-cell rule
  took paths with at least 85 ps as safe. On the trial layout the output
  buffer's reservation count (``u_outbuf.reserved_total[8]`` and ``[9]``, from
  the slot counter through the reserve adder) has +48.8 and +51.9 ps, against
  +119 ps at 1.0 GHz. On the grade's signed-off layout (r44-release) the same
  endpoints have more than +150 ps and no endpoint of the configuration unit,
  the buffers, the slicer or the discard memories is under +85 ps, but the
  margin follows placement. A metal-only change on the room or reservation
  logic of this grade must be timed before it is cut, or use the group's BUFx4
  for the long leg (design review, SG-08).

Trial and levers
~~~~~~~~~~~~~~~~

Run r43-trial took the RTL of release 1.3.1 through the release flow with the
core_clk period changed to 0.909 ns in the functional SDC, which drives the
synthesis, layout and timing, and in the design file, which drives the
sign-off's bench, gate-level runs and power. Synthesis maps for the SDC's clock, and at
0.909 ns it chose faster multiplier trees for 0.6% more area. The routed and
extracted trial had no endpoint below 0 ps at SS; 481 lay within +50 ps, all
register to register and 458 of them inside the complex multipliers of the
transforms, the per-bin stage and the update. No macro path, port or
clock-gate enable lay within +50 ps. The forward transform's worst endpoint had
+22.8 ps and the per-bin stage's +21.9 ps, so both meet the period in their
present stages. On the layout of release 1.3.1 the same script finds 834
endpoints within 91 ps, which would all have failed had that netlist only been
clocked faster.

The levers, by class of path:

======================================  ========================================  ==================================
Class of path                           Lever taken                               Cost (r43-trial against r41-release)
======================================  ========================================  ==================================
register to register in a multiplier    synthesis at the grade's period; the      +108 um2 of cells (+0.8%), SLVT
(458 within +50 ps)                     repairs at the tree, routing and ECO      11.24 to 12.95% of cells
                                        stages to the same margins as 1.0 GHz
other register paths (23)               same                                      included above
macro, port, clock-gate enable (none)   none                                      --
hold, every mode                        same repairs and margins                  2,581 hold buffers against 2,602
======================================  ========================================  ==================================

Reserve levers, not used, each tied to the paths that the trial names:

- SLVT on the carry-save trees of the named multipliers, where a third to a
  half of the stages of the ten worst paths are still LVT or RVT. The SLVT
  share of 12.95% leaves room within 28%, at a leakage cost.
- Restructuring the final carry chain of the multipliers' low and high
  partial-product adders (MAJ and AO/OA chains, 5 to 8 stages of the worst
  paths) as a prefix adder, inside the existing stage.
- The output registers of the forward transform (``out_x0``, +23.9 ps) take a
  duplicated register before the per-bin stage's fan-out.

The RTL stays that of release 1.3.1 because no report names a path that an RTL
change would fix. The grade therefore shares its RTL with the 1.0 GHz grade
but not its netlist, layout or views.

The grade's release run (r44-release) gives 168.99 mW and 153.61 pJ per
cycle, 9% under the bound, for 13,885.03 um2 of cells, 0.5% more than at
1.0 GHz. The spare fabric is that of release 1.3, since the keep bit is now in
the RTL and the grade uses no spare, with one group added for coverage on the
grade's placement (145 groups, 2,030 cells).

Compact derivative
------------------

The compact derivative (configuration ``fde_engine_1100_c65``) is the 1.1 GHz
grade laid out again on a smaller outline. It keeps the grade's RTL, cycle
timing, ports, pin order, modes, clocks, scan chains and limits, and has its
own floorplan, power grid, trees, chains and spare fabric. The two grades stay
as released. Its hand-off views name the cell ``fde_engine_1100_c65``, so that
a library can hold it beside ``fde_engine``.

Outline
~~~~~~~

The grade starts with 16,560 um2 of cells (with their scan twins) and macros,
56.34% of its 242.46 x 121.23 um core. At 65% the same area needs 25,477 um2
of core. A core twice as wide as tall of that area is 112.87 um tall, which
rounds to 418 rows of 0.27 um. The margins stay 4.32 um at the west and east
edges and 2.16 um at the north and south edges.

==========================  ====================  ====================
Quantity                    1.1 GHz grade         compact derivative
==========================  ====================  ====================
rows                        449                   418
core                        242.46 x 121.23 um    225.72 x 112.86 um
die                         251.10 x 125.55 um    234.36 x 117.18 um
die area                    31,526 um2            27,462.3 um2
starting utilization        56.34%                65.01%
rows outside macros         23,489 um2            19,851 um2
starting row density        57.93%                68.25%
placement density           0.66                  0.77
engine area, 132 engines    4.161 mm2             3.625 mm2
==========================  ====================  ====================

The die area is within the goal of 27,463 um2. Release 1.3.1 needs 4.540 mm2
for the 144 engines of its die.

Row density
~~~~~~~~~~~

Core utilization counts the macros, but the cells only see the rows outside
the macros' 2 um halos and the channel blockages. Those keep 5,624 um2 of the
derivative's core, so the rows shrink by 15.5% (23,489 to 19,851 um2) where the
core shrinks by 13.3%. The starting row density is the area of the cells with
their scan twins and the spares over those rows: (13,318 + 230) / 19,851 =
68.25%, against 57.93% in the grade. ``flow/floorplan.py`` writes it beside the
utilization, and the floorplan check reports both.

The grade placed at a density of 0.66, 8 points above its row density, and
routed without overflow. The derivative keeps that margin for the placer's
routability inflation, so the placement density is the row density plus 0.08,
rounded up to the hundredth: 0.77. The flow's former fixed 0.66 would lie below
the row density, and global placement would not converge. Timing-driven and
routability-driven placement stay on. The rows reach about 70% at routing
(13,801 um2 of cells in run r46-layout, 69.5%).

Macros and channels
~~~~~~~~~~~~~~~~~~~

The grade's data flow is kept: input regfiles flush at the west edge, the
output regfile at the east edge, discard memories stacked down from the north
edge and error memories up from the south edge east of the strip's east
column, and the tap, spectra and phase macros in two columns either side of
the per-bin (north) and update (south) strip. A column holds 82.8 um of macros,
98.8 um with halos, in the 112.86 um core.

The strip and the regions either side are sized from the area that each
region's cells took in the grade's placement, at one density for all, not by
scaling the grade. West of the west column the grade placed 5,089 um2 of cells,
in the strip 3,398 um2 and east of the east column 4,742 um2 (with 791 and
1,328 um2 of macros and halos in the west and east regions). Solving for one
density over the 184.3 um left between the columns' macro bands gives a west
region of 70.7 um, a strip of 42.5 um and an east region of 71.1 um. The strip
takes 0.188 of the core width (42.39 um, 95.96 to 138.35 um), against 0.2 and
48.5 um in the grade, and the two regions come out equal at 70.9 um. Scaling
the grade uniformly would have given a 45.1 um strip.

Pins
~~~~

The pins keep release 1.3.1's order: 125 on the west edge (the clocks and
resets, the input port and the scan ports) and 37 on the east edge (the output
port and the credit), on M4 at two tracks with a gap of 20 tracks between
groups. The west pins start 1 um below the lower input regfile's halo and take
14.8 um of the 48.8 um free below it. The frozen check compares the ports and
their order on each edge with release 1.3.1; the pin shapes and the outline are
the derivative's own.

Power grid
~~~~~~~~~~

The parent feeds a column of 33 engines from a uniform M8 grid with 10 um per
net, VSS 5 um from VDD. At a pitch of 117.18 um the engines meet that grid at
offsets that step by 7.18 um modulo 10, so each orientation sees offsets no
more than 0.76 um apart, and some engine sits at the worst one. The 2% per
rail is therefore split: the block holds at most 1.3% (9.1 mV at 0.70 V) at
every offset of such a grid in R0 and MX, and the parent keeps at least 0.7%
(4.9 mV) with a uniform grid. The sign-off's IR check at the nominal feeds
keeps its own 2%.

The grade's grid drawn on the derivative (r46-layout) read 1.29% VDD and
1.31% VSS at the nominal feeds, and, in an exploration with the router's own
drop analysis that reads the sign-off's instance power and matched the
sign-off's IR check on the grade within 0.015 points at six offsets, up to
2.15% VDD (MX at 2.0 um, at the north phase memory) and 1.87% VSS (R0 at
7.0 um, at the update's south tap regfile). Setting one layer's resistance to
zero at the worst point showed where the drop lies: without M7 it fell from
2.15% to 0.75%, without the macros' M4 pins and vias to 1.57%, without M6 to
1.75%, and the rails took almost none. The grade's straps also stopped at the
core's edge, so a parent strap over the 2.16 um margin fed nothing, and the
north phase memories lay up to 10 um along M7 from the last feed.

The derivative's grid is designed to that breakdown:

==========  ============================  ================================  ===================
Layer       1.1 GHz grade                 compact derivative                signal tracks taken
==========  ============================  ================================  ===================
M1, M2      rails on every row            the same                          --
M5          0.12 um at 2.7 um             the same                          15.0%
M5, macros  0.12 um at 0.96 um            0.312 um at 0.96 um               19.7% with the rows
M6          0.288 um at 5.4 um            the same (macros 0.288 at 2.16)   15.3%
M7          0.544 um at 5.4 um, core      0.544 um at 4.05 um, to the die   31.4% (23.4% before)
            edges only                    edges (the supply pins)
==========  ============================  ================================  ===================

The M7 straps run through the north and south margins to the die edge, where
they meet the straps of the same net of the next engine in the column, so a
parent strap over a margin still feeds them. Within an abutted column the
straps of neighbouring engines also share their feeds across the seam; the
sweep feeds each engine alone, so it judges an end of the column, where a
north phase memory can lie up to 10 um along M7 from the last feed. The design check of the
floorplan stage fails an M7 strap that stops short of either die edge. The
wider M5 over the macros takes a fifth off the drop at a regfile. In the same
exploration the design reads at most 1.17% VDD and 1.14% VSS over the 40
offsets, and the sign-off's IR check on a scratch layout of the same grid read
1.168% VDD at R0 7.5 um and 1.142% VSS at MX 2.5 um; the release run's
sweep read the same worst figures over all 40 offsets (r47-release). Denser M7 (3.6 um, 35% of
its tracks) would reach about 1.13%. The tracks cost 9% more first-pass
overflow at global route, which the router's iterations cleared.

The sweep is one of the derivative's own checks (``make feed-sweep``): the
sign-off's IR check at each of the 40 offsets (0 to 9.5 um in 0.5 um steps, R0
and MX), each rail judged against 1.3% from the run's report. It fails above
1.3% or on a missing or unread figure, and its self-test thins the north M7
straps and must see both runs over the limit.

Spares
~~~~~~

The spare groups keep the 17 um rule of the grade on the smaller outline. They
were planned within 16 um from the trial's placement without spares (run
r45-trial), one seed per 4,000 cells of a unit and four among the flops of
each of fe_clk and fec_clk, which settle as three groups of each domain; eight
groups were added for coverage from the first full layout (run r46-layout),
which had left 16 cells up to 18.17 um from a group. The inventory holds 115
groups and 1,610 cells (229.71 um2, 1.66% of the cells), against 145 groups in
the grade.

Scan and hold
~~~~~~~~~~~~~

The 17,276 flops are swapped for scan flops after the floorplan and stitched
by location into 16 chains of 1,079 to 1,080 after the first global placement,
as in the grade. Shift paths are short, flop to neighbouring flop, so most
hold buffers are for shift: 1,781 of the 2,508 on the layout with the added
spares (r46-layout), against 1,794 of 2,340 in the grade. They sit in the
multipliers' rows, and the placement margin of 8 points above the row density
leaves room for them (about 150 um2, 0.8% of the rows). Capture needs none.

Trees
~~~~~

Each functional tree is held to 80 ps of skew and 350 ps of latest insertion
at SS. The derivative's smaller core shortens the trunks. On the layout with
the added spares (r46-layout, extracted) the trees read 316.9 / 25.7 ps
(core_clk, latest / skew), 179.1 / 7.0 ps (fe_clk) and 280.6 / 7.4 ps
(fec_clk), so core_clk keeps 33 ps of margin against 10.3 ps in the grade. The
trial's estimate from global routes, 362.8 ps, was 46 ps pessimistic.

Trial
~~~~~

Run r45-trial took the grade's netlist through placement, trees and global
route on the derivative's floorplan, without spares. The router ended without
overflow, every core_clk endpoint met at SS with at least +17.6 ps, and the
forward FFT (+20.4 ps) and the per-bin stage (+19.4 ps) keep their slack in
their present stages. The 564 endpoints within +50 ps are all register to
register, 555 of them inside multipliers. The floorplan, density and grid
were then the only levers, and the RTL stayed that of release 1.4. The first
full layout (r46-layout) passed every check of the sign-off that could run
(28), with +28.4 ps of setup at SS, +8.4 ps of hold at FF, 168.26 mW and
152.94 pJ a cycle.

Base layers 1.6
---------------

Release 1.6 lays out the 1.0 GHz engine again (configuration ``fde_engine``).
Release 1.3.1 must be fed at its signed-off crossings in its own coordinates:
a parent cannot run a uniform M8 grid over a column of 36 engines, since at a
pitch of 125.55 um such a grid meets the engines of each orientation at
offsets no more than 1.1 um apart, and offsets of 2 to 5 um read up to 1.95% on
VDD in the block alone. Its spares near the configuration unit were used by
its metal-only change, and the three keep registers that change added are not
in a scan chain. Release 1.6 keeps what a parent of release 1.3.1 connects to
and renews the rest:

==========================  ===============================  ====================================
Item                        release 1.3.1                    release 1.6
==========================  ===============================  ====================================
configuration               ``fde_engine_1_3_1`` (built      ``fde_engine`` (what main builds)
                            from its commit)
locked limits               its own copy of the 1.0 GHz      ``signoff/fde_engine.limits.toml``
                            limits                           (1.0 ns, 170 mW, 14,000 um2)
RTL and constraints         release 1.3 plus a metal         main's RTL at 1.0 ns, release
                            change                           1.3.1's constraints
outline                     251.10 x 125.55 um, 449 rows     the same, fixed
signal pins                 125 west, 37 east, M4            the same shapes and places (frozen)
M7 supply straps            0.544 um, 5.4 um per net,        the same straps with a 0.288 um
                            2.151 um inside the die edges    companion each, to the die edges
macro M5                    0.12 um at 0.96 um               0.312 um at 0.96 um
block's drop, crossings     8.20 mV VDD, 8.42 mV VSS         at most 8.2 mV VDD and 8.4 mV VSS at
of release 1.3.1                                             every offset of a uniform grid
spare fabric                release 1.3's, cfg spares used   planned afresh, every fe_clk and
                                                             fec_clk flop near a spare of its own
                                                             domain
keep registers              on spare flops, not scanned      synthesized, in the chains
==========================  ===============================  ====================================

The RTL of main holds the function of release 1.3.1: the keep bit came into
the RTL with release 1.4, and the 1.1 GHz configurations differ from this one
only in their constraints and limits. The floorplan is that of releases 1.3
and 1.4: the floorplan script writes the same macro places and strip (0.2 of
the core) for the 449 rows, and the starting utilization of this netlist is
55.64% (11,969 um2 of cells, 1,259 um2 of scan twins, 3,126 um2 of macros).
With the spare inventory (159 groups) the row density is 57.67% of the 23,489 um2 of rows
outside the macro halos and channel blockages, and the placement density,
that figure plus the 0.08 margin of the floorplan script, is 0.66 as before.

Power grid
~~~~~~~~~~

A parent of release 1.3.1 has V7 vias where its M8 straps cross that
release's M7 straps: VSS centred at 6.32 + 5.4k um and VDD at 9.02 + 5.4k um
from the west die edge, 45 straps each, 0.544 um wide. Release 1.6 keeps those
straps, so that such a parent can swap the cell and keep its vias, and adds
metal beside them instead of more straps between them. A single wider strap
is not allowed: the kit's M7 width table ends at 0.544 um and its rule deck
allows at most 0.640 um (M7.W.2; a first layout with 0.724 um straps failed the
sign-off's DRC on it, run r49-layout). Each strap therefore gets a companion of
its own net, 0.288 um wide, 0.184 um to its east (nearer, the grid generator
drops it): 0.832 um of metal per net every 5.4 um, 0.154 um per um of die
width against the compact derivative's 0.134 (0.544 um at 4.05 um). The last
VDD strap (246.62 um) has no companion, since it would leave the core. Both
straps run through the 2.16 um north and south margins to the die edge, so a
parent strap over a margin feeds them, and the straps of engines stacked in a
column meet net for net at each seam. The design check of the floorplan stage
fails a strap off those centres and widths or short of either die edge.

==========  ============================  ================================  ===================
Layer       release 1.3.1                 release 1.6                       signal tracks taken
==========  ============================  ================================  ===================
M1, M2      rails on every row            the same                          --
M5          0.12 um at 2.7 um             the same                          16.2% -> 20.2% with
M5, macros  0.12 um at 0.96 um            0.312 um at 0.96 um               the macro straps
M6          0.288 um at 5.4 um            the same (macros 0.288 at 2.16)   15.3% -> 15.4%
M7          0.544 um at 5.4 um per net,   the same, each with a 0.288 um    23.8% -> 38.1%
            2.151 um inside the die       companion, to the die edges
==========  ============================  ================================  ===================

Tracks taken count the share of each layer's preferred tracks on which a
minimum signal wire would break the spacing to a supply shape
(``scripts/grid_tracks.py`` on the floorplan DEFs, run r48-trial). Signals use
little M7 (12 to 13% at global route in release 1.3 and in the trial), so the
M7 tracks are the cheapest to give.

Drop arithmetic. The block's share per rail is what release 1.3.1 left its
parent at its signed-off crossings: the block read 8.20 mV (1.17%) on VDD and
8.42 mV (1.20%) on VSS there (r41-release), so a parent built for it keeps
5.80 and 5.58 mV of the 2% (14 mV). Release 1.6 must hold at most 8.2 mV on
VDD and 8.4 mV on VSS at every offset of a uniform 10 um M8 grid (VSS 5 um
above VDD), so that no such parent loses any of its share. The derivative
read at worst 1.207% (VSS, MX at 2.2 um, on the development build of release
1.5) at 168.2 mW on 19,851 um2 of rows. This engine draws about 154 mW on
23,489 um2, about 23% less current per area of rows, with 1.5 and 2.5 mW per
macro against 1.65 and 2.75. The drop below M7 at the cells scales with that
current density (0.77) and the drop along M7 also with the metal per width
(0.77 / 1.15 = 0.67), but the worst points are macro pins, whose power falls
only to 0.91 of the derivative's, so this arithmetic gives a wide range, about
0.9 to 1.1% (6.3 to 7.7 mV), and the sweep decides. The router's drop
estimate, calibrated on release 1.3.1's sign-off, read at most 0.96% (6.73 mV)
on VDD (R0 at 5.55 um, at the north discard memory) and 0.73% on VSS at the
offsets it ran; on the derivative it lay up to 0.21 points below the
sign-off, which would bring VDD to the 8.2 mV limit (run r48-trial, section After the trial). Where a parent of release 1.3.1
keeps only its old V7 vias, the companions are fed through M6; the estimate
read 0.92% and 0.88% for that case, and the sweep runs it too.

Sweep
~~~~~

At 125.55 um an engine in MX at offset o is fed as one in R0 at (5.55 - o)
mod 10, so MX runs at the R0 offsets would repeat them within 0.05 um. The
sweep therefore places the MX runs a quarter step off: R0 at 0 to 9.5 um and
MX at 0.25 to 9.75 um, 0.5 um apart, 40 runs whose feed sets lie about
0.25 um apart. It adds the offsets at which the last feed of a strap passes
the strap's end, computed from the layout's straps, where the drop at a
memory by the north or south edge steps (design review CD-03). Each run is
the sign-off's IR check alone, fed at the offset's points; each rail is judged
against 8.2 mV (VDD) and 8.4 mV (VSS) from the run's report, and a missing or
unread figure fails the sweep. Its self-test thins the north M7 straps of a
copy of the layout and must see every run of it over its limit.

On the 125.55 um outline the parent's last VDD strap leaves the die at an R0
offset of 5.55 um and its last VSS strap at 0.55 um. Just past those offsets
an M7 strap's north end hangs 10 um beyond its last feed, with the north
memories about 5 um beyond that feed; the south ends step the same way. The
strap ends are read from the layout by ``scripts/strap_end_offsets.py``, and
the sweep runs each such offset 0.01 um on the bare side of the step: in
both orientations 0.56, 4.99, 5.56 and 9.99 um on the development layout.
The 0.5 um steps pass these points by up to 0.45 um. In the release run
(r50-release) the 49 runs read at most 6.950 mV (0.993%) on VDD, at R0
5.56 um at the north phase memory, and 5.761 mV on VSS, and release 1.3.1's
crossings alone 6.143 mV and 6.622 mV.

Column ends
~~~~~~~~~~~

The straps reach the north and south die edges. In a column of release 1.6
engines in R0 and MX they meet net for net at every seam, which the
abutment check shows on the stacked layout. A block beyond either end of the
column, or an engine of release 1.3.1 (whose straps stop 2.151 um inside its
edges), must keep its own M7 clear of the strap ends by the M7 spacing rule.

Spares
~~~~~~

The spare fabric is planned afresh for the 17 um rule, with every fe_clk and
fec_clk flop within reach of a spare flop of its own domain, since the metal
change of release 1.3.1 took spares near the configuration unit. The groups
were planned within 16 um from the trial's placement without spares (run
r48-trial): one seed per 4,000 cells of a unit and four seeds among the flops
of each of fe_clk and fec_clk, and groups were added until every cell, every
core_clk flop and every fe_clk and fec_clk flop had a group of its kind within
16 um (123 groups). The first full layout (run r49-layout) left 3 cells up
to 18.01 um from a group, one fe_clk flop placed away from the input buffer
(85.05 um from an fe_clk group) and two fec_clk flops of the output's reset
synchronizer in the strip (25.22 um), so ten groups were added with those
kept, three of them for fe_clk and fec_clk flops. The next layout, with the
companion straps, covered every fe_clk and fec_clk flop (11.96 and 11.18 um
at the farthest) but left 13 cells up to 18.28 um from a group, as placement
moved around the new groups, so 26 groups were added within 15 um: 159 groups
and 2,226 cells (317.60 um2), against 145 groups in release 1.3. The spare check fails any fe_clk or fec_clk flop beyond 17 um of
a group of its own domain.

Scan and hold
~~~~~~~~~~~~~

The 17,276 flops are swapped for scan flops after the floorplan and stitched
by location into 16 chains of 1,079 to 1,080 after the first global
placement. The three keep registers that release 1.3.1 added by metal (the
status header's keep bit at token ages 3 to 5, ``u_cfg.tok[73]``, ``[93]`` and
``[113]``) are now synthesized as scan flops, and the scan check fails unless
each lies in a traced chain; the capture check compares every chained flop
with the netlist of synthesis. Shift paths run flop to neighbouring flop, so
most hold buffers are for shift (release 1.3.1's layout has 2,602 hold
buffers, 1.14% of the cells' area). Each signal port stays on a net with one
buffer: the repairs after the tree once hung the reset synchronizers on the
``core_rst_n`` port net in a development build, which the sign-off's port
check failed, so the tree stage holds every buffered port's net (clock and
scan ports aside).

Trees
~~~~~

Each functional tree is held to 80 ps of skew and 350 ps of latest insertion
at SS, with the tree builder's settings of release 1.3.1 (SLVT buffers, 24
sinks a cluster within 40 um, 50 ps skew bound). The latest sink is a macro
clock pin behind its clock gate and the gate's own buffer, or an error-path
register behind the error clock gate. The builder's H-tree changes with the
placement: on three placements that differ only by spare groups and the M7
companions, core_clk read 316.2 ps (r49-layout, extracted), 360.7 ps
(extracted; 388.3 ps at the tree stage) and 363.8 ps at the tree stage, where
the tree stage reads 28 to 35 ps above the extracted layout (run r37-trees).
The release's figure is its own checks' on the signed-off layout, 331.21 ps
with 25.80 ps of skew (r50-release), and the spread is listed as a weakness: a placement change can move the tree by
40 ps.

Trial
~~~~~

Run r48-trial took the 1.0 ns netlist through placement, trees and global
route on this floorplan with 0.724 um M7 straps and no spares. The router
ended with one M6 edge over its adjusted capacity by one track (four in
release 1.3), every core_clk endpoint met at SS with at least +19.7 ps (262
within +50 ps, all inside multipliers), and the router's drop
estimate read at most 1.13% per rail at the offsets where a strap's last feed
leaves the die. The first full layout then failed the sign-off's DRC on the
strap width (M7.W.2), and the companion straps took the wide straps' place;
the drop estimate of that grid reads at most 0.96% (run r48-trial, section
After the trial).

Release 1.7
-----------

Release 1.7 changes the RTL in two places and keeps both current layouts'
flows. The tap update qualifies its read of tap copy B, its write, its
completion and its clip with the cancel bit of its own slot token, which is
final from S + 81 and runs on the core clock, so no state of the gated
error-path clock decides what a cancelled block does when that clock starts
again. The output FIFO holds at most 991 credits (section Credit pool).

``fde_engine`` is laid out by the flow of release 1.6 on the same outline,
pins and grid, and the derivative by the flow of release 1.5: ``make
derivative`` extracts commit 01dcf12 with this tree's ``rtl/`` in place of its
own and builds it there, so its floorplan, grid, spares, scan and views are
those of release 1.5. Placement moves with any netlist change, so the spare
inventory of ``fde_engine`` was planned again from the development layouts of
release 1.7 (169 groups), and the trees, hold and spare checks are read again
on the release's layout.
