# CLOCK WIRES
# Clock wires are estimated on M5, where the trees run, rather than at the platform's average.
set_wire_rc -clock -layer M5

# MODES
# With the shift mode loaded, the tree builder sees the paths between the three trees that
# scan_clk drives together, and balances them against each other.
set ::clock_tree_built 0
source $::env(FDE_FLOW)/modes.tcl

# CLOCK ROOTS
# Each functional clock enters through its port buffer and root mux, which stand beside the port
# so that the tree's trunk starts at the edge. The macro clock pins stay on the nets of the
# trees, and the builder balances them with the registers.
set block [ord::get_db_block]
foreach port {core_clk fe_clk fec_clk} {
  set bterm [$block findBTerm $port]
  set buffer [$block findInst "${port}_port_buffer"]
  if {$bterm eq "NULL" || $buffer eq "NULL"} {
    error "clock root of $port not found"
  }
  set muxes {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $muxes [$iterm getInst]] < 0} {
      lappend muxes [$iterm getInst]
    }
  }
  if {[llength $muxes] != 1} {
    error "$port: the port buffer drives [llength $muxes] cells, not the root mux alone"
  }
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [$box xMax]
  foreach inst [list $buffer [lindex $muxes 0]] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}
detailed_placement

# PORT NETS
# Placement leaves each signal port on a net with a single buffer. The timing repairs after the
# tree may otherwise rebuffer such a net and hang logic on the port itself (seen on core_rst_n,
# whose reset synchronizers moved onto the port net in a development build), so the net from each
# buffered port to its buffer is held from here on; the buffer itself may still be sized. The
# clock ports have their own port buffers and trees, and the scan ports are left to the scan
# stitch, which orders the chains again after the tree.
set held 0
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact {core_clk fe_clk fec_clk scan_clk} [$bterm getName]] >= 0
      || [string match scan_* [$bterm getName]]} {
    continue
  }
  set cells [$net getITerms]
  if {[llength $cells] == 1 && [regexp {^(BUF|HB)} [[[[lindex $cells 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr held
  } else {
    lappend unbuffered [$bterm getName]
  }
}
puts "cts: $held port nets held between the port and its buffer; not on a single buffer: [llength $unbuffered] ([lrange $unbuffered 0 9])"

# SPARE FLOPS
# The tree builder cannot connect a held flop, so the spare flops are freed for it alone and held
# again as soon as the tree is built.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    $inst setDoNotTouch 0
  }
}
