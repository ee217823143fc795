[tasks]
reset prove
control prove
data prove
control_bmc bounded
data_bmc bounded
reach_port reach
reach_block reach
reach_second reach
reach_pair reach
reach_packet reach
mutant_reset prove
mutant_control prove
mutant_data prove

[options]
prove: mode prove
bounded: mode bmc
control_bmc: depth 44
data_bmc: depth 40
reach: mode bmc
reach: depth 60
multiclock off

[engines]
prove: abc pdr
bounded: abc bmc3
reach: abc bmc3

[script]
read_slang sync_cell_model.sv fde_pkg.sv regfile_model.sv fde_inbuf.sv --top fde_inbuf --top sync_cell
reset: read_verilog -formal -sv -D CHECK_RESET inbuf_harness.sv
control: read_verilog -formal -sv -D CHECK_CONTROL inbuf_harness.sv
data: read_verilog -formal -sv -D CHECK_DATA inbuf_harness.sv
control_bmc: read_verilog -formal -sv -D CHECK_RESET -D CHECK_CONTROL inbuf_harness.sv
data_bmc: read_verilog -formal -sv -D CHECK_DATA inbuf_harness.sv
reach: read_verilog -formal -sv -D REACH inbuf_harness.sv
mutant_reset: read_verilog -formal -sv -D CHECK_RESET -D BAD_RESET_ASYNC inbuf_harness.sv
mutant_control: read_verilog -formal -sv -D CHECK_CONTROL inbuf_harness.sv
mutant_data: read_verilog -formal -sv -D CHECK_DATA inbuf_harness.sv
prep -top inbuf_harness
flatten
cd inbuf_harness
connect -set probe_we \u_inbuf.u_regfile0.we
connect -set probe_waddr \u_inbuf.u_regfile0.waddr
connect -set probe_re0 \u_inbuf.u_regfile0.re
connect -set probe_raddr0 \u_inbuf.u_regfile0.raddr
connect -set probe_re1 \u_inbuf.u_regfile1.re
connect -set probe_raddr1 \u_inbuf.u_regfile1.raddr
connect -set probe_kept_address0 \u_inbuf.u_regfile0.kept_address
connect -set probe_kept_address1 \u_inbuf.u_regfile1.kept_address
cd ..
reach_port: chformal -remove c:r_* c:r_port_close %d
reach_block: chformal -remove c:r_* c:r_block_read %d
reach_second: chformal -remove c:r_* c:r_second_unit %d
reach_pair: chformal -remove c:r_* c:r_pair_high %d
reach_packet: chformal -remove c:r_* c:r_packet_beat %d
setundef -undriven -anyseq a:anyseq
setundef -undriven -anyconst a:anyconst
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
regfile_model.sv
../../rtl/fde_pkg.sv
../../rtl/fde_inbuf.sv
