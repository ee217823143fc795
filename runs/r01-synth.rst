r01-synth: first synthesis of the whole engine
==============================================

The first synthesis of the engine at N = 64, on the RTL of commit 4ce34b6, gave
81,726 cells, 17,350 of them registers, and 15,091 um2 of area with the macros.
The synthesis timing estimate missed the core clock by 126 ps, on a path from
the framing-error toggle into its synchronizer:

    Note: [FLOW-040] 81726 cells, 17350 of them registers, area 15091.1; the clock
    of 1000 ps is missed by 126 ps, at core_clk, fe_clk by 127 ps, fec_clk by 137 ps
    Note: [FLOW-046] the latest path runs from u_inbuf.error_toggle$_DFFE_PN0P_/QN to
    u_inbuf.u_error_sync.sync_stage1$_DFF_PN0_/D

The crossing was timed as an ordinary path because the constraints still named
the synchronizers of the stand-in netlist that the flow had been written on.
With the names of the real design (run r02-synth) the crossings take their
0.3 ns bound and the count became 80,187; the RTL of commit d38ce99 gives
80,325 cells (17,501 registers, 14,988.5 um2 with 3,125.7 um2 of macros).

We kept N = 64. The count is above the 50,000 cells of the requirements, but
N = 32 gives only 32 new samples per 32 cycles against the required 48, and
N = 128 is larger in every unit (plan, section Size).
