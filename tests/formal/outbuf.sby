[tasks]
reset unbounded
link unbounded
flow unbounded
link_bmc bounded
flow_bmc bounded
bad_ratio unbounded

[options]
unbounded: mode prove
bounded: mode bmc
link_bmc: depth 20
flow_bmc: depth 26
multiclock off

[engines]
unbounded: abc pdr
bounded: smtbmc z3

[script]
read_slang sync_cell_model.sv reset_sync.sv fakeregfile_32x46.sv sram_rf32x46.sv fde_outbuf.sv --top fde_outbuf --top sync_cell --top reset_sync
reset: read_verilog -formal -sv -D CHECK_RESET outbuf_harness.sv
link: read_verilog -formal -sv -D CHECK_LINK outbuf_harness.sv
flow: read_verilog -formal -sv -D SLOT_CORE -D WRITE_RATE -D CLOCK_RATIO -D CHECK_FULL outbuf_harness.sv
link_bmc: read_verilog -formal -sv -D CHECK_RESET -D CHECK_LINK outbuf_harness.sv
flow_bmc: read_verilog -formal -sv -D SLOT_CORE -D WRITE_RATE -D CLOCK_RATIO -D CHECK_FULL outbuf_harness.sv
bad_ratio: read_verilog -formal -sv -D CHECK_FULL outbuf_harness.sv
prep -top outbuf_harness
flatten
cd outbuf_harness
connect -set probe_running \u_outbuf.running
connect -set probe_full \u_outbuf.full
connect -set probe_room \u_outbuf.room
connect -set probe_read \u_outbuf.read_enable
connect -set probe_write \u_outbuf.write_enable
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
outbuf_harness.sv
../../rtl/reset_sync.sv
../../rtl/mem/fakeregfile_32x46.sv
../../rtl/sram_rf32x46.sv
../../rtl/fde_outbuf.sv
