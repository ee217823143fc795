# CLOCK WIRES
# Clock wires are estimated on M5, where the trees run, rather than at the platform's average.
set_wire_rc -clock -layer M5

# MODES
# With the shift mode loaded, the tree builder sees the paths between the three trees that
# scan_clk drives together, and balances them against each other.
set ::clock_tree_built 0
source $::env(FDE_FLOW)/modes.tcl

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well ahead of the flops
# that read them. Their clock pins are taken off here and hung on the register trees after.
set ::fde_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::fde_macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::fde_macro_clocks] macro clock pins held off the tree builder"
