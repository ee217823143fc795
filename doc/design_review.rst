Design review
=============

The plan was read against the requirements by reviewers who had no part in it,
working concrete cases through it. Each row below is a fault that was shown with
a failing case, the fix that the plan took, and the test or run that now covers
it. Where the covering test is not yet written or not yet passing, the row says
so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - The IFFT gave ``y[n]`` and ``y[n+32]`` together, so time-ordered pairs
       from single-port discard memories needed two reads a cycle, and the
       error FFT could start only after ``e[62]``; the last tap landed at 268
       cycles.
     - high
     - The IFFT takes the forward FFT's bit-reversed pairs; the slicer takes
       ``y[16+i]`` beside ``y[32+i]``; each discard memory has one write slot
       and one read slot; ``q[32+n]`` goes to the error FFT directly and only
       ``q[16..31]`` waits in the error memory. Last tap at 252.
     - Access assertions in every single-port wrapper, on the workload run;
       the bench's ``loop_cycles`` figure.
   * - DR-02
     - A settings packet drained the pipeline for about 7 slots, so at 98.4%
       load the input fell behind for hundreds of slots.
     - medium
     - The mask and phase page have shadow copies that swap when the packet's
       slot reaches the per-bin stage; the step code travels with each block.
       Only a taps packet drains.
     - Bench run ``packets``: step-code change and page swap mid-stream at
       98.4% load, every block checked with per-slot settings.
   * - DR-03
     - The spacing between a tap write and the per-bin read of that tap was 2
       to 9 cycles and moved with unit latencies, so D could change from 6 to
       5.
     - medium
     - D = 6; the write follows the per-bin read of the same bin by exactly 168
       cycles; the error block's alignment delay holds it.
     - Tap-wrapper assertion on read and write of one word in a cycle; bench
       run ``tapstep``.
   * - DR-04
     - 32 output words alone throttle admission to about 5 blocks in 6 slots
       unless the receiver grants enough credits; the grant was not stated.
     - low
     - The interface states the smallest pool and longest return for full
       rate: 16 credits and 30 fec cycles (plan, section Credit pool).
     - Bench runs ``workload`` (16 credits, 30 cycles) and ``credits`` (2
       credits lose nothing).
   * - DR-05
     - A reset of one domain reached the other only through a synchronized
       status bit, so beats were accepted during reset and stale pointers could
       admit a garbage block.
     - high
     - Each FIFO has one reset, the AND of both domains' resets, asserted
       asynchronously on both sides; ``in_ready``, ``out_valid`` and
       ``out_link_up`` fall at once. Replaced by the per-half resets of SR-7.
     - Bench run ``resets`` with a monitor on every transfer during reset;
       proofs of both FIFOs with free synchronizer delays and the per-half
       resets (tests/formal).
   * - DR-06
     - Status beats were not counted in output room; with credits withheld,
       three status packets after five blocks overran the FIFO.
     - high
     - Status messages have a fixed length of two beats, reserved at admission
       like a block's six.
     - Bench run ``credits``: credits withheld, 5 blocks then 3 packets, all in
       order with the FIFO-error flag clear.
   * - DR-07
     - An fec reset alone zeroed the engine's credits while the receiver kept
       its own count, so the output hung for good.
     - high
     - New output ``out_link_up``; the receiver grants its whole pool after
       each rise, and credits are ignored while it is low.
     - Bench run ``linkup``: fec reset while idle, then 10 blocks through a
       receiver that returns credits only for beats it took.
   * - DR-08
     - Room added the FIFO's free words and the unused credits, two buses
       synchronized apart, so room could read one too high.
     - medium
     - Only the monotonic credit total crosses; room is 32 plus credits minus
       beats reserved.
     - Proofs of the output FIFO with 2- and 3-cycle synchronizers
       (tests/formal): room, credits and pointers decide by induction; "no
       write meets a full FIFO" still fails its induction step and is a listed
       miss (``formal_fifo_proofs``); bench run ``credits``.
   * - DR-09
     - ASAP7's scan flops have no reset pin and its asynchronously cleared flop
       has no scan twin.
     - medium
     - Most logic resets synchronously; only the FIFO group named in the plan
       uses DFFASRHQNx1, outside the chains, listed with the reason.
     - Equivalence after the scan swap; bench run ``resets``; the floorplan and
       scan check lists the excluded flops.
   * - DR-10
     - core_clk insertion with a root mux, a 190 um trunk, 12,000 flops and
       clock gates came to 400 to 450 ps against 350 ps.
     - high
     - Insertion budget by part (plan, section Clock tree budget); LVT clock
       cells; one clock gate in the datapath.
     - The project's skew and insertion script at SS, TT and FF on the routed
       layout, over every register, latch and macro clock pin. With the macro
       pins held off the tree builder they missed (385.7 ps, 205.3 ps at SS,
       run r11-signoff); as sinks of the builder, with the roots beside the
       ports and wide trunks, core_clk reads 323.2 ps and 22.3 ps at SS (runs
       r16-route to r20-signoff).
   * - DR-11
     - One macro column stacked to 205 um in a 97 um outline, or a row put two
       128x64 pin edges face to face.
     - medium
     - Two macro columns, MY west and R0 east, pin edges facing a logic strip;
       room for hold buffers at each pin edge.
     - The floorplan script and the CI floorplan check (orientation, pin-edge
       direction); global route of the first placement.
   * - DR-12
     - The IR check fed every M7 strap, which hid the drop of a regfile at the
       stock M5 pitch.
     - medium
     - Sources at the parent's M8 crossings; M5 at about 2 um over every
       macro. The first routed grid read 6.2% with a 20 um parent pitch, so the
       parent pitch became 10 um and M5 was halved (plan, section Floorplan
       and power).
     - ``signoff run`` check ir on the routed layout (runs r05-signoff and
       r07-signoff).
   * - DR-13
     - The outline was sized from pre-scan cells, so placement would start near
       60%.
     - low
     - Starting utilization counts the scan-swapped netlist.
     - The CI floorplan check reads utilization from the placed database.
   * - DR-14
     - ``set_max_delay 0.5`` with ``-ignore_clock_latency`` bounds each bit from
       its own launch clock, so 560 ps of bit-to-bit skew passes.
     - low
     - Pointer and credit buses take 0.3 ns, launch flops and synchronizers
       placed together; the skew script adds clock arrivals.
     - The project's Gray-bus skew script at SS and FF on the routed database:
       123.9 ps at most (run r11-signoff).

Second review
-------------

A second reading of the plan against the requirements found six more cases.
All six held for the plan as it then stood. SR-7 was found later in the reset
scheme that SR-1 left in place.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - With the FIFO pointers cleared asynchronously, a core edge between the
       clear of the read pointer and of the synchronized write pointer sees a
       whole unit that does not exist, and admits it.
     - high
     - The core-side pointers, the admission request and the read sequence are
       cleared by the same asynchronous group, and a unit admitted in that race
       is cancelled. The ports keep their asynchronous fall (DR-05), since no
       port may accept a transfer while the logic behind it is in reset; the
       neighbour then loses a beat of a unit that the reset discards anyway.
     - Bench run ``resets``; the input FIFO's reset, control and data proofs
       decide by induction with free synchronizer delays. Superseded by SR-7,
       which removes the race.
   * - SR-2
     - 8 credits with a 30-cycle return allow at most 6 blocks in 7 slots.
     - medium
     - The interface states 16 credits for a 30-cycle return, from the whole
       time between reservation and counted credit (plan, section Credit pool).
     - Bench run ``workload`` at exactly 16 credits and 30 cycles.
   * - SR-3
     - The error-path clock gate, opened by the step-size token at the update,
       stopped the error FFT of the blocks in front of it.
     - medium
     - The step code travels with every block; the gate opens when a block with
       a nonzero code is admitted and closes after its last tap write. Slot
       control stays outside the gate.
     - Bench runs ``packets`` and ``workload``; datapath unit bench with the
       gate stopped and restarted.
   * - SR-4
     - A credit for an old beat, arriving just after ``out_link_up`` rose, was
       counted on top of the new pool.
     - medium
     - ``out_link_up`` stays low for 64 fec cycles after the output reset, and
       the receiver returns no credit while it is low.
     - Bench run ``linkup``; output unit bench (link-up after at least 64
       edges).
   * - SR-5
     - An fe reset in the middle of a block's read let the block continue with
       beats of another unit and update the taps from them.
     - high
     - The unit being read when the input FIFO is flushed is cancelled: no
       symbols, no status, no tap update, no setting changed.
     - Bench run ``resets``; control smoke bench (cancel disabled is caught).
   * - SR-6
     - A 64-bin phase page does not fit one 16-beat packet, and every packet
       swapped the pages, so a whole new table was never active.
     - medium
     - A phase packet writes one half (32 bins) of the shadow page; only a
       packet with the commit bit swaps the pages.
     - Bench run ``packets``; golden case (two phase packets, the second with
       commit).
   * - SR-7
     - The FIFO resets were the AND of two raw resets (``fe_rst_n & core_rst_n``,
       ``fec_rst_n & core_rst_n``), asserted asynchronously into flops whose
       own clock kept running, and ``core_rst_n`` cleared ``in_ready``,
       ``out_valid`` and ``out_link_up`` at any point of the ``fe_clk`` or
       ``fec_clk`` cycle, into neighbours that were running. Its metastability
       was argued, not shown.
     - high
     - Each FIFO half clears at once only on its own domain's reset and takes
       the other domain's through a two-flop synchronizer on its own clock;
       the port half samples the core half's reset, so it starts last. The port
       outputs change only on their own clock except on their own reset. The
       configuration unit sees a core half's flush in the cycle it clears the
       read sequence and cancels a block up to S + 34 and a packet up to two
       cycles after its last read. Minimum lengths are three edges of each
       clock that a reset crosses into (interface, section Resets).
     - Bench runs ``resets_fe``, ``resets_core`` and ``resets_fec``: each reset
       alone and all three together at their minimum lengths, the assertion
       swept over the slot, over an ``fe_clk`` beat and over the ``fec_clk``
       cycles of an output block, port monitors for a change away from the
       port's own clock edge; the random-start reset run ``random_start``. The
       one-cycle lead of a cleared pointer over the flush is argued from equal
       synchronizer depths; the simulations have no metastability.

Third review
------------

The changes of release 1.1 (the macro clock gates, the hold repair margins and
the scan order after the trees) were read in the same way, against the
requirements and the changed plan only. The reading showed six cases. Two were
faults of the design's text only, since the RTL or the flow already did what the
fix asks; the others are covered by the checks named below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TR-1
     - The plan let the error-path clock gate follow its enable alone, which is
       0 during a core reset, so the error path would never take its
       synchronous reset, and a tap write request frozen at 1 would rewrite a
       stale word through the ungated tap port.
     - high (text only)
     - The RTL already holds the gate's enable at 1 in reset and until the
       default taps are written, and ``scan_en`` opens it in shift; the plan
       now says so.
     - Bench run ``resets_core`` (the core reset at 22 positions and from an
       adapting state, with the default taps checked after it); the four-state
       reset simulation of the RTL and of the routed netlist (own checks).
   * - TR-2
     - The plan said that the macros stay gated in shift. With the gates' scan
       enable tied low, each gate follows the request that the shifted bits
       give, so the macros are clocked at random in shift.
     - medium
     - Each wrapper now gates its enables with ``scan_en`` ahead of the
       clock gate, so no macro is clocked in shift and the contents survive
       into capture. The plan and the integration notes say so.
     - The capture check of the own checks, which fails if any macro is
       clocked or any macro word changes while the chains of the routed
       netlist are loaded; the wrappers assert the same in the RTL.
   * - TR-3
     - The ECO stage pads to 8 ps on its own extraction, and sign-off reads
       macro inputs up to 7.3 ps worse, which leaves 0.7 ps if the pads' own
       routing loses more.
     - medium
     - Each ECO round routes, extracts again and is taken back if it loses, so
       the 8 ps hold on the extraction of the routed pads. On variant v6 of run
       r31-levers the ECO read +8.15 ps at FF and sign-off +6.9 ps at a
       spectra macro input.
     - The sign-off's slack check in every release run.
   * - TR-4
     - The clock tree figures of the plan came from run r17-route, before the
       macro clock gates, so the gates' delay at the macro pins was not
       measured.
     - medium
     - The budget table is measured again on the release run with the gates.
     - Own checks (``timing_ss_func``): skew and insertion over every sink.
   * - TR-5
     - The stages of the fec_clk column of the budget table added to 220.4 ps
       against a total of 249.2 ps.
     - low
     - The table is measured again from the stage-by-stage path of the latest
       sink of the release run.
     - Own checks (``timing_ss_func``).
   * - TR-6
     - The plan did not say whether a clock gate's own clock pin is a sink of
       the skew limit.
     - low
     - A gate's clock pin belongs to the clock path; skew and insertion are
       counted at the registers and macro pins behind it, in the own checks and
       in the Liberty view check alike.
     - Own checks; Liberty view check.

Fourth review
-------------

The change of release 1.3.1, the keep bit of a status packet in header bit [75],
was read in the interface against the RTL of the configuration unit and the
header's path through the input buffer, working fifteen cases through the RTL
cycle by cycle. Twelve of them matched the interface (each flag under a keeping
packet, a clearing packet behind a keeping one, events at S + 163 and S + 164, a
bad packet one to five slots behind a keeping packet, adjacent packets of either
keep, bit [75] on the other packet types, bits [74:72], the packet count, the
message words and their timing, a message that an output reset drops before its
cut, the field's value in block slots and its reset value), and each of them
that shows at the ports is exercised by the flag bench of the configuration unit
(``cfg_flags_tb``), the generated case ``keep`` or the bench runs ``malformed``
and ``linkup``. The other three are below: a rule that holds only in part, and
two cases that no test sends. None of them asks for a change to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - KR-1
     - A status packet with keep low clears the flags at S + 164 while its
       token's output enable is set, and a flush of the output FIFO's core half
       clears that bit only from the cycle after the flush first shows. With
       the first flush cycle at S + 164 or S + 165, the words go to the FIFO
       while it is in reset and are not taken, yet the flags are cleared. With
       the first flush at S + 166 or later, what was written is lost with the
       FIFO's contents unless it left the port before ``fec_rst_n`` fell. The
       interface says that a status packet whose message is dropped by an
       output reset clears nothing. Release 1.3 did the same, and a keeping
       packet is not affected. A simulation of the configuration unit alone
       (not kept) reported the FIFO-error flag in the next message with the
       first flush at S + 163, and cleared it with the first flush at S + 164
       to S + 167.
     - medium (text only)
     - The interface gives the cut. A status packet clears nothing when the
       core half of the output FIFO first flushes in cycle S + 163 or earlier,
       because its message is then never written. With keep low and a flush
       from S + 164 on, the flags are cleared and the message can still be
       lost in whole or in part. The RTL needs no change.
     - Flag bench of the configuration unit (``cfg_flags_tb``), scene with
       the first output flush at S + 163, S + 164, S + 165 and S + 166 of a
       clearing and of a keeping packet, each judged by the next message
       against the cut in the interface, section Status message. It fails on a
       copy of the unit that clears without the output enable (flush at
       S + 163) and on one that reads the output enable a cycle late (flush at
       S + 164).
   * - KR-2
     - A keeping packet cancelled by an input reset (first flush cycle no
       later than S + 2). The RTL gives it no message, no count and no clear,
       as it does a clearing packet, because the message and the clear both
       need the token's cancel bit low. This matches the interface, but no test
       sends such a packet. The flag bench has no input flush, the smoke bench
       sends only blocks across its resets, and the runs ``resets_fe``,
       ``resets_core`` and ``random_start`` build every status packet with
       keep low, where bit [75] was random before this change.
     - low
     - None to the interface or the RTL.
     - Bench run ``resets_fe``, which places a keeping status packet against
       an input flush from S + 2 (cancelled, no message) and from S + 3 (its
       message in its slot), and gives every other status packet a random keep
       bit, with the count, flags and slot count of each message checked by
       the scoreboard.
   * - KR-3
     - A core reset while a keeping packet is between admission and its
       message. The synchronous core reset clears the whole token array, keep
       bits included, and the flags, so the packet returns no message and its
       keep bit does not outlive the reset, as the interface gives for a core
       reset. No test sends a keeping packet across a core reset. The runs
       ``resets_core`` and ``random_start`` use keep low only, and the flag
       bench resets only at its start.
     - low
     - None to the interface or the RTL.
     - Bench runs ``resets_core`` and ``random_start``, which send a keeping
       status packet in a known slot across a core reset at S + 80 (no
       message) and give every other status packet a random keep bit.

Speed grade review
------------------

The plan for the 1.1 GHz grade (configuration ``fde_engine_1100``: core_clk at
0.909 ns on the same outline and cycle timing, both grades signed off together)
and its limits and testbench were read against the requirements, the plan and
release 1.3.1 before the work on the grade started. Rows SG-01 to SG-05 are
that reading. The plan's section Speed grade 1.1 GHz and the trial record
r43-trial were then read with the RTL of the worst units, and rows SG-06 on are
that second reading.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-01
     - The bench asserts a loop latency of exactly 252 cycles and fixed status
       and beat windows. A fourth register in the forward transform's
       multipliers (loop 253, still within 257) would fail it, so the forward
       multipliers, scaled from +25.3 ps at 1.0 GHz to about -66 ps at
       0.909 ns, would rest on Vt, sizing and restructuring alone.
     - high
     - The grade is release 1.3.1 cycle for cycle. Only arithmetic
       restructured inside a stage, registers moved within a stage, duplicated
       registers, and registers that the discard line-up or the spectra
       alignment absorbs are allowed. The trial decides per unit whether the
       forward transform and the per-bin stage close without a new cycle, and
       the work stops there if either does not.
     - Run r43-trial: resynthesized for 0.909 ns, the forward transform's
       worst endpoint has +22.8 ps and the per-bin stage's +21.9 ps at SS on
       the routed layout, with the RTL unchanged. The bench's runs of the
       grade at 0.909 ns (``make bench``, CI and the sign-off's bench).
   * - SG-02
     - Static drop scales with the current. The block read 1.20% at 153.6 mW,
       leaving the parent 0.80%; at about 169 mW it reads about 1.32%, and the
       worst feed offset (1.95% at 1.0 GHz) passes 2%. The macro power for the
       drop was the 1.0 GHz figure.
     - medium
     - The grade's limits scale the macro power for the drop by 1.1 (1.65 and
       2.75 mW). The feed offsets are measured again at the grade's power and
       the parent's share is stated for the grade. The claim that the die takes
       the grade unchanged is narrowed to its rows, pins and abutment.
     - Sign-off ``ir`` of the grade (1.28% VDD and 1.32% VSS in
       r44-release); ``make feeds`` on the grade's layout, where the offset of
       3.4 um reads 2.14% on VDD, over the limit (release notes, section
       Release 1.4, Known weaknesses).
   * - SG-03
     - An energy bound of 170 pJ per cycle lets an engine draw 187.0 mW at
       0.909 ns, and 132 engines then draw 24.69 W, 0.84% over the 24.48 W of
       144 engines at the 170 mW goal.
     - medium
     - The bound is 168.5 pJ per cycle (170 x 144 / 132 x 0.909), at most
       185.4 mW per engine.
     - Sign-off goals of the grade (154.84 pJ in r43-trial, 153.61 pJ in
       r44-release).
   * - SG-04
     - The bench runner read design.json only and appended
       ``+period_ns=1.0``, so the project's own bench runs, the random-start
       run among them, would test one RTL at 1.0 ns and never the grade at
       0.909 ns, nor the 1.0 GHz grade's RTL once the RTL of the main line
       moves on.
     - medium
     - The runner takes a grade's design file and reads its RTL and core_clk
       period from it; only the bench sources and cases are fixed.
     - The bench runs of both grades in CI (``make bench`` for the grade at
       0.909 ns, ``make bench-1.3.1`` for release 1.3.1 on its own RTL at
       1.0 ns).
   * - SG-05
     - The lock check wants an equal copy of every locked file, so a clean
       clone of 9b0f7b4 or 4355d64 beside today's limits fails it. A 1.0 GHz
       grade that took only its RTL from its commit would still pick up
       synthesis and flow settings changed for the new grade.
     - medium
     - The 1.0 GHz grade is built wholly from its release commit (RTL, SDCs,
       synthesis and flow settings, patch), and the main line runs only its
       sign-off. An older release is shown buildable by a rebuild compared by
       digest and figures with its release run, its lock check against the
       limits of its own release.
     - ``make release-1.3.1`` (digests of the signed-off DEF and netlist of
       r41-release) and the sign-off of ``fde_engine`` in the release run of
       1.4 against the figures of r41-release.
   * - SG-06
     - The section Credit pool left out about 6 fec cycles of the credit's
       chain (the Gray pointer, the read tag and ``out_valid``, the
       receiver's take, ``credit_in``, ``credit_total`` and ``credit_gray``).
       On a copy of the bench whose credit case takes the pool and the return
       delay as run options, a pool of 14 lost 6 of 48 slots and 15 kept full
       rate at both periods, so the smallest pool is 15, not 13. With 16
       credits full rate held for returns of up to 40 fec cycles at 1.0 ns and
       up to 35 at 0.909 ns. The interface's 30 cycles hold at both grades,
       with half the slack at 1.1 GHz, and the bench checks 16 credits with a
       30-cycle return only.
     - medium
     - The section Credit pool gives the chain stage by stage, a smallest pool
       of 15 and the return slack of each grade. The interface and the limits
       stay.
     - Credit-margin test (``make credits``, in CI): the bench's credit case
       at each grade's period with the pool and return delay varied, each case
       with its expected verdict, the failing ones judged by the full-rate
       message.
   * - SG-07
     - The parent's share of the 2% drop shrinks while each engine's current
       grows. At 1.0 GHz the parent may drop 5.58 mV on VSS; the trial reads
       9.23 mV for the block, which leaves 4.77 mV. A parent grid that just
       met the 1.0 GHz share drops about 6.19 mV over an engine drawing 1.109
       times the current, 15.4 mV in all, 2.20%. The sign-off's drop check
       feeds the block at ideal points and cannot see this.
     - medium
     - The plan's grade section and the Integration notes, section Power,
       give the parent's budget for the grade as a requirement, and say that
       a parent grid sized for the 1.0 GHz grade does not meet it.
     - Sign-off ``ir`` of the grade and ``make feeds`` on the grade's layout;
       the Integration notes' power figures taken from the grade's release
       run (r44-release: 168.99 mW, 1.10 times the current of release 1.3.1,
       so about 22% less resistance per engine).
   * - SG-08
     - The spare-cell rule takes a core_clk path with at least 85 ps as safe
       for a metal-only fix of about 60 ps. On the trial layout
       ``u_outbuf.reserved_total[8]`` and ``[9]`` have +48.8 and +51.9 ps (20
       stages from the slot counter through the reserve adder), against +119
       and +122 ps at 1.0 GHz. A fix on the room or reservation logic that
       fits the 1.0 GHz grade would leave about -11 ps here.
     - low
     - The plan's grade section lists these paths and asks that a metal-only
       change on them be timed before it is cut. No layout change.
     - ``scripts/setup_endpoints.py`` on the grade's signed-off layout: no
       endpoint of a control unit under +85 ps in r44-release (worst
       ``u_cfg.slot_count[31]`` at +102.6 ps); the grade's spare-cell check.
   * - SG-09
     - The crossing benches of the output and input buffers and the
       x-propagation bench clock core_clk at 1.0 ns only, and the FIFO proofs'
       notes give their clock rules for 1.000 ns against 1.5059 ns. The rules
       hold at the grade's ratio of 1.657, but nothing says so.
     - low
     - The unit benches take the core period as an option and run at both
       grades' periods; the proofs' notes give the ratio range their rules
       need and both grades' ratios.
     - Control suite in CI at 1.0 and 0.909 ns; the FIFO proofs on the
       grade's commit.
   * - SG-10
     - The trial record said that only the SDC's period changed, while the
       trial's clone also changed the design file's period, which set the
       period of the sign-off's bench, gate-level runs and power, and held a
       configuration written for the grade.
     - low
     - The record and the plan name the three changes and what each drives.
     - The corrected record r43-trial.

Compact derivative review
-------------------------

The plan for the compact derivative (configuration ``fde_engine_1100_c65``:
the 1.1 GHz grade's RTL at 65% starting utilization on a die of 234.36 x
117.18 um) was read against the parent's column of 33 engines before the work
started. Rows CD-01 and CD-02 are that reading. The plan's section Compact
derivative and the trial record r45-trial were then read against the
floorplan, power-grid, feed-point and floorplan-check scripts, the Makefile's
floorplan and spare sections, the feed sweep and the abutment check, and the
derivative's sign-off configuration and limits. Rows CD-03 on are that second
reading. The run record r46-layout, which the plan cites, was not in the
repository at the time and was not read. The view scripts and the LEF
abstract, the spare planner and the hold-buffer areas were not read either.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CD-01
     - The parent feeds a column of 33 engines at a pitch of 117.18 um from
       a uniform M8 grid with 10 um per net. The engines meet the grid at
       offsets that step by 7.18 um modulo 10, so the engines of each
       orientation see offsets no more than 0.76 um apart, and some engine sits
       at the worst offset. A block that takes 2% at every offset leaves the
       parent nothing. The grade's grid scaled to the derivative (16% less row
       area, about 19% more current per feed) gives about 1.5% at the nominal
       feeds and about 2.5% at the worst offset, at the north phase memory
       above the last nominal VSS feed. The sign-off's IR check at the nominal
       feeds cannot see it.
     - high
     - The block holds at most 1.3% per rail at every offset of such a grid
       (0.5 um steps, R0 and MX), and the parent keeps 0.7%. The grid is
       designed to that, and the sweep is one of the derivative's own checks
       in the release run.
     - ``make feed-sweep`` in r47-release: 40 of 40 offsets within 1.3%,
       worst 1.168% VDD (R0 7.5 um) and 1.142% VSS (MX 2.5 um), self-test
       over the limit on both runs; the sign-off's IR check at the nominal
       feeds (0.71% VDD, 1.08% VSS).
   * - CD-02
     - The 65% counts the macros. The cells see only the rows outside the
       macros' halos and the channel blockages, 19,851 um2 of the 25,475 um2
       core, and fill them to 68.25% at the start (67.09% without spares in
       r45-trial), above the flow's former fixed placement density of 0.66,
       so global placement would stop. The rows reach about 70% at routing.
       The RTL is fixed, so the grade's reserve levers in the multipliers are
       not available. The plan said that the floorplan check reports the row
       density, but ``scripts/check_floorplan.py`` reported utilization only.
     - medium
     - Row density is stated beside utilization, and the placement density is
       derived from it (row density plus the grade's 0.08, rounded up: 0.77).
       The trial is judged at global route, and the outline is the lever. The
       floorplan check now reports the row density of the DEF it reads beside
       the floorplan's row and placement density, and fails if the placement
       density is not above either. Its self-test fails a floorplan with the
       former 0.66.
     - Run r45-trial (no overflow after the router's iterations, congestion
       by unit, setup at SS). The floorplan check: on the placed DEF of the
       development build it reads 68.10% (13,517.5 um2 of cells over 19,850.6
       um2 of rows) against 68.25% at the floorplan and 0.77, and its
       self-test sees 0.66 fail. On the floorplan DEF it reads 67.68%, the
       figure of r45-trial.
   * - CD-03
     - The sweep's 0.5 um steps miss the worst offsets. The die is 117.18 um
       tall, 7.18 um more than 11 pitches. Just past a VDD offset of 7.18 um
       (VSS 2.18 um) the last M8 strap of that net leaves the die, and the M7
       straps hang up to 10 um from their last feed at the north edge in R0
       and the south edge in MX. The nearest samples are 7.5 and 2.5 um,
       0.32 um further on. The plan's worst figures lie on exactly those
       samples (1.168% VDD at R0 7.5 um, 1.142% VSS at MX 2.5 um), so the
       real worst is higher by an unmeasured amount. Run r27-feeds found the
       same mechanism on the layout of r22-release, with the worst offsets
       just past a strap end.
     - medium
     - Add the offsets just past the strap-count step (7.2 and 2.2 um, or
       the die height modulo the pitch plus 0.02 um, taken from the DEF) in
       both orientations, and judge them against 1.3% like the others. An
       offset of exactly 7.18 um sits on the die edge, where rounding decides
       whether the strap counts, so it is a poor sample.
     - Partly. The release run's sweep keeps its 0.5 um steps. Four runs at
       2.2 and 7.2 um in R0 and MX on the development build, whose layout
       equals r47-release's by digest, read up to 1.168% VDD and 1.207% VSS
       (r47-release, section Feed sweep); they are not part of the release
       run, and offsets between samples were not run.
   * - CD-04
     - The M7 straps now reach the north and south die edges and join the
       next engine's straps. The abutment check is a DRC run, and a VDD strap
       that meets a VSS strap end to end merges into one polygon without a
       marker. In R0 and MX the strap positions do not change (VSS from 6.32
       um and VDD from 8.345 um, every 4.05 um), so the nets match by
       construction, but no check of the project compares them, and the
       floorplan's power check only tests that each strap reaches both
       edges. The self-test's 4.0 um move slides the straps along themselves,
       net on net, so they add no marker, and its new markers must come from
       signal shapes. Those overlap only while the free space between two
       south edges stays under 4.0 um (3.542 um on r46-layout, in
       the Integration notes, section Outline of the compact derivative). A
       layout whose south wires sit 0.23 um further in would leave the
       self-test without a marker, as the 2.5 um move did on the grade. The
       self-test's verdict on the derivative was not available during this
       reading.
     - low
     - A check on the DEF that every M7 strap has a strap of the same net at
       the same x under MX, with a self-test that moves one net. The
       self-test's move is derived from the measured margins of the layout
       it tests (the free space between two south edges plus a margin) rather
       than fixed. The Integration notes keep the column's rules (R0 and MX
       only, west edges aligned, no gap) and leave the net-for-net join to the
       parent's LVS.
     - ``make abutment`` in r47-release: 0 new markers (29,572 stacked and
       apart), self-test 43 new markers in 4 rules at the 4.0 um move. The
       net-for-net check of the straps and a self-test move derived from the
       margins stay open.
   * - CD-05
     - The plan says that with the joined straps the north phase memories are
       never more than about 5 um along M7 from a feed. That holds only inside
       an abutted column. The sweep judges each engine alone, and the feed
       points give a strap on the placed upper edge to the next engine and
       drop those beyond it, so at R0 7.5 um the last VDD feed is at 107.5
       um and the straps run 9.68 um past it. The 1.17% and 1.14% figures
       are for that case. The first and last engine of a column have no
       neighbour on one side.
     - low
     - The plan states that the sweep bounds the drop by feeding each engine
       alone, and that the joined straps only add feeds in the column.
     - The plan's section Power grid now says so. The sweep (engine alone)
       covers the end of a column; the joined case is not analysed.
   * - CD-06
     - Several figures of the section name no recorded run. The grid
       exploration (2.15% and 1.87% with the grade's grid, 1.17% and 1.14%
       with the new one, 1.13% at 3.6 um, M7 tracks 23.4% to 31.4%, 9% more
       first-pass overflow) and the scratch layout's 1.168% and 1.142% have
       no run record. The figures from r46-layout (69.5% of the rows at
       routing, 16 cells up to 18.17 um from a group, 1,781 of 2,508 hold
       buffers for shift, trees of 316.9 / 25.7 ps, 28 checks passed) cite a
       record that is not in the repository.
     - low
     - A run record for r46-layout and one for the grid exploration, each
       with its commit and report lines, or the plan marks the figures as
       unrecorded.
     - Run record r46-layout now holds the first layouts' figures. The grid
       exploration stays without a run record: the plan gives its figures as
       the router's drop analysis, and the sweep of r47-release is the figure
       of record for the grid.
   * - CD-07
     - Small errors in the plan's figures. The west pins span 14.78 um
       (37.152 to 51.936 um in the floorplan's pin script: 124 steps of 0.096
       um and three gaps of 0.96 um), not 14.9 um. The starting row density
       counts the netlist's 13,318.0 um2 of cells, while the floorplan
       database holds 117.7 um2 more (r45-trial, not traced), which gives
       68.84% and a margin of 8.2 points to 0.77 rather than 8.75. The
       derived density stays 0.77.
     - low
     - Correct the pin span, and trace the 117.7 um2 or count the cells of
       the floorplan database.
     - The plan gives 14.8 um. The 117.7 um2 stays untraced: the floorplan
       check's row density on the floorplan DEF (67.68% without spares) shows
       the difference.

Base layers 1.6 review
----------------------

The plan for new base layers of the 1.0 GHz engine (release 1.6: configuration
``fde_engine`` at 1.0 ns on release 1.3.1's outline, ports, pin order and
signal pins, with a grid for any offset of a uniform parent grid) was read
against the parent's column of 36 engines, release 1.3.1's layout and the
project as released in 1.5 before the work started. Rows BL-01 to BL-05 are
that reading, with the fix taken and what now covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BL-01
     - The derivative's straps (VSS at 6.32 + 4.05j um) put a VSS strap on
       every third VDD strap of release 1.3.1 (VDD at 9.02 + 5.4k um, 15 of
       45). A parent that swaps the cell and keeps its V7 vias at the old
       crossings would short VDD to VSS at 195 of 585 vias, and the
       sign-off's pin comparison skips supply terminals. The straps also
       reach the die edge, where release 1.3.1 kept them 2.151 um inside.
     - high
     - Release 1.6 keeps release 1.3.1's straps at their centres and widens
       each by a 0.288 um companion of its net (a single wider strap breaks
       the kit's M7 widths), both to the die edges; the integration notes
       give the column-end rule.
     - The floorplan's grid check (fails a strap off the old centres and
       widths); the pin table's comparison of the view's supply straps with
       release 1.3.1's (45 of 45 per net, self-test on four damaged copies);
       the abutment's strap check at the seams (self-test on a swapped and a
       moved strap); the feed sweep.
   * - BL-02
     - Once ``fde_engine`` means release 1.6, release 1.3.1 has no sign-off
       name of its own: both builds would compare against one sources file
       and log to one folder, both sign-offs would write one folder, its
       design file and CI suites would check 1.6, and a record would
       overwrite its rows.
     - high
     - Release 1.3.1 takes the configuration ``fde_engine_1_3_1`` with its
       metal-only [frozen] table, sources file, design file, sign-off folder,
       CI suite and summary line, and a locked limits file of its name, an
       equal copy of ``fde_engine``'s. Its rows in ``runs/signoff.csv`` carry
       its new name. Release 1.6 freezes ports, pins, pin order and outline
       against release 1.3.1's metal DEF.
     - The lock check of every configuration; CI suite signoff-1.3.1; the
       release run's rebuild of release 1.3.1 by digest.
   * - BL-03
     - Main's flow builds one configuration. Moving it to ``fde_engine``
       would change the derivative's rows, strip, utilization, spares and
       grid, and leave no 1.1 GHz RTL benched at 0.909 ns. Only digest
       prefixes of the derivative were committed.
     - high
     - The derivative is built by the flow of 01dcf12 on the RTL of
       ``rtl/`` (``make derivative``), and release 1.5 stays buildable from
       its commit with full digests (``make release-1.5``). The 0.909 ns bench
       and its credit cases run on ``rtl/``, and release 1.4's bench on its
       own tree.
     - CI suites bench-1100, bench-1.4, credits and signoff-1100; the release
       run's sign-off of the derivative.
   * - BL-04
     - A share of 1.2% on both rails gives 8.4 mV on VDD, but release 1.3.1
       left its parent 5.80 mV on VDD (block 8.20 mV): such a parent would
       see 14.2 mV, 2.03%. The plan also started from the derivative's
       1.168% where its worst run read 1.207% (VSS, MX at 2.2 um).
     - medium
     - The block holds at most 8.2 mV on VDD and 8.4 mV on VSS at every
       offset; the grid is scaled from 1.207%.
     - The feed sweep of release 1.6, judged per rail in mV.
   * - BL-05
     - At 125.55 um an engine in MX at offset o is fed as one in R0 at
       (5.55 - o) mod 10, so MX runs at the R0 offsets repeat them within
       0.05 um. A fourth serial sign-off, sweeps of the derivative run again
       and a 44-run sweep would make a release run longer than a session.
     - medium
     - MX runs a quarter step off R0 (R0 0 to 9.5 um, MX 0.25 to 9.75 um),
       plus the strap-end offsets. The release run signs off release 1.6
       only and rebuilds releases 1.3.1, 1.4 and 1.5 by digest; their
       sign-off in run r47-release stands for them, and the derivative's
       sweep is not run again.
     - The release run of release 1.6 and its wall time.

A second reading took the section as it stood once the companion straps had
replaced the 0.724 um straps. It read the section against run r48-trial, the
floorplan, grid, spare, strap, drop and feed scripts of the working tree (the
feed sweep and its strap-end script were still being written), the
Integration notes, runs r36-release, r41-release and r47-release, release
1.3.1's signed-off DEF, and the development layout of release 1.6 with the
companions and 133 spare groups (its floorplan, placed, tree-stage and ECO
DEFs, its extracted tree report, the router's drop estimate on its tree-stage
DEF and its development sign-off's report). Of the build with 159 groups only
the floorplan include and the tree-stage report were read. From the DEFs it
measured the M7 straps of both releases, the track shares
(``scripts/grid_tracks.py``), the macro places, the strap-end offsets (the
sweep's strap-end script) and the feed rows of ``scripts/power_sources.py`` in
R0 and MX at every 0.01 um of the pitch. It traced the scan chains of the ECO
netlist with the keep registers required, counted the spare inventory, ran the
floorplan check on the placed DEF, and ran the grid check of the floorplan
stage in the router on the development floorplan database as built and on
three copies damaged in memory. The strap centres and widths, the companions'
0.184 um gap and their V6 vias, the straps' reach to both die edges, the
tracks (M7 38.1% against 23.8%), the shares of 5.80 and 5.58 mV, the MX
mapping and the strap-end offsets hold as the section gives them. The mapping
differs by one feed exactly on a strap-end step, where a feed on the die edge
counts in one orientation and not the other, and the sweep samples none of
those points. Since the feed generator gives a feed on the placed upper edge
to the next engine, R0 5.55 um is already the bare side of its step, and the
strap-end script adds R0 and MX at 0.56, 4.99, 5.56 and 9.99 um. No sign-off,
IR check, feed sweep or drop estimate was run, run r49-layout was read only
in its sign-off log, and neither a joined column nor a column that mixes
releases 1.3.1 and 1.6 was analysed. Rows BL-06 to BL-12 are the findings of
this reading. Their fixes are proposals.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BL-06
     - The section says that the sweep also runs a parent of release 1.3.1
       that keeps only its old V7 vias (estimate 0.92% VDD, 0.88% VSS). No
       run does. Every sweep run is fed by ``scripts/power_sources.py``,
       which feeds every M7 strap of a net, companions included. The
       sign-off's nominal feeds now do the same (1,157 VDD and 1,080 VSS
       points, 0.650% and 0.610% in the development sign-off), because the
       release run fails unless that file equals the generator's output on
       the layout. The case that release 1.6 is made for rests on an
       estimate, and ``make drop-estimate`` no longer gives its row.
     - high
     - The feed generator gains a mode that feeds only the straps at release
       1.3.1's centres and width, at its signed-off crossings. The sweep
       runs it as one more run judged against 8.2 and 8.4 mV, and the
       estimate's first row reads the same points.
     - Taken: ``feeds.mk`` runs OLD-2.5, fed at the points of release
       1.3.1's sources file alone, judged with the sweep. On the development
       layout (build 3 of r49-layout) and in r50-release, whose layout is
       the same by digest, it read 6.143 mV VDD and 6.622 mV VSS.
   * - BL-07
     - The expected 0.85 to 0.93% (about 2 mV in hand) scales the
       derivative's 1.207% by the cells' current per area of rows (0.77).
       Its worst point, like release 1.3.1's, is a macro pin whose drop
       follows the macro's own power (run r48-trial, section Drop estimate),
       and that falls only to 0.91 (1.5 and 2.5 mW against 1.65 and 2.75).
       With 0.91 the range is about 0.95 to 1.10% (6.7 to 7.7 mV). The
       estimate's 0.962% (6.73 mV) already lies above the section's range,
       and the 0.21 points by which it read under the sign-off on the
       derivative take it to 8.20 mV, the VDD limit. On release 1.3.1's grid
       it reads 2.355% at R0 2 um, where the feed runs of release 1.3 read at
       most 1.82% (Integration notes, section Feeds in a column), so its
       error has no single band.
     - medium
     - Scale the macro part by 0.91 and give the expected margin as 0.5 to
       1.5 mV on VDD. The estimate ranks offsets, with its error given as at
       least 0.21 points under and 0.53 points over the sign-off, and only
       the sweep gives the margin.
     - Taken in the plan: the arithmetic now scales the macro part by 0.91
       and gives about 0.9 to 1.1%, the estimate's error is stated, and the
       sweep decides: at most 6.950 mV (0.993%) on VDD and 5.761 mV on VSS in
       r50-release.
   * - BL-08
     - The section lists the tree's spread as a weakness, but not that the
       development layout with the companions misses its own 350 ps.
       Extracted at SS, its core_clk tree reads 360.69 ps (latest sink the
       read clock of the update's first tap regfile) and 353.15 ps over the
       registers alone, and the own timing check fails above 350 ps. The
       build with 159 groups reads 363.84 ps at the tree stage. The
       development layout's 27.6 ps between tree stage and extraction puts
       that near 336 ps, against the 44 ps seen between placements.
     - medium
     - Record 360.69 ps as a miss of the development layout, and name the
       lever for a release layout that misses too before the release build.
     - Recorded in r49-layout (build 2: 360.69 ps, a miss). The lever was
       not needed: the release layout's placement gives its own figure, and
       the own checks fail above 350 ps (build 3 and r50-release, the same
       layout: 331.21 ps). The spread stays listed as a weakness.
   * - BL-09
     - The grid check of the floorplan stage (M7 centres, widths,
       companions and both die edges) has no self-test, and its companion
       form was not recorded failing. Run in the router on the development
       floorplan database, it passed, and it failed each of three copies
       damaged in memory (a VDD companion moved 10 nm, a VDD companion
       removed, a VDD strap cut 0.1 um short of the south edge). Nothing in
       the project repeats this.
     - low
     - A self-test that makes those three copies and requires the check to
       fail on each, run beside the floorplan check's self-test.
     - Taken: ``make grid-check-self-test`` (in CI's flow suite) runs the
       check on the floorplan database and on copies damaged in memory (a
       companion removed, one moved 10 nm, a strap 0.1 um short of the north
       edge, a strap added). On the release build of r50-release, after the
       run, the database passed and the four copies failed.
   * - BL-10
     - The column-end rule asks release 1.3.1 to keep its M7 clear of
       release 1.6's strap ends, but that layout cannot change. It does keep
       clear (its nearest M7 shape is a signal wire 1.552 um inside its
       south edge, and release 1.6's is 1.680 um inside), yet no stack of
       the two releases is checked. The Integration notes, section Outline
       and abutment, still say that no supply strap of the 1.0 GHz engine
       crosses its north or south edge and that its M7 straps run from 2.151
       to 123.399 um. They give neither the companions nor a column-end rule
       for release 1.6, which row BL-01 counts on.
     - low
     - The plan states that release 1.3.1 meets the rule, with the measured
       clearance. The abutment check stacks one engine of each release. The
       Integration notes give release 1.6's straps and column ends.
     - Open: no mixed stack is checked; the integration notes give the
       rule and release 1.3.1's clearance.
   * - BL-11
     - Run r49-layout is cited for the M7.W.2 failure, the spare distances
       (18.01, 85.05 and 25.22 um) and the 316.2 ps tree, but has no run
       record. Run r48-trial, section After the trial, gives it in prose.
       Only its 81 M7.W.2 markers could be checked, in its sign-off log.
     - low
     - A run record for r49-layout with its commit and report lines, or the
       plan marks those figures as unrecorded.
     - Taken: run record r49-layout.
   * - BL-12
     - Small errors. Release 1.3.1's 2,602 hold buffers are 1.14% of the
       cells' area (156.82 um2, r41-release), not 1.5%, and no split by mode
       was recorded for them (the shift share is the derivative's,
       r46-layout). The row density of 57.45% is that of 133 groups, and
       with 159 the floorplan writes 57.67% (placement density still 0.66).
       The inventory's header gives 15.0 um, which holds for the last 26
       groups only. In section Trial, "all but none inside multipliers"
       should read "all inside multipliers". At R0 5.55 um the north memory
       lies about 5 um from the last feed (120.48 against 115.55 um), and it
       is the strap end that lies 10 um away. Section Sweep names only R0's
       north-end offsets, while the south ends step at R0 9.99 and 4.99 um,
       which the strap-end script adds.
     - low
     - Correct the figures and wording, and let the inventory's header give
       both planning distances.
     - Taken in the plan: 1.14%, no split by mode quoted, 57.67% with 159
       groups, all inside multipliers, about 5 um, and the south-end offsets
       named. The inventory's header gives the planning distance of its last
       additions (15 um) and the Makefile's comment the history.
