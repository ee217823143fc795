r40-patch: the keep bit of status packets in metal and vias on the layout of release 1.3
==========================================================================================

Release 1.3.1 gives status packets a read that keeps the flags (header bit
[75], Colymbus-FDE engine interface, section Status message). The RTL change is
one term of the configuration unit's status clear. This run took it into the
signed-off layout of release 1.3 through spare cells alone, up to a whole
sign-off of the patched layout before the release run. Every step ran at
``NUM_CORES=4`` in one build folder.

Start database
--------------

``make base`` extracts commit 4355d64 with ``git archive`` into
``build/base-1.3/src`` and runs its own flow to the ECO stage in
``build/base-1.3/build`` at 4 threads, the thread count of r39-release. Built
twice, in two folders, it gave the DEF and the netlist of r39-release byte for
byte (``sha256sum --check flow/base-1.3.sha256``)::

    fde_engine.def: OK
    fde_engine.v: OK

The ODB and the SPEF were equal too; the GDS differs only in its time stamps.
The base flow took about 9 minutes.

Logic that changed
------------------

Synthesis of the new RTL gives 78,537 cells against 78,220 for release 1.3, so
a gate-by-gate comparison would list much that did not change in function.
``make patch-cones`` compares the two netlists register by register by the
registers and ports that reach each next state::

    registers: 17521 in the old netlist, 17524 in the new one
    registers only in the new netlist: 3
    registers whose inputs changed: 3
      new u_cfg.tok[113]$_DFFE_PP_: inputs u_cfg.slot_cycle[0..4], u_cfg.tok[113], u_cfg.tok[93], u_core_reset.reset_stage2
      changed u_cfg.bad_flag$_DFF_P_: gained u_cfg.tok[113]$_DFFE_PP_; lost none
      changed u_cfg.fifo_flag$_DFF_P_: gained u_cfg.tok[113]$_DFFE_PP_; lost none
      changed u_cfg.sat_flag$_DFF_P_: gained u_cfg.tok[113]$_DFFE_PP_; lost none

Bit 13 of a token (``phalf``) carries header bit [75] of every packet. Release
1.3 read it at ages 1 and 2 only, so synthesis dropped it at ages 3 to 5
(``tok[73]``, ``tok[93]``, ``tok[113]``). The change reads it at age 5, so the
three flops come back, each loaded from the age before at the slot's last
cycle and cleared by the core reset, and the three flags take the new term.
An equivalence run of the two netlists of synthesis named the same three
registers without a partner and gave no answer (exit 2), as expected of
netlists that differ.

Patch
-----

``flow/patch-1.3.1.csv`` moves 35 pins, onto 10 spares of four groups and four
pins of base cells:

==================  ======================================  ==================
Group (unit)        Spares used                             Function
==================  ======================================  ==================
core_84 (cfg)       INVx2, NAND2x1, OAI22x1, SDFHx1         shift enable, keep bit of age 3
core_93 (bin)       OAI22x1, SDFHx1                         keep bit of age 4
core_90 (top)       OAI22x1, SDFHx1                         keep bit of age 5
core_126 (ifft)     NAND2x1, INVx2                          status clear unless kept
==================  ======================================  ==================

The token's own flops take their enable from a net that is high at the slot's
last cycle or in reset (``net4560`` is its complement, near group core_84), so
each keep flop takes ``D = OAI22(load_n, QN of the age before, load, own QN)``,
which is the age before at a load, its own value otherwise and 0 in reset. The
SDFHx1 spare has QN only and holds the same value as the register of the RTL.
The status clear of release 1.3 exists as a net (``_082207_``) and its
complement (``_082206_``). A NAND2 of the clear and QN of the age-5 flop gives
the new complement, which the FIFO-error and bad-packet flags' AO32 gates take,
and an inverter gives the clear for the saturation flag's OA332 gate. No cell
was added, removed, moved or resized. The used spares' SE and SI stay on their
group's tie net.

Routing with every other wire held
----------------------------------

The first stage removed the wires of the 19 changed nets, set every other net
dont_touch and routed incrementally. The router routed the 19 nets without a
marker, but 17 other nets differed from the base DEF: it had moved their M5 to
M7 wires near x = 97 um to make way, dont_touch or not. The stage now routes in
a copy of the patched DEF in which every other signal net is a special net
whose shapes are its old wires (``scripts/hold_nets.py``: 97,371 nets, 1,490,887
shapes), so that the router takes them as fixed metal and has only the 19 nets
to route. ``scripts/metal_splice.py`` takes those nets' wiring back into the
patched DEF, where every other net keeps the text of the base DEF. After that
0 other nets differed.

The router's own check at the end of the held copy counts 79,259 markers, all
between held nets (end-of-line, corner spacing and minimum area of wire pieces
that the copy turns into separate boxes); none names one of the 19 nets. The
router's check of the spliced layout gives 0, and so do the sign-off's DRC and
LVS. The stage takes about 2 minutes.

Frozen check
------------

The first run of the sign-off's frozen check against the DEF of release 1.3
passed base layers, placement, clock tree, ports, pins, pin order and outline,
and failed layer M1 on 19 changes, one for each changed net, each a V1 via
added or removed at a pin (``_000414_ (VIA12 new at 83.079 101.475)``). A pin
in this kit is M1, and a wire reaches it through V1, whose M1 enclosure the
DEF draws on M1. The enclosure lies inside the pin: the mask report of the two
GDS files finds 80 M1 shapes added and 72 removed and no change in the merged
M1 layer (0.000 um2). The configuration lists the 19 nets under
``frozen.except`` with that reason, so that M1 stays frozen for every other
net, and the check then passed 9 of 9 items::

    PASS  frozen       9 of 9 items passed
            note: layer/M1: frozen.except allows 19 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 19

Timing
------

The stage's own report times the spliced layout at SS, TT and FF in the three
modes on its extraction and finds no end under 0 ps and no electrical
violation. The new paths alone, on the same extraction:

===============================  =============  ===========
Path through                     setup at SS    hold at FF
===============================  =============  ===========
keep bit of age 3 (D)            +312.1 ps      +28.2 ps
keep bit of age 4 (D)            +310.2 ps      +23.9 ps
keep bit of age 5 (D)            +303.8 ps      +33.5 ps
new clear to the flags           +185.1 ps      +75.7 ps
===============================  =============  ===========

No spare buffer was needed for hold. The worst slacks of the design did not
move (sign-off below).

Equivalence and scan
--------------------

``make equiv-final`` proves the patched netlist equal to the netlist of
synthesis of the new RTL (exit 0, 79 s), the three spare flops found as the
partners of ``tok[73]``, ``tok[93]`` and ``tok[113]`` with registers free.

The three spare flops stay out of the scan chains. Stitching one in by metal
would lengthen a chain, change the chain list and the tester's patterns, and
invert the chain behind it (SDFHx1 has QN only), for three flops that hold one
header bit for at most three slots. Their logic (3 flops, 3 OAI22, 2 NAND2 and 2
inverters) is therefore not tested by scan, and the flags see the new clear
only through those flops. The capture check takes the three flops in as
registers outside the chains (``flow/patch-1.3.1.registers.csv`` names the
register that each holds), deposited and compared alike in both simulations:
17,273 of 17,273 chain bits and 224 registers outside the chains equal. A probe
with the map of age 3 and age 5 swapped passed as well, with seeds 1 to 4: one
capture from a random state loads the keep bits only when the slot counter
stands at its last cycle, so the check cannot tell the three flops apart. The
function of the flops rests on the equivalence proofs.

Spares after the change
-----------------------

``make spare-used SPARE_USED=flow/patch-1.3.1.csv`` wrote the inventory again
without the 10 used spares (2,006 cells in 144 groups). ``make spares`` checks
each patch row on the layout and measures the rule per kind over the unused
spares. Kinds that the patch did not use keep 15.98 um. The used kinds leave
cells beyond 17 um, which the check reports as depletion::

    depletion: 213 cells lie beyond 17 um of an unused sdff spare (farthest _100192_ at 23.73 um)
    depletion: 18 cells lie beyond 17 um of an unused nand2 spare (farthest u_datapath.u_bin.tap_q[0][15]$_DFF_P_ at 18.01 um)
    depletion: 213 cells lie beyond 17 um of an unused oai22 spare (farthest _100192_ at 23.73 um)

The check's self-test passed 8 of 8, the two damages of the patch among them.

Trial sign-off
--------------

``signoff run`` at commit a0f05c1, on the patched layout that the release commit
builds again byte for byte, gave SIGNOFF PASS with 30 checks, frozen among them::

    figures: synth_cells=78537 cell_area_um2=13813 power_mw=153.59 setup_slack_ns=0.02894
      hold_slack_ns=0.008616 ...
    SIGNOFF PASS fde_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults

The setup and hold slacks of every mode and corner equal those of
r39-release to the tenth of a picosecond.

Masks
-----

``make mask-report`` compares the GDS of the base with that of the patched
layout: V1 to V6 and M2 to M7 change (12 masks), M1 has other shapes and the
same mask, and the other 24 layers are unchanged. Its self-test passed 8 of 8.
