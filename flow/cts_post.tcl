set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each macro takes the leaf net of its own tree whose driver stands nearest to it.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend queue $out }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

# A macro's clock pins load a leaf far more than a flop does, so each macro gets a buffer of its own
# beside its pins, fed from the nearest leaf: the flops on that leaf keep their clock slew.
set macro_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set macro_buffers {}
foreach record $::fde_macro_clocks {
  lassign $record name pin root_name
  set inst [$block findInst $name]
  set key "$name $root_name"
  if {![dict exists $macro_buffers $key]} {
    set root [$block findNet $root_name]
    set best $root
    set best_distance inf
    lassign [$inst getLocation] mx my
    foreach net [leaf_nets $root] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $mx) + abs($dy - $my)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    # The macro buffer stands in for a leaf buffer, so it takes the net that feeds the nearest
    # leaf's driver: the macro pins then arrive with the registers, not a buffer after them.
    set feed $best
    set driver [$best getFirstOutput]
    if {$driver ne "NULL"} {
      set input [[$driver getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set feed [$input getNet]
      }
    }
    set index [dict size $macro_buffers]
    set buffer [odb::dbInst_create $block $macro_buffer_master "macro_clock_buffer_$index"]
    set clock [odb::dbNet_create $block "macro_clock_$index"]
    $clock setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock
    set box [[$inst findITerm $pin] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    dict set macro_buffers $key $clock
  }
  [$inst findITerm $pin] connect [dict get $macro_buffers $key]
}
puts "cts: [llength $::fde_macro_clocks] macro clock pins back on the register trees through [dict size $macro_buffers] buffers"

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
