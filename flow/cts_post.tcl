set block [ord::get_db_block]

# SPARE FLOPS
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# TRUNKS
# From the root mux to the first branch, each functional tree runs as one long net to the centre
# of its sinks. These nets, and the first branch net, get double width and spacing, which halves
# their resistance.
create_ndr -name fde_trunk -width *2 -spacing *2
foreach port {core_clk fe_clk fec_clk} {
  set buffer [$block findInst "${port}_port_buffer"]
  set mux [[lindex [input_loads [[$buffer findITerm Y] getNet]] 0] getInst]
  set net [[$mux findITerm Y] getNet]
  set trunk {}
  while {$net ne "NULL"} {
    lappend trunk [$net getName]
    assign_ndr -ndr fde_trunk -net [$net getName]
    set loads [input_loads $net]
    if {[llength $loads] != 1} break
    set next [[lindex $loads 0] getInst]
    if {![string match BUF* [[$next getMaster] getName]]} break
    set net [[$next findITerm Y] getNet]
  }
  puts "cts: $port trunk from [$mux getName] through [llength $trunk] nets: $trunk"
}

# SCAN ORDER
# The chains are stitched again by leaf of the finished trees. This comes before the constraints
# are read again, so that they find the new lockup latches.
source $::env(FDE_FLOW)/scan_order.tcl

# CONSTRAINTS
# Read again, so that port budgets follow the trees.
set ::clock_tree_built 1
source $::env(FDE_FLOW)/modes.tcl
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# PORT BUFFERS
# The new scan_out port buffers were held through the repair above, as after placement, and
# later repair may size them like any other cell.
foreach inst [$block getInsts] {
  if {[string match "scan_out_buffer_*" [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
