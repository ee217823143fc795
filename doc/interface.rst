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
core_clk           in   1      --          datapath clock, 1.000 ns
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

Every input is sampled on the rising edge of its clock, and every output
changes only after a rising edge of its clock, except for the reset behaviour
given under Resets. Input setup is 0.6 ns after the clock edge at the port
(``in_*`` and ``out_credit``), ``in_ready`` is valid 0.55 ns before the next
edge, and ``out_*`` outputs are valid 0.68 ns before the next edge.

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
     - [79:76] = 4
     - none

A phase entry holds the real part in bits [13:0] and the imaginary part in bits
[27:14], each signed with 12 fractional bits (1.0 is 4096). A tap holds the real
part in bits [22:0] and the imaginary part in bits [45:23], each signed with 20
fractional bits (1.0 is 1048576). Any other type is a bad packet: it sets the
bad-packet flag and changes no setting.

Packets are applied in stream order with blocks: every block ahead of a packet
uses the old settings, and every block after it the new ones. Each packet takes
one slot. What each type costs in slots, and where it can meet other traffic:

=========  =====================================================================
Type       Behaviour
=========  =====================================================================
settings   The mask takes effect for the next block. The step code travels with
           every later block, which uses it for its own tap update. A second
           settings packet waits until the mask of the first has taken effect
           (at most 3 slots).
phase      Writes the shadow page of one half. With commit set, the shadow page
           becomes active for every later block, and the old active page becomes
           the shadow page. Without commit, the active page is unchanged. A
           complete new table therefore takes two packets, the second with
           commit. A packet that follows a phase packet waits up to two slots.
taps       Waits until no earlier block is left in the pipeline, up to and
           including its tap update (at most 8 slots), then writes 16 taps. The
           taps are used by every later block.
status     Returns the status message and then clears the sticky flags.
=========  =====================================================================

A packet is admitted only when the output has room for its status message.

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
0        [23:16]    packet count since the core reset, modulo 256, this one
                    included
0        [15:0]     loop latency of the last block that adapted, in core
                    cycles; 0 before the first
1        [31:0]     slot number of the packet's own slot, modulo 2^32
=======  =========  ======================================================

The flags are sticky. The message of a packet whose slot starts at core cycle
S is written at S + 164 and reports every event before that cycle. Only a
status packet clears the flags: it clears the events that its message reported
and keeps those from S + 164 on. The
saturation flag is set when a time sample saturates at the IFFT output or a tap
saturates in its update. The FIFO-error flag is set by a framing error. The
bad-packet flag is set by a packet of an unknown type.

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
holds a credit. Credits are counted from ``out_credit``: each cycle in which it
is high while ``out_link_up`` is high gives one credit. The receiver grants its
whole pool by returning that many credits after each rise of ``out_link_up``,
and returns one credit for each beat that it has taken. It returns no credit
while ``out_link_up`` is low, and drops its own credit state when
``out_link_up`` falls.

``out_link_up`` is low while the output logic or the core is in reset, and for
64 ``fec_clk`` cycles after the output reset ends. A credit that was in flight
when the link fell therefore arrives while it is low and is ignored, provided
the receiver returns every credit within 64 cycles.

Full rate
~~~~~~~~~

The engine keeps full rate (one block in every slot) when the receiver grants a
pool of at least 16 credits and returns each credit at most 30 ``fec_clk``
cycles after it takes the beat. The pool is derived in the plan (section Credit
pool). With a smaller pool or a slower return, blocks are admitted less often
and no beat is lost.

Flow control inside the engine
------------------------------

A unit is admitted at a slot boundary when it is whole in the input buffer and
the output has room for everything that it will write: 6 beats for a block, 2
for a packet. Room is 32 plus the credits counted since the link came up, minus
every beat reserved since then. After admission nothing in the core stalls.
A slot with no admitted unit is a bubble.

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
               cycles). The slot counter starts at slot 0 in the first cycle
               after the release, and the first unit can be admitted in slot 4.
fe_rst_n       Flushes the input FIFO: the fe half at once, the unit being
               received included, and the core half on the second or third
               ``core_clk`` edge after ``fe_rst_n`` falls. A unit being read by
               the core when the core half flushes is cancelled: it returns no
               symbols or status, updates no taps and changes no setting,
               except that a cancelled phase packet may leave part of its
               shadow half written (the active page is never touched, so a
               table is loaded again after an input reset). Taps, phase, mask,
               step code and flags are kept.
fec_rst_n      Flushes the output FIFO and the credit count: the fec half at
               once and the core half on the second or third ``core_clk`` edge
               after ``fec_rst_n`` falls. Every unit admitted before the core
               half flushes writes no output. Taps, phase, mask, step code and
               flags are kept.
=============  ====================================================================

The port outputs change only after a rising edge of their own clock, except
where their own domain's reset clears them:

=============  ====================================  ====================================
Reset          ``in_ready``                          ``out_valid``, ``out_link_up``
=============  ====================================  ====================================
fe_rst_n       low at once, without a clock edge     unchanged
fec_rst_n      unchanged                             low at once, without a clock edge
core_rst_n     low from the second or third          low from the second or third
               ``fe_clk`` edge after it falls        ``fec_clk`` edge after it falls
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

================================  ==================================================
Case                              Outcome
================================  ==================================================
Tap read against tap update       Never in the same cycle on one address; the write
                                  of a bin falls 8 cycles after the read by the block
                                  five slots later, and 24 before the read by the
                                  block six slots later.
Settings against blocks in        Blocks ahead keep the old mask and step code,
flight                            blocks after get the new ones.
Taps packet against pending       The packet waits until every earlier block has
updates                           written its update.
Status against symbols            The status message follows the symbols of every
                                  block ahead of the packet.
Input FIFO full                   ``in_ready`` stays low until a unit is freed.
Input FIFO empty                  The slot is a bubble.
Output FIFO full                  Cannot happen: room is reserved at admission.
Credits against out_link_up       Credits are ignored while out_link_up is low.
Port reset against a unit being   The unit is cancelled when the core half flushes
read                              while one of its reads can still be cleared.
Core reset against a beat at the  The beat is dropped with its unit, even when it is
input port                        taken before ``in_ready`` falls.
================================  ==================================================
