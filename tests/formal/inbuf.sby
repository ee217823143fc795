[tasks]
reset unbounded
control unbounded
data unbounded
control_bmc bounded
data_bmc bounded
bad_reset unbounded

[options]
unbounded: mode prove
bounded: mode bmc
control_bmc: depth 20
data_bmc: depth 24
multiclock off

[engines]
unbounded: abc pdr
bounded: smtbmc z3

[script]
read_slang sync_cell_model.sv fde_pkg.sv reset_sync.sv fakeregfile_64x64.sv sram_rf64x64.sv fde_inbuf.sv --top fde_inbuf --top reset_sync
reset: read_verilog -formal -sv -D CHECK_RESET inbuf_harness.sv
control: read_verilog -formal -sv -D CHECK_CONTROL inbuf_harness.sv
data: read_verilog -formal -sv -D CHECK_DATA inbuf_harness.sv
control_bmc: read_verilog -formal -sv -D CHECK_RESET -D CHECK_CONTROL inbuf_harness.sv
data_bmc: read_verilog -formal -sv -D CHECK_DATA inbuf_harness.sv
bad_reset: read_verilog -formal -sv -D CHECK_RESET -D BAD_RESET_FE_ONLY inbuf_harness.sv
prep -top inbuf_harness
flatten
cd inbuf_harness
connect -set probe_we \u_inbuf.u_regfile0.we
connect -set probe_waddr \u_inbuf.u_regfile0.waddr
connect -set probe_re0 \u_inbuf.u_regfile0.re
connect -set probe_raddr0 \u_inbuf.u_regfile0.raddr
connect -set probe_re1 \u_inbuf.u_regfile1.re
connect -set probe_raddr1 \u_inbuf.u_regfile1.raddr
cd ..
setundef -undriven -anyseq a:anyseq
memory_map
opt -fast
dffunmap
techmap -map tick_map.sv t:$dff t:$adff
select -assert-none t:$dff t:$adff t:$dffe t:$adffe t:$sdff t:$dffsr t:$aldff t:$dlatch t:$mem_v2
setundef -anyseq
opt_clean

[files]
sync_cell_model.sv
tick_map.sv
inbuf_harness.sv
../../rtl/fde_pkg.sv
../../rtl/reset_sync.sv
../../rtl/mem/fakeregfile_64x64.sv
../../rtl/sram_rf64x64.sv
../../rtl/fde_inbuf.sv
