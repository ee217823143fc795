r17-route: pins by order, roots beside the ports, trunks with a wide rule
========================================================================

Run r16-route showed that the tree builder balances the macro clock pins with
the registers once they stay on their nets. r17 adds the rest of the clock
root design of commit 322745a on the same netlist of synthesis (r10's), from
the floorplan on:

* Every pin is placed by the floorplan script, north to south in an order taken
  from the data flow. core_clk, test_mode, scan_clk and core_rst_n stand at the
  top of the open part of the west edge (60.3 um, the highest point below the
  input regfiles and 2.5 um under the core's centre line), then the input port
  with fe_clk, then fec_clk, then scan_en and the scan ports. The output port
  leaves the east edge below the output regfile.
* Before the tree is built, each port buffer and root mux are moved beside the
  port.
* After it, the trunk of each functional tree, from the root mux to the first
  branch, gets a rule of double width and spacing. The core_clk trunk is three
  nets, from the mux to a BUFx12 beside it, then to a BUFx12 at the centre of
  the core, then to the first branch buffers.

=============================================  ==========  ==========  ======
Figure (own checks at SS unless noted)         r16-route   r17-route   limit
=============================================  ==========  ==========  ======
core_clk insertion, every sink                 321.9 ps    311.0 ps    350 ps
core_clk skew, every sink                      42.0 ps     35.2 ps     80 ps
core_clk skew, registers                       19.1 ps     17.3 ps     --
core_clk skew at TT / FF                       31.7 /      27.3 /      80 ps
                                               28.2 ps     22.8 ps
fe_clk insertion / skew                        172.1 /     166.9 /     350 /
                                               28.5 ps     17.3 ps     80 ps
fec_clk insertion / skew                       263.9 /     249.2 /     350 /
                                               21.4 ps     23.4 ps     80 ps
setup at SS, func (sign-off, slack)            +8.1 ps     +10.0 ps    0
hold at FF, both modes (sign-off, slack)       +7.3 ps     +3.6 ps     0
hold at TT, func / shift (own)                 +19.0 /     +18.4 /     0
                                               +19.1 ps    +18.4 ps
hold-buffer area                               5.21%       5.48%       10%
SLVT cells                                     8.37%       9.40%       28%
standard-cell area                             14,588 um2  14,605 um2  --
=============================================  ==========  ==========  ======

The stages of the latest core_clk sink, late at SS (``timing_ss_func.log``)::

     1    1.0   13.3    3.8    3.8 ^ core_clk (in)
     2    1.1   11.8   23.1   26.9 ^ core_clk_port_buffer/Y (BUFx4_ASAP7_75t_SL)
     1    1.3   22.0   32.8   59.7 ^ _102589_/Y (OA222x2_ASAP7_75t_SL)
     1   14.0   22.3   27.0   86.7 ^ clkbuf_0__031410_/Y (BUFx12_ASAP7_75t_SL)
     3   20.8   30.1   42.8  129.4 ^ clkbuf_leaf_0__031410_/Y (BUFx12_ASAP7_75t_SL)
     1    1.3   13.3   32.7  162.1 ^ u_err_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
     4   18.8   27.1   27.9  190.1 ^ clkbuf_0__018339_/Y (BUFx12_ASAP7_75t_SL)
     5   18.2   26.7   34.9  225.0 ^ clkbuf_2_1_0__018339_/Y (BUFx12_ASAP7_75t_SL)
    27   27.6   35.3   39.3  264.2 ^ clkbuf_4_8__f__018339_/Y (BUFx12_ASAP7_75t_SL)
    15    8.9   31.1   46.1  310.3 ^ clkbuf_leaf_184__018339_/Y (BUFx4_ASAP7_75t_SL)

The trunk from the mux to the centre buffer took 69.7 ps, against 74.1 ps in
r16 with single width. The earliest sink is a discard memory's clock pin at
275.8 ps. The plan's clock tree budget is derived from this run.

The worst hold at FF is again a macro input (a tap regfile's read address,
+3.6 ps), where the flow repaired to its 12 ps margin: the flow and the
sign-off read macro inputs differently, which run r12-correlation measures.
The floorplan check passed (outline 251.10 x 125.55 um, 16 chains of 1,079 to
1,080 flops), and every own check passed. Neither DRC, LVS nor IR was run on
this layout; the reset change of the RTL came after it.
