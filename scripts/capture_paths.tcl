# SETTINGS
set corner $::env(OWN_CORNER)
set tag [dict get {ss SS tt TT ff FF} $corner]
set out [open $::env(CAPTURE_PATHS) w]

source [file join [file dirname [info script]] read_layout.tcl]

# TREES
# Each sink is given the functional tree that reaches it: the walk starts at the output of each
# root mux and passes through buffers, inverters, hold cells and clock gates.
set block [ord::get_db_block]
set tree_of {}
foreach port {core_clk fe_clk fec_clk} {
  set net [$block findNet "${port}_buffered"]
  if {$net eq "NULL"} {
    error "buffered clock net of $port not found"
  }
  set muxes [lsort -unique [lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    [$iterm getInst] getName
  }]]
  if {[llength $muxes] != 1} {
    error "$port: the port buffer drives [llength $muxes] cells, not the root mux alone"
  }
  set nets [list [[[$block findInst [lindex $muxes 0]] findITerm Y] getNet]]
  set sinks 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      # Clock pins are inputs of the clock type, which isInputSignal leaves out.
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # A clock gate is also the end of its enable's path.
      if {[string match ICG* $master]} {
        dict set tree_of [string map {\\ {}} [$inst getName]] $port
      }
      if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        set name [string map {\\ {}} [$inst getName]]
        dict set tree_of $name $port
        dict set tree_of $name/[[$iterm getMTerm] getName] $port
        incr sinks
      }
    }
  }
  puts "capture: $port tree has $sinks sinks"
}

proc tree {pin} {
  global tree_of
  if {[get_property $pin is_port]} {
    return port
  }
  set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
  # A two-port macro's read pins start with r and its write pins with w.
  if {[dict exists $tree_of $name/rclk] && [dict exists $tree_of $name/wclk]} {
    set side [dict get {r rclk w wclk} [string index [get_property $pin lib_pin_name] 0]]
    return [dict get $tree_of $name/$side]
  }
  if {[dict exists $tree_of $name]} {
    return [dict get $tree_of $name]
  }
  return none
}

proc object_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return "[get_full_name [get_cells -of_objects $pin]]/[get_property $pin lib_pin_name]"
}

# PATHS
# The worst path to each endpoint, hold and setup, with the tree at both ends.
puts $out [join {side slack_ps endpoint end_tree startpoint start_tree} \t]
foreach side {min max} {
  set count 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set end_pin [get_property $end endpoint]
    set start_pin [get_property $end startpoint]
    puts $out [join [list [dict get {min hold max setup} $side] [format %.3f [expr {[$end slack] * 1e12}]] \
      [object_name $end_pin] [tree $end_pin] [object_name $start_pin] [tree $start_pin]] \t]
    incr count
  }
  puts "capture: $count [dict get {min hold max setup} $side] endpoints"
}
close $out
