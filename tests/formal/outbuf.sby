[tasks]
reset prove
credit prove
pointer prove
count prove
account prove
room_chain prove
room_bound prove
room_floor prove
room_flags prove
room_reserved prove
room_high prove
room_low prove
order prove
flow_seen prove
rate prove
rate_grant prove
flow prove
reach_port reach
reach_credit reach
reach_fill reach
reach_alone reach
reach_shown reach
reach_release reach
reach_room reach
reach_picked reach
reach_flow reach
reach_unseen reach
reach_held reach
mutant_reset mutant
mutant_credit mutant
mutant_pointer mutant
mutant_count mutant
mutant_account mutant
mutant_room mutant
mutant_order mutant
mutant_flow mutant
mutant_rate mutant
mutant_rate_grant mutant
bad_ratio mutant

[options]
prove: mode prove
prove: depth 1
reach: mode bmc
reach: depth 100
mutant: mode bmc
mutant: depth 100
multiclock off

[engines]
prove: smtbmc z3
reach: abc bmc3
mutant: abc bmc3

[script]
read_slang sync_cell_model.sv regfile_model.sv fde_outbuf.sv --top fde_outbuf --top sync_cell
reset: read_verilog -formal -sv -D CHECK_RESET outbuf_harness.sv
credit: read_verilog -formal -sv -D CHECK_LINK outbuf_harness.sv
pointer: read_verilog -formal -sv -D CHECK_LINK outbuf_harness.sv
count: read_verilog -formal -sv -D CHECK_LINK outbuf_harness.sv
account: read_verilog -formal -sv -D CHECK_LINK outbuf_harness.sv
room_chain: read_verilog -formal -sv -D CHECK_LINK -D ROOM_BEFORE outbuf_harness.sv
room_bound: read_verilog -formal -sv -D CHECK_LINK -D ROOM_BEFORE outbuf_harness.sv
room_floor: read_verilog -formal -sv -D CHECK_LINK -D ROOM_BEFORE outbuf_harness.sv
room_flags: read_verilog -formal -sv -D CHECK_LINK -D ROOM_BEFORE outbuf_harness.sv
room_reserved: read_verilog -formal -sv -D CHECK_LINK -D ROOM_BEFORE outbuf_harness.sv
room_high: read_verilog -formal -sv -D CHECK_LINK -D ROOM_BEFORE outbuf_harness.sv
room_low: read_verilog -formal -sv -D CHECK_LINK -D ROOM_BEFORE outbuf_harness.sv
order: read_verilog -formal -sv -D CHECK_LINK outbuf_harness.sv
flow_seen: read_verilog -formal -sv -D SLOT_CORE -D WRITE_RATE -D CLOCK_RATIO -D CHECK_FULL outbuf_harness.sv
rate: read_verilog -formal -sv -D SLOT_CORE -D WRITE_RATE -D CLOCK_RATIO -D FEC_GAP -D CHECK_FULL outbuf_harness.sv
rate_grant: read_verilog -formal -sv -D SLOT_CORE -D WRITE_RATE -D CLOCK_RATIO -D FEC_GAP -D CHECK_FULL outbuf_harness.sv
flow: read_verilog -formal -sv -D SLOT_CORE -D WRITE_RATE -D CLOCK_RATIO -D FEC_GAP -D CHECK_FULL outbuf_harness.sv
reach_port: read_verilog -formal -sv -D STEADY -D REACH outbuf_harness.sv
reach_credit: read_verilog -formal -sv -D STEADY -D REACH outbuf_harness.sv
reach_fill: read_verilog -formal -sv -D STEADY -D REACH outbuf_harness.sv
reach_alone: read_verilog -formal -sv -D STEADY -D REACH outbuf_harness.sv
reach_shown: read_verilog -formal -sv -D STEADY -D REACH outbuf_harness.sv
reach_release: read_verilog -formal -sv -D STEADY -D REACH outbuf_harness.sv
reach_room: read_verilog -formal -sv -D STEADY -D REACH outbuf_harness.sv
reach_picked: read_verilog -formal -sv -D STEADY -D REACH outbuf_harness.sv
reach_flow: read_verilog -formal -sv -D SLOT_CORE -D WRITE_RATE -D CLOCK_RATIO -D FEC_GAP -D STEADY -D REACH outbuf_harness.sv
reach_unseen: read_verilog -formal -sv -D CLOCK_RATIO -D STEADY -D REACH outbuf_harness.sv
reach_held: read_verilog -formal -sv -D SLOT_CORE -D WRITE_RATE -D CLOCK_RATIO -D FEC_GAP -D STEADY -D REACH outbuf_harness.sv
mutant_reset: read_verilog -formal -sv -D CHECK_RESET -D STEADY outbuf_harness.sv
mutant_credit: read_verilog -formal -sv -D CHECK_LINK -D STEADY outbuf_harness.sv
mutant_pointer: read_verilog -formal -sv -D CHECK_LINK -D STEADY outbuf_harness.sv
mutant_count: read_verilog -formal -sv -D CHECK_LINK -D STEADY outbuf_harness.sv
mutant_account: read_verilog -formal -sv -D CHECK_LINK -D STEADY outbuf_harness.sv
mutant_room: read_verilog -formal -sv -D CHECK_LINK -D STEADY outbuf_harness.sv
mutant_order: read_verilog -formal -sv -D CHECK_LINK -D STEADY outbuf_harness.sv
mutant_flow: read_verilog -formal -sv -D CLOCK_RATIO -D CHECK_FULL -D STEADY outbuf_harness.sv
mutant_rate: read_verilog -formal -sv -D WRITE_RATE -D CLOCK_RATIO -D FEC_GAP -D STEADY outbuf_harness.sv
mutant_rate_grant: read_verilog -formal -sv -D WRITE_RATE -D CLOCK_RATIO -D FEC_GAP -D STEADY outbuf_harness.sv
bad_ratio: read_verilog -formal -sv -D CHECK_FULL -D STEADY -D STEER outbuf_harness.sv
prep -top outbuf_harness
flatten
cd outbuf_harness
connect -set probe_running \u_outbuf.running
connect -set probe_full \u_outbuf.full
connect -set probe_room \u_outbuf.room
connect -set probe_read \u_outbuf.read_enable
connect -set probe_write \u_outbuf.write_enable
connect -set probe_write_pointer \u_outbuf.write_pointer
connect -set probe_write_gray \u_outbuf.write_gray
connect -set probe_write_stage1 \u_outbuf.u_write_sync.stage1
connect -set probe_write_stage2 \u_outbuf.u_write_sync.stage2
connect -set probe_write_stage3 \u_outbuf.u_write_sync.stage3
connect -set probe_write_late \u_outbuf.u_write_sync.late
connect -set probe_read_pointer \u_outbuf.read_pointer
connect -set probe_read_gray \u_outbuf.read_gray
connect -set probe_read_stage1 \u_outbuf.u_read_sync.stage1
connect -set probe_read_stage2 \u_outbuf.u_read_sync.stage2
connect -set probe_read_stage3 \u_outbuf.u_read_sync.stage3
connect -set probe_read_late \u_outbuf.u_read_sync.late
connect -set probe_credit_in \u_outbuf.credit_in
connect -set probe_credit_total \u_outbuf.credit_total
connect -set probe_credit_gray \u_outbuf.credit_gray
connect -set probe_credit_stage1 \u_outbuf.u_credit_sync.stage1
connect -set probe_credit_stage2 \u_outbuf.u_credit_sync.stage2
connect -set probe_credit_stage3 \u_outbuf.u_credit_sync.stage3
connect -set probe_credit_late \u_outbuf.u_credit_sync.late
connect -set probe_credits \u_outbuf.credits
connect -set probe_reserved \u_outbuf.reserved_total
connect -set probe_link_count \u_outbuf.link_count
connect -set probe_read_tag \u_outbuf.read_tag
connect -set probe_read_data \u_outbuf.read_data
connect -set probe_kept_address \u_outbuf.u_regfile.kept_address
connect -set probe_kept_word \u_outbuf.u_regfile.kept_word
connect -set probe_core_half1 \u_core_half_reset.stage1
connect -set probe_core_half2 \u_core_half_reset.stage2
connect -set probe_core_half3 \u_core_half_reset.stage3
connect -set probe_core_half_late \u_core_half_reset.late
connect -set probe_fec_half1 \u_fec_half_reset.stage1
connect -set probe_fec_half2 \u_fec_half_reset.stage2
connect -set probe_fec_half3 \u_fec_half_reset.stage3
connect -set probe_fec_half_late \u_fec_half_reset.late
cd ..
reset: chformal -remove c:h_credit_* c:h_pointer_* c:h_count_* c:a_credit c:a_shown_whole c:h_account_* c:h_room_* c:a_room_* c:h_pick_* c:a_order
credit: chformal -assert2assume c:h_reset_* c:a_valid_* c:a_link_*
credit: chformal -remove c:h_pointer_* c:h_count_* c:a_credit c:a_shown_whole c:h_account_* c:h_room_* c:a_room_* c:h_pick_* c:a_order
pointer: chformal -assert2assume c:h_reset_* c:a_valid_* c:a_link_*
pointer: chformal -remove c:h_credit_* c:h_count_* c:a_credit c:a_shown_whole c:h_account_* c:h_room_* c:a_room_* c:h_pick_* c:a_order
count: chformal -assert2assume c:h_reset_* c:a_valid_* c:a_link_* c:h_credit_* c:h_pointer_*
count: chformal -remove c:h_account_* c:h_room_* c:a_room_* c:h_pick_* c:a_order
account: chformal -assert2assume c:h_reset_* c:a_valid_* c:a_link_* c:h_credit_* c:h_pointer_* c:h_count_* c:a_credit c:a_shown_whole
account: chformal -remove c:h_room_* c:a_room_* c:h_pick_* c:a_order
room_chain: chformal -assert2assume c:h_reset_* c:a_valid_* c:a_link_* c:h_credit_* c:h_pointer_* c:h_count_* c:a_credit c:a_shown_whole c:h_account_*
room_chain: chformal -remove c:h_pick_* c:a_order c:h_room_bound c:h_room_floor c:h_room_flags c:h_room_reserved c:a_room_high c:a_room_low
room_bound: chformal -assert2assume c:h_reset_* c:a_valid_* c:a_link_* c:h_credit_* c:h_pointer_* c:h_count_* c:a_credit c:a_shown_whole c:h_account_* c:h_room_credit_chain
room_bound: chformal -remove c:h_pick_* c:a_order c:h_room_floor c:h_room_flags c:h_room_reserved c:a_room_high c:a_room_low
room_floor: chformal -assert2assume c:h_reset_* c:a_valid_* c:a_link_* c:h_credit_* c:h_pointer_* c:h_count_* c:a_credit c:a_shown_whole c:h_account_* c:h_room_credit_chain c:h_room_bound
room_floor: chformal -remove c:h_pick_* c:a_order c:h_room_flags c:h_room_reserved c:a_room_high c:a_room_low
room_flags: chformal -assert2assume c:h_reset_* c:a_valid_* c:a_link_* c:h_credit_* c:h_pointer_* c:h_count_* c:a_credit c:a_shown_whole c:h_account_* c:h_room_credit_chain c:h_room_bound c:h_room_floor
room_flags: chformal -remove c:h_pick_* c:a_order c:h_room_reserved c:a_room_high c:a_room_low
room_reserved: chformal -assert2assume c:h_reset_* c:a_valid_* c:a_link_* c:h_credit_* c:h_pointer_* c:h_count_* c:a_credit c:a_shown_whole c:h_account_* c:h_room_credit_chain c:h_room_bound c:h_room_floor c:h_room_flags
room_reserved: chformal -remove c:h_pick_* c:a_order c:a_room_high c:a_room_low
room_high: chformal -assert2assume c:h_reset_* c:a_valid_* c:a_link_* c:h_credit_* c:h_pointer_* c:h_count_* c:a_credit c:a_shown_whole c:h_account_* c:h_room_credit_chain c:h_room_bound c:h_room_floor c:h_room_flags c:h_room_reserved
room_high: chformal -remove c:h_pick_* c:a_order c:a_room_low
room_low: chformal -assert2assume c:h_reset_* c:a_valid_* c:a_link_* c:h_credit_* c:h_pointer_* c:h_count_* c:a_credit c:a_shown_whole c:h_account_* c:h_room_credit_chain c:h_room_bound c:h_room_floor c:h_room_flags c:h_room_reserved c:a_room_high
room_low: chformal -remove c:h_pick_* c:a_order
order: chformal -assert2assume c:h_reset_* c:a_valid_* c:a_link_* c:h_credit_* c:h_pointer_* c:h_count_* c:a_credit c:a_shown_whole c:h_account_* c:h_room_* c:a_room_*
flow_seen: chformal -assert2assume c:h_reset_* c:a_valid_* c:a_link_* c:h_credit_* c:h_pointer_* c:h_count_* c:a_credit c:a_shown_whole c:h_account_* c:h_room_* c:a_room_* c:h_pick_*
flow_seen: chformal -remove c:a_no_full
rate: chformal -assert2assume c:h_reset_* c:a_valid_* c:a_link_* c:h_credit_* c:h_pointer_* c:h_count_* c:a_credit c:a_shown_whole c:h_account_* c:h_room_* c:a_room_* c:h_pick_* c:h_flow_* c:a_occupancy
rate: chformal -remove c:a_no_full c:h_rate_flags c:h_rate_grant c:h_rate_order c:h_rate_past
rate_grant: chformal -assert2assume c:h_reset_* c:a_valid_* c:a_link_* c:h_credit_* c:h_pointer_* c:h_count_* c:a_credit c:a_shown_whole c:h_account_* c:h_room_* c:a_room_* c:h_pick_* c:h_flow_* c:a_occupancy c:h_rate_missed c:h_rate_step c:h_rate_same c:h_rate_moved c:h_rate_down c:h_rate_credit_step c:h_rate_copy c:h_rate_copy_fill c:h_rate_ratio c:h_rate_slot c:h_rate_window c:h_rate_held c:h_rate_keep_gray c:h_rate_keep
rate_grant: chformal -remove c:a_no_full
flow: chformal -assert2assume c:h_reset_* c:a_valid_* c:a_link_* c:h_credit_* c:h_pointer_* c:h_count_* c:a_credit c:a_shown_whole c:h_account_* c:h_room_* c:a_room_* c:h_pick_* c:h_flow_* c:a_occupancy c:h_rate_*
reach_port: chformal -remove c:h_* c:a_* c:r_* c:r_port_close %d
reach_credit: chformal -remove c:h_* c:a_* c:r_* c:r_credit %d
reach_fill: chformal -remove c:h_* c:a_* c:r_* c:r_fill %d
reach_alone: chformal -remove c:h_* c:a_* c:r_* c:r_alone %d
reach_shown: chformal -remove c:h_* c:a_* c:r_* c:r_shown %d
reach_release: chformal -remove c:h_* c:a_* c:r_* c:r_release %d
reach_room: chformal -remove c:h_* c:a_* c:r_* c:r_room_low %d
reach_picked: chformal -remove c:h_* c:a_* c:r_* c:r_picked %d
reach_flow: chformal -remove c:h_* c:a_* c:r_* c:r_flow %d
reach_unseen: chformal -remove c:h_* c:a_* c:r_* c:r_unseen %d
reach_held: chformal -remove c:h_* c:a_* c:r_* c:r_held %d
mutant_reset: chformal -remove c:h_* c:a_* %u c:h_reset_* c:a_valid_* %u c:a_link_* %u %d
mutant_credit: chformal -remove c:h_* c:a_* %u c:h_credit_* %d
mutant_pointer: chformal -remove c:h_* c:a_* %u c:h_pointer_* %d
mutant_count: chformal -remove c:h_* c:a_* %u c:a_credit %d
mutant_account: chformal -remove c:h_* c:a_* %u c:h_account_* %d
mutant_room: chformal -remove c:h_* c:a_* %u c:h_room_* c:a_room_* %u %d
mutant_order: chformal -remove c:h_* c:a_* %u c:a_order %d
mutant_flow: chformal -remove c:h_* c:a_* %u c:h_flow_* %d
mutant_rate: chformal -remove c:h_* c:a_* %u c:h_rate_held c:h_rate_keep %u %d
mutant_rate_grant: chformal -remove c:h_* c:a_* %u c:h_rate_flags c:h_rate_grant c:h_rate_order c:h_rate_past %u %u %u %d
bad_ratio: chformal -remove c:h_* c:a_* %u c:a_no_full %d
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
outbuf_harness.sv
regfile_model.sv
../../rtl/fde_outbuf.sv
