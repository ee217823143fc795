Colymbus-FDE engine interface
=============================

The engine ``fde_engine`` takes overlap-save blocks of 64 complex samples and
configuration packets on an input port clocked by ``fe_clk``, and returns PAM4
symbols with soft values and status messages on an output port clocked by
``fec_clk``. Between the two, the datapath runs on ``core_clk`` in fixed slots of
32 core cycles. This document gives what is seen at the ports, fully enough to
verify the engine from. The arithmetic of the datapath is in the plan
(Colymbus-FDE engine plan, section Arithmetic).

Ports
-----

=================  ===  =====  ==========  ============================================
Port               Dir  Width  Clock       Function
=================  ===  =====  ==========  ============================================
core_clk           in   1      --          datapath clock, 1.000 or 0.909 ns by grade
fe_clk             in   1      --          input clock, 1.2047 ns
fec_clk            in   1      --          output clock, 1.5059 ns
scan_clk           in   1      --          test clock, 10.0 ns
core_rst_n         in   1      async       core reset, active low
fe_rst_n           in   1      async       input reset, active low
fec_rst_n          in   1      async       output reset, active low
test_mode          in   1      static      1 selects scan_clk on all three trees
scan_en            in   1      scan_clk    scan shift enable
scan_in            in   16     scan_clk    scan chain inputs
scan_out           out  16     scan_clk    scan chain outputs, low while test_mode is 0
in_valid           in   1      fe_clk      a beat is offered
in_ready           out  1      fe_clk      the engine takes the beat offered
in_sob             in   1      fe_clk      first beat of a unit (block or packet)
in_pkt             in   1      fe_clk      the unit is a packet (read on its first beat)
in_data            in   80     fe_clk      four samples, or packet payload
out_valid          out  1      fec_clk     a beat is presented for exactly one cycle
out_sob            out  1      fec_clk     first beat of a block or of a status message
out_status         out  1      fec_clk     the beat belongs to a status message
out_data           out  32     fec_clk     four symbols, or a status word
out_credit         in   1      fec_clk     one credit returned in each cycle it is high
out_link_up        out  1      fec_clk     the output is running; credits are counted
=================  ===  =====  ==========  ============================================

The engine comes in two speed grades that differ only in the period of
``core_clk``. Every cycle count of this document holds for both. Each grade
has more than one configuration with its own layout, and the ports, their
budgets and every cycle count hold for all of them.

==========================  ========  =========  ================  =======  ==================
Configuration               core_clk  Capacity   Engines per lane  Release  Die
==========================  ========  =========  ================  =======  ==================
``fde_engine``              1.000 ns  1.5 GS/s   36                1.7      251.10 x 125.55 um
``fde_engine_1_3_1``        1.000 ns  1.5 GS/s   36                1.3.1    251.10 x 125.55 um
``fde_engine_1100``         0.909 ns  1.65 GS/s  33                1.4      251.10 x 125.55 um
``fde_engine_1100_c65``     0.909 ns  1.65 GS/s  33                1.7      234.36 x 117.18 um
==========================  ========  =========  ================  =======  ==================

Releases 1.3.1 and 1.4 and ``fde_engine`` of release 1.7 share one outline and
one pin table. ``fde_engine`` keeps the M7 supply straps of releases 1.3.1 and 1.4 at their centres and
width, gives each a companion strap of its own net and runs both to the north
and south die edges, so that a uniform M8 grid can feed a column of them. The
derivative keeps the order of the pins on each edge and has its own pin
positions and grid. The Integration notes give the outline, the pins and the
feeds of each configuration (sections Outline and abutment, Pins and Power).
Releases 1.3.1 and 1.4 lack the tap update's cancel and the credit bound of
release 1.7 (sections Resets and Full rate). ``fde_engine`` presents:

=================  ===========================================================
Item               ``fde_engine``, release 1.7
=================  ===========================================================
outline            251.10 x 125.55 um, core 242.46 x 121.23 um (margins 4.32
                   um west and east, 2.16 um north and south), that of
                   release 1.3.1
signal pins        M4 on the die edge, 125 on the west edge and 37 on the
                   east edge, the shapes, places and order of release 1.3.1
supply straps      M7, north to south from die edge to die edge (0 to 125.55
                   um): 45 VSS straps at x = 6.320 + 5.4k um and 45 VDD
                   straps at x = 9.020 + 5.4k um (k = 0 to 44), 0.544 um wide,
                   on the centres of release 1.3.1's straps
companion straps   M7, of the same net and extent, 0.288 um wide, 0.184 um
                   east of each strap (centre 0.600 um east of the strap's
                   centre), except at the last VDD strap (x = 246.620 um);
                   89 VDD and 90 VSS shapes in all
feeds              the crossings of a uniform 10 um M8 grid (VSS 5 um above
                   VDD) at any offset, in R0 or MX, or the crossings of
                   release 1.3.1; the block drops at most 8.2 mV on VDD and
                   8.4 mV on VSS there
column ends        engines of release 1.7 in R0 and MX meet strap for strap,
                   net for net, at every seam (rule below)
=================  ===========================================================

For the derivative:

=================  ===========================================================
Item               ``fde_engine_1100_c65``
=================  ===========================================================
outline            234.36 x 117.18 um, core 225.72 x 112.86 um (margins 4.32
                   um west and east, 2.16 um north and south)
signal pins        M4 on the die edge: 125 on the west edge, 37 on the east
                   edge, in the order of release 1.3.1 (pin table of the
                   Integration notes)
supply pins        M7 straps from die edge to die edge, 0.544 um wide, 4.05 um
                   apart per net: 55 VDD from x = 8.345 um, 56 VSS from
                   x = 6.320 um
feeds              the crossings of a uniform 10 um M8 grid (VSS 5 um from
                   VDD) at any offset, in R0 or MX; the block drops at most
                   1.3% per rail there, the parent at most 0.7%
=================  ===========================================================

Column ends of ``fde_engine``. The straps and companions reach the north and
south die edges, so at the two ends of a column they end at a free edge. A
block that abuts either end of a column, and an engine of release 1.3.1 or 1.4
in the same column, must keep its own M7 clear of the strap ends by the M7
spacing rule, or meet them with straps of the same nets at the same x
(Colymbus-FDE engine plan, section Column ends). The straps of releases 1.3.1
and 1.4 stop 2.151 um inside their north and south edges, and no M7 shape of
either lies nearer an edge than 1.552 um (a signal wire by the south edge of
release 1.3.1), well beyond the M7 spacing rule.

Every input is sampled on the rising edge of its clock, and every output
changes only after a rising edge of its clock, except for the reset behaviour
given under Resets. The port budgets count from the clock edge as it reaches
the engine's registers, that is the edge at the clock port plus the mean
insertion delay (Integration notes, section Clocks). Inputs (``in_*`` and
``out_credit``) may arrive up to 0.6 ns after that edge, ``in_ready`` is valid
0.55 ns before the next edge, and ``out_*`` outputs are valid 0.68 ns before
the next edge.

Input port
----------

A beat is transferred on an ``fe_clk`` edge where ``in_valid`` and ``in_ready``
are both high. Beats are grouped into units of exactly 16 beats. The first beat
of a unit has ``in_sob`` high, and its ``in_pkt`` gives the kind of unit: 0 for
a block, 1 for a packet. ``in_sob`` of the other 15 beats must be low, and their
``in_pkt`` is ignored.

For a block, beat ``b`` (0 to 15) carries samples ``4b`` to ``4b+3`` of the
block. Sample ``j`` of the beat (0 to 3) has its real part in
``in_data[20j+9:20j]`` and its imaginary part in ``in_data[20j+19:20j+10]``,
both signed two's complement.

``in_ready`` is driven straight from a flip-flop. Once the first beat of a unit
has been transferred, ``in_ready`` stays high until the 16th beat of that unit
has been transferred, unless a reset intervenes. ``in_ready`` may fall only
after the last beat of a unit. The input buffer holds four units; a unit is
visible to the core only once all 16 of its beats are in.

Framing errors
~~~~~~~~~~~~~~

* A beat with ``in_sob`` high while a unit is partly received ends that unit:
  the partial unit is discarded, the beat starts a new unit, and the
  FIFO-error flag is set.
* A beat with ``in_sob`` low while no unit is in progress is discarded, and the
  FIFO-error flag is set.

Configuration packets
---------------------

A packet is a unit with ``in_pkt`` high on its first beat. Beat 0 carries the
header in ``in_data[79:56]``. Bits not named below are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Type
     - Header fields
     - Payload
   * - 1 settings
     - [79:76] = 1, [75:72] step code
     - beat 1 ``in_data[63:0]`` is the mask, bit ``k`` high passes bin ``k``;
       step code 0 stops adaptation
   * - 2 phase
     - [79:76] = 2, [75] half ``h``, [74] commit
     - beat ``b``: ``in_data[27:0]`` is the entry of bin ``32h+2b`` and
       ``in_data[55:28]`` the entry of bin ``32h+2b+1``
   * - 3 taps
     - [79:76] = 3, [75:74] quarter ``q``
     - beat ``b``: ``in_data[45:0]`` is the tap of bin ``16q+b``
   * - 4 status
     - [79:76] = 4, [75] keep
     - none

A phase entry holds the real part in bits [13:0] and the imaginary part in bits
[27:14], each signed with 12 fractional bits (1.0 is 4096). A tap holds the real
part in bits [22:0] and the imaginary part in bits [45:23], each signed with 20
fractional bits (1.0 is 1048576). Any other type is a bad packet: it sets the
bad-packet flag and changes no setting.

Packets are applied in stream order with blocks: every block ahead of a packet
uses the old settings, and every block after it the new ones. Each packet takes
one slot. Units are admitted in stream order, so a packet that must wait holds
back every unit behind it, and the slots in between are bubbles. In the table,
P is the slot of the packet.

=========  =====================================================================
Type       Behaviour
=========  =====================================================================
settings   The step code is copied into every block admitted after the packet,
           which uses it for its own tap update. The mask is used by every block
           after the packet. A second settings packet is admitted in slot P + 2
           at the earliest.
phase      Writes the shadow page of one half. With commit set, the shadow page
           becomes active for every later block, and the old active page becomes
           the shadow page. Without commit, the active page is unchanged. A
           complete new table therefore takes two packets, the second with
           commit. Any packet that follows a phase packet is admitted in slot
           P + 3 at the earliest. Blocks follow it without a wait.
taps       Admitted in slot b + 8 at the earliest, where b is the slot of the
           last block ahead of it, whether that block adapts or not. It then
           writes 16 taps, which every later block uses. The waits of P + 2 and
           P + 3 hold when an input reset cancels the packet, and the wait of
           b + 8 when it cancels the block.
status     Returns the status message. With keep low it then clears the sticky
           flags, and with keep high it leaves them set, so that several hosts
           can poll status without losing each other's events.
=========  =====================================================================

A packet is admitted only when the output has room for its status message.

The engine has no other configuration registers. Its state is set as follows.

==================  ================  ==========================================
State               After core reset  Changed by
==================  ================  ==========================================
step code           0                 settings packet
mask                all bins pass     settings packet
active phase page   page 0            phase packet with commit
phase pages 0, 1    1 + 0j            phase packet, shadow page only
taps                1 + 0j            taps packet, tap update of every block
                                      with a nonzero step code
flags               clear             events, status packet with keep low
packet count        0                 every packet that is not cancelled
loop latency        0                 every block that adapts
slot count          0                 every slot
==================  ================  ==========================================

Status message
~~~~~~~~~~~~~~

Every packet, bad ones included, returns one status message of two beats, in
stream order with the symbols: after the symbols of every block ahead of the
packet and before those of every block after it. Both beats have
``out_status`` high, and the first has ``out_sob`` high.

=======  =========  ======================================================
Word     Bits       Content
=======  =========  ======================================================
0        [31:28]    packet type as received
0        [27]       1 for a bad packet
0        [26]       saturation flag
0        [25]       FIFO-error flag
0        [24]       bad-packet flag
0        [23:16]    packets from the core reset up to and including this
                    one, in stream order, modulo 256
0        [15:0]     loop latency of the last block that adapted, in core
                    cycles; 0 before the first
1        [31:0]     slot number of the packet's own slot, modulo 2^32
=======  =========  ======================================================

The flags are sticky. Word 0 of the message of a packet whose slot starts at
core cycle S is formed in cycle S + 164, and the two words are written to the
output buffer in cycles S + 165 and S + 166. The message reports every event of
cycle S + 163 or earlier. Only a status packet with keep (header bit [75]) low
clears the flags: it clears the events that its message reported and keeps
those from S + 164 on, so an event in cycle S + 164 is reported by the next
message. A status packet with keep high returns the same message as one with
keep low and leaves every flag as it is.

An output reset meets a status packet at the same cut. If the core half of the
output FIFO first flushes in cycle S + 163 or earlier, the message is never
written and the packet clears nothing. If it first flushes in cycle S + 164 or
later, a status packet with keep low has already cleared the flags, even where
the flush then loses its message.

Each event falls in one core cycle, given below from the start S of the slot of
its unit.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Event
     - Flag
     - Cycle
   * - time sample pair n (y[n], y[n+32]) clipped at the IFFT output
     - saturation
     - S + 110 + n
   * - tap of pair m clipped in the update
     - saturation
     - S + 221 + m
   * - packet of an unknown type
     - bad-packet
     - S + 8, reported by its own message unless a status packet with keep
       low in one of the four slots before reports and clears it first. One
       with keep high there reports it too and leaves it set. A packet that an
       input reset cancels sets no flag.
   * - framing error
     - FIFO-error
     - the cycle that starts at the third or fourth ``core_clk`` edge after the
       ``fe_clk`` edge that took the beat

Pair ``m`` is the pair of bins ``r5(m)`` and ``r5(m) + 32`` (Colymbus-FDE
engine plan, section Pipeline). The packet count counts every packet whose slot
was not cancelled by an input reset, including those whose message an output
reset dropped. The loop latency comes from the last block whose last tap write
(S + 252) fell before the message's cycle S + 164.

Output port
-----------

A block returns 6 beats: beat ``b`` holds symbols ``4b`` to ``4b+3`` of the
block, symbol ``j`` of the beat in ``out_data[8j+7:8j]``. The first beat has
``out_sob`` high and ``out_status`` low. Symbol ``i`` (0 to 23) of a block is
taken at time sample ``16+2i``. A symbol byte holds the decision in bits [7:6]
(0 for the lowest level to 3 for the highest) and the soft value in bits [5:0]
(signed), as defined in the plan. ``out_sob`` and ``out_status`` are low
while ``out_link_up`` is low.

The engine presents a beat (``out_valid`` high for one cycle) only when it
holds a credit. ``out_credit`` gives one credit at each ``fec_clk`` edge where
it is high and ``out_link_up`` was already high before that edge. A credit in
the last cycle before ``out_link_up`` rises is therefore ignored, and one in the
first cycle with ``out_link_up`` high counts. The receiver grants its whole pool
by returning that many credits after each rise of ``out_link_up``, and returns
one credit for each beat that it has taken. It returns no credit while
``out_link_up`` is low, and drops its own credit state when ``out_link_up``
falls. The engine holds at most 991 credits, and a credit that arrives while it
holds 991 is ignored.

``out_link_up`` is low while the output logic or the core is in reset, and for
64 ``fec_clk`` cycles after the output reset ends. A credit that was in flight
when the link fell therefore arrives while it is low and is ignored, provided
the receiver returns every credit within 64 cycles.

Full rate
~~~~~~~~~

The engine keeps full rate (one block in every slot) when the receiver grants a
pool of at least 16 credits and returns each credit at most 30 ``fec_clk``
cycles after it takes the beat. Any pool of at least 16 credits is allowed, and
credits beyond the 991 that the engine holds are ignored. The pool is derived in
the plan (section Credit pool). With a smaller pool or a slower return, blocks
are admitted less often and no beat is lost.

Flow control inside the engine
------------------------------

Units are admitted in stream order, one at a slot boundary. A unit is admitted
when it is whole in the input buffer, the core has read its first beat, no wait
under Configuration packets holds it, and the output has room for everything
that it will write (6 beats for a block, 2 for a packet). The core sees a unit
whole on the second or third ``core_clk`` edge after the ``fe_clk`` edge that
follows its 16th beat. Once the unit ahead has been admitted, the core reads the
first beat in the first cycle from then on in which regfile 0 of the input
buffer is free (second table under Where requests meet), but no later than
cycle 29 of a slot. A unit whose first beat is read later waits for the next
boundary. A slot with no admitted unit is a bubble, and after admission nothing
in the core stalls.

Room is 32 plus the credits counted since the core half of the output FIFO left
reset, minus every beat reserved since then and not given back by a cancelled
unit. The room of a unit is reserved in the first cycle of its slot. While the
core half is in reset, room is zero and no unit is admitted.

The place of a unit in the input buffer is freed after the core has issued its
last read, at S + 31 for a block, S + 15 for a taps packet, S + 79 for a phase
packet and S + 0 for the other packets. Places are freed in stream order, so a
phase packet also holds the places of the units behind it until S + 79.

Tap loop
--------

The tap update from a block admitted in slot ``s`` is used by every block
admitted in slot ``s+6`` or later, and by no block before. Slots are counted
whether they hold a block, a packet or a bubble. A block updates the taps with
the step code that was in force when it was admitted; with code 0 it does not
update them. The loop latency of a block is measured from its first read from
the input buffer to the write of its last tap, and reported in the status
message; it is at most 257 core cycles.

Resets
------

Each reset is active low and asynchronous to every clock. Each FIFO has one
half in each of the two domains that it joins: the input FIFO an fe half
(capture, framing, ``in_ready``) and a core half (admission and reads), the
output FIFO a core half (writes, room) and an fec half (reads, credits,
``out_valid``, ``out_link_up``). A half is cleared at once by the reset of its
own domain. The reset of the other domain reaches it only through a two-flop
synchronizer on its own clock, so it then flushes on one of its own clock
edges. The core half samples the port reset, and the port half samples the
core half's reset, so the port half always leaves reset after the core half.
The rest of the core resets synchronously from ``core_rst_n``, which is
asserted at once and released after two ``core_clk`` edges.

=============  ====================================================================
Reset          What it does alone
=============  ====================================================================
core_rst_n     Drops every admitted unit, flushes both FIFOs, clears the flags,
               the packet and slot counts and the loop latency, sets the step
               code to 0, the mask to all bins and the active phase page to
               page 0. The core halves of both FIFOs clear at once, the fe half
               on the second or third ``fe_clk`` edge after ``core_rst_n`` falls
               and the fec half on the second or third ``fec_clk`` edge. After
               release the engine writes the default taps (1 + 0j), both phase
               pages (1 + 0j), and admits no unit until that is done (128
               cycles). Slot 0 starts one ``core_clk`` cycle after the release,
               and the first unit can be admitted in slot 4.
fe_rst_n       Flushes the input FIFO: the fe half at once, the unit being
               received included, and the core half on the second or third
               ``core_clk`` edge after ``fe_rst_n`` falls. A unit being read by
               the core when the core half flushes is cancelled: it returns no
               symbols or status, updates no taps and changes no setting,
               except that a cancelled phase packet may leave part of its
               shadow half written (the active page is never touched, so a
               table is loaded again after an input reset). A cancelled block
               still passes through the transforms and can set the saturation
               flag. Taps, phase, mask, step code and flags are kept.
fec_rst_n      Flushes the output FIFO and the credit count: the fec half at
               once and the core half on the second or third ``core_clk`` edge
               after ``fec_rst_n`` falls. Every unit admitted before the core
               half flushes writes nothing more to the output, but its blocks
               still update the taps with their step code and can set the
               saturation flag, and its configuration packets still apply.
               Whether its status packets clear the flags is given under
               Status message. Units behind them
               wait in the input FIFO until the core half leaves reset. Taps,
               phase, mask, step code and flags are kept.
=============  ====================================================================

The port outputs change only after a rising edge of their own clock, except
where their own domain's reset clears them:

=============  ====================================  ====================================
Reset          ``in_ready``                          ``out_valid``, ``out_link_up``
=============  ====================================  ====================================
fe_rst_n       low at once, without a clock edge     unchanged
fec_rst_n      unchanged                             low at once, without a clock edge
core_rst_n     low from the second or third          low from the second or third
               ``fe_clk`` edge after it falls.       ``fec_clk`` edge after it falls
               Until then it can still rise.
=============  ====================================  ====================================

Both stay low while the half behind them is in reset. After the last of the
resets rises, the core half of a FIFO leaves reset on the second or third
``core_clk`` edge and the port half two or three edges of its own clock after
that. ``in_ready`` can then rise, and ``out_link_up`` rises 64 ``fec_clk``
cycles after the fec half leaves reset.

While ``core_rst_n`` takes hold, the ports can still move data on up to three
edges of their clock:

* Beats that the input port takes between the fall of ``core_rst_n`` and the
  fall of ``in_ready`` are dropped, with every other unit accepted before the
  reset.
* Up to three beats of units admitted before the reset can be presented between
  the fall of ``core_rst_n`` and the fall of ``out_valid``, each against a credit
  that the receiver granted. Such a unit can be cut short when ``out_link_up``
  falls, and the receiver drops a partial unit with its credit state.

A framing error seen less than three ``core_clk`` cycles before ``fe_rst_n``
falls may not set the FIFO-error flag. Credits returned while ``out_link_up`` is
low are ignored, as under Output port.

Each reset must stay low across at least three rising edges of every clock that
brings it into a FIFO half through a synchronizer. The first edge can find the
synchronizer metastable, the second captures the reset and the third passes it
out, so the far half has flushed before the reset rises and before either half
starts again. A domain's own reset clears its half at once and needs no edge of
its own clock.

=============  ==========  ==========  ==========
Reset          core_clk    fe_clk      fec_clk
=============  ==========  ==========  ==========
core_rst_n     3           3           3
fe_rst_n       3           --          --
fec_rst_n      3           --          --
=============  ==========  ==========  ==========

The resets may fall and rise in any order and overlap in any way, provided each
meets its own minimum length. The first transfer after a reset may come in the
first cycle in which ``in_ready`` is high again, and the first credit in the
first cycle in which ``out_link_up`` is high.

Where requests meet
-------------------

The first table covers what can be seen at the ports. Times are core cycles
from S, the first cycle of the slot P of the unit named first in the row, so
slot P + k starts at S + 32k. One unit is admitted per slot, and a slot never
holds two units.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two packets back to back
     - They take consecutive slots, each with its own message in stream order,
       except for the waits given under Configuration packets.
   * - Settings packet against the blocks around it
     - The step code changes at S + 9 and is copied into each block at its
       admission, so the first block after the packet adapts with the new code.
       The mask changes at S + 54. The block of slot P - 1 reads its last mask
       bit at S + 52 and a block of slot P + 1 its first at S + 85, so the first
       block after the packet is the first with the new mask.
   * - Settings packet behind a settings packet
     - Admitted in slot P + 2 at the earliest. Its mask reaches the holding
       register at S + 66, after the first mask took effect at S + 54.
   * - Phase packet against the blocks around it
     - The packet writes entry e of its half of the shadow page at S + 53 + e,
       in its own per-bin window, where no block reads the phase table. With
       commit the active page changes at S + 84. The block of slot P - 1 reads
       its last entry at S + 52 and a block of slot P + 1 its first at S + 85,
       so the first block after the packet uses the new page.
   * - Packet behind a phase packet
     - Admitted in slot P + 3 at the earliest, because the phase packet reads
       its beats from the input buffer at S + 48 to S + 79. Blocks read in the
       cycles that it leaves free and follow without a wait.
   * - Taps packet behind a block
     - Admitted in slot b + 8 at the earliest, b the slot of the block. If that
       block adapts, its last tap write is at S - 4. The packet writes its 16
       taps at S + 20 to S + 35 and a block of slot P + 1 reads its first tap at
       S + 85, so every block after the packet uses its taps, and the other 48
       taps as the updates left them.
   * - Tap update against a tap read of one bin
     - The update of the block of slot P writes the tap of pair m at
       S + 221 + m. The block of slot P + 5 reads it at S + 213 + m, 8 cycles
       before, and the block of slot P + 6 at S + 245 + m, 24 cycles after. The
       update of slot P + 1 reads it at S + 249 + m. A read and a write of one
       tap never fall in one cycle.
   * - Status message against symbols
     - The message is written at S + 165 and S + 166. The block of slot P - 1
       writes its last beat at S + 148 and a block of slot P + 1 its first at
       S + 188 (block beats at S + 156, 164, 165, 166, 172 and 180 of their own
       slot), so the message follows the symbols of every block ahead and
       precedes those of every block after.
   * - Status packet against a flag event
     - An event up to cycle S + 163 is in the message. A status packet with
       keep low clears it, and one with keep high leaves it set for the next
       message. An event in cycle S + 164 or later is kept by either and
       reported by the next message only. A set and a clear in one cycle leave
       the flag set.
   * - Unit cut by a framing error
     - Dropped whole, with no output, no setting and no packet count. The
       beat with ``in_sob`` high starts the next unit, block or packet, which
       is received and applied as usual. The FIFO-error flag is set.
   * - Beats without a unit
     - Dropped, and the FIFO-error flag is set. The next beat with ``in_sob``
       high starts a unit.
   * - Input FIFO full
     - ``in_ready`` stays low until a place is freed, and never falls inside a
       unit.
   * - Input FIFO empty
     - The slot is a bubble.
   * - Output FIFO full
     - Cannot happen, because room is reserved at admission.
   * - Credits against ``out_link_up``
     - Ignored while ``out_link_up`` is low, the cycle before it rises included.
       A credit in the first cycle with ``out_link_up`` high counts.
   * - Credit against ``fec_rst_n``
     - The credit count clears at once with ``out_link_up``, so a credit taken
       at the last edge before ``fec_rst_n`` falls is lost with the rest. The
       core half flushes on the second or third ``core_clk`` edge and admits
       nothing until it leaves reset, with room 32.
   * - Unit against ``fec_rst_n``
     - A unit admitted before the core half flushes writes nothing more to the
       output. A status packet with keep low caught this way still clears the
       flags unless the flush comes before its message is formed (section
       Status message). A unit whose slot starts in the first cycle of the
       flush is admitted before it, and its output is lost. A unit that is
       whole in the input FIFO while the core half is in reset waits, and is
       admitted in the first slot that starts on or after the third
       ``core_clk`` edge after the core half leaves reset.
   * - ``fe_rst_n`` against a unit being read
     - Let F be the first cycle in which the core half of the input FIFO is
       flushed, and S the start of the unit's slot. An admitted unit is
       cancelled when F is no later than S + 34 for a block, S + 17 for a taps
       packet, S + 81 for a phase packet and S + 2 for any other packet, and
       runs to the end otherwise. A unit whose slot starts in cycle F is
       admitted, and then cancelled. Units not yet admitted are dropped with
       the FIFO.
   * - Core reset against a beat at the input port
     - The beat is dropped with its unit, even when it is taken before
       ``in_ready`` falls.

Inside the core, several requests share one memory, port or register. None of
these is visible at the ports, and each is kept apart by the slot schedule
below. P is the slot of the unit that uses the resource first.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Resource
     - Use
   * - input buffer write against read
     - A unit is visible to the core only after its 16th beat is written, and
       its place is written again only after it is freed (Flow control inside
       the engine).
   * - input buffer read ports
     - A block reads regfile 0 in cycles 0, 1, 4, 5 and so on of its slot and
       regfile 1 in the others. The phase packet of slot P reads its beats at
       S + 48 to S + 79 from the regfile that the blocks of slots P + 1 and
       P + 2 leave free. The first beat of the next unit is read in a free
       cycle of regfile 0 no later than slot cycle 29. Where the phase packet
       and a block read in the same cycles, regfile 0 has no free cycle: with a
       block in slot P + 1, the unit for slot P + 2 must be seen whole by cycle
       15 of slot P + 1, and with a block in slot P + 2, the unit for slot
       P + 3 by cycle 27 of slot P + 2. A settings packet reads regfile 0 in
       cycle 0 of its slot, and a taps packet in cycles 0 to 15. Other packets
       and bubbles leave it free.
   * - tap memories, write port
     - Shared by the tap update, the taps packet and the default writes, which
       never fall in one cycle.
   * - tap memories, read against write
     - See the row on tap updates above. The update reads its own copy at
       S + 217 + m, 28 cycles after the write by the block of slot P - 1.
   * - phase table (single port)
     - A block reads at S + 53 + m. A phase packet writes in its own window
       S + 53 to S + 84, and the default writes end before the first admission.
   * - spectra (single port)
     - The block of slot P writes U of pair m at S + 58 + m and its update reads
       it at S + 213 + m. A write of pair m' and a read of pair m in one cycle
       have m - m' = 32k - 155, an odd number, so they use different banks
       (parity of the pair). The block of slot P + 8 reuses the addresses from
       S + 314.
   * - discard memories (single port)
     - The block of slot P writes its bank (slot parity) at S + 110 to S + 141
       and reads it at S + 142 to S + 173. The block of slot P + 2 writes the
       bank from S + 174.
   * - error memories (single port)
     - The block of slot P writes its bank at S + 146 to S + 160 and reads it at
       S + 178 to S + 192. The block of slot P + 2 writes the bank from S + 210.
   * - output buffer write port
     - Block beats and message words fall in different cycles (row on status
       message against symbols).
   * - room count
     - Reserved at S + 0 of each slot, released when an input reset cancels a
       unit, cleared by the flush of an output reset.
