r16-route: the macro clock pins as sinks of the tree builder
=============================================================

Runs r04, r06 and r10 took the 23 macro clock pins of core_clk off their nets
before the tree was built and hung them back on hand-made BUFx4 buffers, fed
from nets chosen by distance. That is one arrangement in three variants. The
tree builder never saw the macro pins, the buffers stood a level after the
leaf buffers, and two of them were fed from the trunk. In r10 the macro pins
arrived from 180.4 ps (a spectra bank fed from the trunk) to 385.7 ps (a tap
regfile, 50 fF of clock pins on one BUFx4), against registers at 317.8 to
332.7 ps.

In r16 the macro clock pins stay on their nets, and the builder balances them
with the registers under the same ``-max_skew 50``. Nothing else changed: the
placement of r10 was reused and the stages from the tree on were run again
(commit ed27d30 with the tree hooks changed). The own timing check now also
counts the write clocks of the two-clock macros, which launch nothing and so
were missed by the register-clock query before.

=============================================  ==========  ==========  ======
core_clk at SS (own checks, routed)            r10-route   r16-route   limit
=============================================  ==========  ==========  ======
insertion, every sink                          385.7 ps    321.9 ps    350 ps
skew, every sink                               205.3 ps    42.0 ps     80 ps
insertion, registers                           332.7 ps    321.9 ps    --
skew, registers                                15.0 ps     19.1 ps     --
macro clock pins, earliest to latest           180.4 to    279.9 to    --
                                               385.7 ps    315.6 ps
core_clk skew at TT / FF                       154.3 /     31.7 /      80 ps
                                               --          28.2 ps
fe_clk insertion / skew (write clocks now in)  146.5 /     172.1 /     350 /
                                               2.8 ps      28.5 ps     80 ps
fec_clk insertion / skew                       270.7 /     263.9 /     350 /
                                               34.6 ps     21.4 ps     80 ps
=============================================  ==========  ==========  ======

The builder itself put the trunk in: a BUFx12 beside the root mux drives one
net to a BUFx12 at (126.6, 57.5) um, near the centre of the core, from which
four branch levels and the leaves spread. That trunk was routed on M6 and M7
with the builder's rule of double spacing. The late path to the latest
register at SS, stage by stage (``make own-checks``, ``timing_ss_func.log``)::

     1    1.1   14.5    4.5    4.5 ^ core_clk (in)
     2    1.3   12.2   23.6   28.1 ^ core_clk_port_buffer/Y (BUFx4_ASAP7_75t_SL)
     1    1.4   21.0   33.2   61.3 ^ _102589_/Y (OA222x2_ASAP7_75t_SL)
     1   15.8   23.9   26.9   88.2 ^ clkbuf_0__031410_/Y (BUFx12_ASAP7_75t_SL)
     3   22.5   31.7   47.2  135.5 ^ clkbuf_leaf_0__031410_/Y (BUFx12_ASAP7_75t_SL)
     2   10.7   20.1   38.1  173.5 ^ clkbuf_2_1_0__031410_/Y (BUFx12_ASAP7_75t_SL)
     2   10.2   18.7   29.2  202.7 ^ clkbuf_3_2_0__031410_/Y (BUFx12_ASAP7_75t_SL)
     6   21.4   29.7   33.9  236.6 ^ clkbuf_4_4_0__031410_/Y (BUFx12_ASAP7_75t_SL)
    19   21.1   29.4   38.3  274.9 ^ clkbuf_6_32__f__031410_/Y (BUFx12_ASAP7_75t_SL)
    13    7.8   28.0   39.0  313.9 ^ clkbuf_leaf_548__031410_/Y (BUFx4_ASAP7_75t_SL)

A macro clock pin takes 25 fF, as much as fifty flops, so the builder gives a
macro a leaf buffer of its own (a BUFx12 for a single pin), and the earliest
macro pin arrives 42 ps before the latest register.

Other figures of the same layout, from ``signoff run --only slack,electrical``
and ``make own-checks``:

==================================  ==========  ==========
Figure                              r10-route   r16-route
==================================  ==========  ==========
setup at SS (func)                  +8.4 ps     +8.1 ps
hold at FF (both modes)             +1.2 ps     +7.3 ps
hold at TT func / shift (own)       +20.3 /     +19.0 /
                                    +16.3 ps    +19.1 ps
hold-buffer area                    6.69%       5.21%
standard-cell area                  14,774 um2  14,588 um2
SLVT cells                          10.18%      8.37%
router DRC, antenna violations      0, 0        0, 0
slew, capacitance                   pass        pass
==================================  ==========  ==========

The macros no longer run ahead of the logic that reads them, so 2,900 fewer
hold buffers were needed. Every own check passed. This layout is not the
release: the pins, the trunk and the resets were changed after it (r17 and
later).
