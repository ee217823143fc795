r11-signoff: SIGNOFF PASS of the command, with two own checks open
==================================================================

Layout r08-route kept the port buffers through placement (dont_touch until a
hook after global placement) and fed each macro clock buffer from the net
above its leaf. Its sign-off (r09-signoff) was stopped after the slack check,
which missed hold by 1.25 ps at FF in both modes on a single endpoint:

    fail hold/func/FF: -0.001249 ns (at least 0), u_datapath.u_slicer.q_q[0][9]$_DFF_P_/QN to u_datapath.u_errbuf.g_bank[0].u_mem.u_macro/wd_in[9]

The flow had repaired hold with a 5 ps margin on its own extraction, so the
margin became 12 ps (r10-route, commit 137c403). The whole sign-off of r10
with ``--record`` took 31 minutes on 8 cores:

    SIGNOFF PASS fde_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  =========  =========  =========
Figure                      r05        r07        r11
==========================  =========  =========  =========
setup slack, SS (ps)        +5.8       +13.2      +8.4
hold slack, FF (ps)         +7.9       +3.2       +1.2
IR drop                     6.17%      1.28%      1.28%
clock-pin slew, TT (ps)     123.9      32.3       25.5
cell area (um2)             14,686     14,343     14,774
power (mW)                  178.3      177.1      179.7
==========================  =========  =========  =========

The project's own checks on r10 pass everything but the core tree counted with
its macro clock pins:

==========================  ==========  ==========  ==========  ========
core_clk at SS              r04         r06         r10         limit
==========================  ==========  ==========  ==========  ========
insertion, registers        384.2 ps    310.8 ps    332.7 ps    --
insertion, all sinks        395.6 ps    396.3 ps    385.7 ps    350 ps
skew, registers             --          15.7 ps     15.0 ps     --
skew, all sinks             79.5 ps     203.5 ps    205.3 ps    80 ps
==========================  ==========  ==========  ==========  ========

Three arrangements of the macro clock pins have now been tried: on the nearest
leaf (r04, LVT buffers: skew met, insertion over, and a leaf with 124 ps of
slew), behind a buffer after the leaf (r06), and behind a buffer fed from the
net above the leaf (r10). In r10 some macro pins arrive about 150 ps before
the registers and others about 50 ps after, because the net above a leaf can
span a long way. The registers alone meet both limits. The miss stands in
``signoff/pending`` as ``core_clock_tree``; the next attempt would place each
macro buffer by the arrival the timer gives at its feed, not by distance.

The other own figures of r10: hold-buffer area 6.69%, SLVT 10.18%, starting
utilization 56.19%, TT hold +20.3 ps (func) and +16.3 ps (shift), Gray and
credit buses at most 123.9 ps at SS, 16 chains shifted, no unknown control
output after reset in RTL or netlist.
