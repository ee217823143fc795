[tasks]
reset prove
halves induction
pointers induction
control induction
data induction
reach_port reach
reach_block reach
reach_second reach
reach_pair reach
reach_packet reach
reach_drained reach
reach_fe_alone reach
mutant_reset prove
mutant_control prove
mutant_data prove

[options]
induction: mode prove
induction: depth 1
prove: mode prove
reach: mode bmc
reach: depth 60
multiclock off

[engines]
induction: smtbmc z3
prove: abc pdr
reach: abc bmc3

[script]
read_slang sync_cell_model.sv fde_pkg.sv regfile_model.sv fde_inbuf.sv --top fde_inbuf --top sync_cell
setattr -set keep 1 fde_inbuf/w:* sync_cell/w:*
halves: read_verilog -formal -sv -D CHECK_CONTROL inbuf_harness.sv
pointers: read_verilog -formal -sv -D CHECK_CONTROL inbuf_harness.sv
control: read_verilog -formal -sv -D CHECK_CONTROL inbuf_harness.sv
data: read_verilog -formal -sv -D CHECK_DATA inbuf_harness.sv
reset: read_verilog -formal -sv -D CHECK_RESET inbuf_harness.sv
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
connect -set probe_core_half1 \u_core_half_reset.stage1
connect -set probe_core_half2 \u_core_half_reset.stage2
connect -set probe_core_half3 \u_core_half_reset.stage3
connect -set probe_core_half_late \u_core_half_reset.late
connect -set probe_fe_half1 \u_fe_half_reset.stage1
connect -set probe_fe_half2 \u_fe_half_reset.stage2
connect -set probe_fe_half3 \u_fe_half_reset.stage3
connect -set probe_fe_half_late \u_fe_half_reset.late
connect -set probe_write_unit \u_inbuf.write_unit
connect -set probe_write_gray \u_inbuf.write_gray
connect -set probe_write_stage1 \u_inbuf.u_write_sync.stage1
connect -set probe_write_stage2 \u_inbuf.u_write_sync.stage2
connect -set probe_write_stage3 \u_inbuf.u_write_sync.stage3
connect -set probe_write_late \u_inbuf.u_write_sync.late
connect -set probe_read_gray \u_inbuf.read_gray
connect -set probe_read_stage1 \u_inbuf.u_read_sync.stage1
connect -set probe_read_stage2 \u_inbuf.u_read_sync.stage2
connect -set probe_read_stage3 \u_inbuf.u_read_sync.stage3
connect -set probe_read_late \u_inbuf.u_read_sync.late
connect -set probe_admit_unit \u_inbuf.admit_unit
connect -set probe_head_unit \u_inbuf.head_unit
connect -set probe_receiving \u_inbuf.receiving
connect -set probe_unit_done \u_inbuf.unit_done
connect -set probe_peeked \u_inbuf.peeked
connect -set probe_peek_pending \u_inbuf.peek_pending
connect -set probe_current_valid \u_inbuf.current_valid
connect -set probe_current_kind \u_inbuf.current_kind
connect -set probe_current_unit \u_inbuf.current_unit
connect -set probe_phase_active \u_inbuf.phase_active
connect -set probe_phase_unit \u_inbuf.phase_unit
connect -set probe_tag_valid0 \u_inbuf.tag_valid0
connect -set probe_tag_dest0 \u_inbuf.tag_dest0
connect -set probe_first_heads \u_inbuf.u_regfile0.first_heads
connect -set probe_kept_word0 \u_inbuf.u_regfile0.kept_word
connect -set probe_read_data0 \u_inbuf.read_data0
connect -set probe_write_data0 \u_inbuf.write_data0
connect -set probe_beat_count \u_inbuf.beat_count
connect -set probe_phase_age \u_inbuf.phase_age
connect -set probe_kept_word1 \u_inbuf.u_regfile1.kept_word
connect -set probe_read_data1 \u_inbuf.read_data1
connect -set probe_tag_valid1 \u_inbuf.tag_valid1
connect -set probe_tag_dest1 \u_inbuf.tag_dest1
connect -set probe_tag_beat0 \u_inbuf.tag_beat0
connect -set probe_tag_beat1 \u_inbuf.tag_beat1
connect -set probe_read_dest0 \u_inbuf.read_dest0
connect -set probe_read_dest1 \u_inbuf.read_dest1
connect -set probe_block_low0 \u_inbuf.block_low0
connect -set probe_block_high0 \u_inbuf.block_high0
connect -set probe_block_low1 \u_inbuf.block_low1
connect -set probe_block_high1 \u_inbuf.block_high1
connect -set probe_pair_valid1 \u_inbuf.pair_valid1
connect -set probe_pair_valid2 \u_inbuf.pair_valid2
connect -set probe_pair_valid3 \u_inbuf.pair_valid3
connect -set probe_pair_index1 \u_inbuf.pair_index1
connect -set probe_pair_index2 \u_inbuf.pair_index2
connect -set probe_pair_index3 \u_inbuf.pair_index3
connect -set probe_write_data1 \u_inbuf.write_data1
cd ..
halves: chformal -remove c:a_* c:h_pointer_* c:h_slot_* c:h_pick_*
pointers: chformal -assert2assume c:h_reset_*
pointers: chformal -remove c:a_* c:h_slot_* c:h_pick_*
control: chformal -assert2assume c:h_reset_* c:h_pointer_*
control: chformal -remove c:h_pick_*
data: chformal -assert2assume c:h_reset_* c:h_pointer_* c:h_slot_*
reset: chformal -remove c:h_*
reach: chformal -remove c:h_*
mutant_reset: chformal -remove c:h_*
mutant_control: chformal -remove c:h_*
mutant_data: chformal -remove c:h_*
reach_port: chformal -remove c:r_* c:r_port_close %d
reach_block: chformal -remove c:r_* c:r_block_read %d
reach_second: chformal -remove c:r_* c:r_second_unit %d
reach_pair: chformal -remove c:r_* c:r_pair_high %d
reach_packet: chformal -remove c:r_* c:r_packet_beat %d
reach_drained: chformal -remove c:r_* c:r_drained %d
reach_fe_alone: chformal -remove c:r_* c:r_fe_alone %d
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
