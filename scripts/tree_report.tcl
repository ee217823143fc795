# SETTINGS
set tag [expr {[info exists ::env(TREE_CORNER)] ? $::env(TREE_CORNER) : "SS"}]
set clocks [expr {[info exists ::env(TREE_CLOCKS)] ? $::env(TREE_CLOCKS) : {core_clk fe_clk fec_clk}}]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set macros {fakeram7_64x28 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64}

proc line {args} {
  puts [join $args "\t"]
}

# LIBRARIES AND LAYOUT
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                  SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $nldm/asap7sc7p5t_$file
  }
}
foreach macro $macros {
  read_liberty $nldm/$macro.lib
}
# A stage's DEF with the kit's LEFs, or its database where the timer reads that.
if {[info exists ::env(TREE_DEF)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(TREE_DEF)
} else {
  read_db $::env(TREE_ODB)
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# An extracted SPEF where the stage has one, else the placement estimate with clock wires on M5
# as the tree stage sets them.
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
  set parasitics spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics placement
}
line parasitics $parasitics $tag

proc arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "pin $name not found"
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "pin $name has no arrival"
  }
  return $value
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc trace_path {clock label sink_pin} {
  upvar 1 sink_driver sink_driver parent parent mux mux mux_input mux_input buffer buffer
  global block dbu
  set chain {}
  set current [dict get $sink_driver $sink_pin]
  while {1} {
    set inst_name [join [lrange [split $current /] 0 end-1] /]
    set inst [$block findInst $inst_name]
    set input [clock_input $inst]
    if {$inst eq $mux} {
      set input $mux_input
    }
    lappend chain [list $inst [iterm_name $input] $current]
    if {$inst eq $mux} break
    set current [dict get $parent $inst_name]
  }
  lappend chain [list $buffer [iterm_name [$buffer findITerm A]] [iterm_name [$buffer findITerm Y]]]
  foreach item [lreverse $chain] {
    lassign $item inst input output
    lassign [$inst getLocation] x y
    line $clock $label [[$inst getMaster] getName] [$inst getName] \
      [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]] \
      [format %.2f [arrival $input]] [format %.2f [arrival $output]]
  }
  line $clock $label sink $sink_pin - - [format %.2f [arrival $sink_pin]] -
}

# TREES
# Each functional tree is walked from its port through the port buffer and root mux, then down
# through buffers, inverters, hold cells and clock gates. Every other input on the way is a sink.
set dbu [$block getDbUnitsPerMicron]
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    error "port $clock not found"
  }
  set buffer [$block findInst "${clock}_port_buffer"]
  if {$buffer eq "NULL"} {
    error "port buffer of $clock not found"
  }
  set mux_input ""
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set mux_input $iterm
    }
  }
  if {$mux_input eq ""} {
    error "root mux of $clock not found"
  }
  set mux [$mux_input getInst]
  set root [output_iterm $mux]

  set buffers 0
  set gates {}
  set holds 0
  set length 0
  set nets 0
  set deepest 0
  set sinks {}
  set sink_driver [dict create]
  set parent [dict create]
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item driver level
    set net [$driver getNet]
    if {$net eq "NULL"} continue
    incr nets
    set length [expr {$length + [half_perimeter $net]}]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set input [clock_input $inst]
      if {$input ne "NULL" && [$input getMTerm] eq [$iterm getMTerm]} {
        dict set parent [$inst getName] [iterm_name $driver]
        if {[string match ICG* $master]} {
          dict incr gates $master
        } elseif {[string match HB* $master]} {
          incr holds
        } else {
          incr buffers
        }
        lappend queue [list [output_iterm $inst] [expr {$level + 1}]]
      } elseif {![string match ICG* $master]} {
        lappend sinks [list [iterm_name $iterm] $level]
        dict set sink_driver [iterm_name $iterm] [iterm_name $driver]
        set deepest [expr {max($deepest, $level)}]
      }
    }
  }

  # SINK ARRIVALS
  # Registers, latches and macro clock pins, as the limits count them. A data input that the
  # walk reaches is a clock-as-data load and is listed apart.
  set arrivals {}
  set register_arrivals {}
  set others {}
  foreach sink $sinks {
    lassign $sink name level
    set pin [get_pins $name]
    set cell_master [get_property [get_cells -of_objects $pin] ref_name]
    set is_macro [expr {[lsearch -exact $macros $cell_master] >= 0}]
    if {$is_macro} {
      set is_clock [get_property [get_lib_pins $cell_master/[get_property $pin lib_pin_name]] is_clock]
    } else {
      set is_clock [get_property $pin is_register_clock]
    }
    if {!$is_clock} {
      lappend others $name
      continue
    }
    set value [arrival $name]
    lappend arrivals [list $value $name $level]
    if {!$is_macro} {
      lappend register_arrivals $value
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals end] latest latest_pin latest_level
  lassign [lindex $arrivals 0] earliest earliest_pin
  set gate_list {}
  dict for {master count} $gates {
    lappend gate_list "$master:$count"
  }
  line $clock sinks [llength $arrivals]
  line $clock insertion_ps [format %.2f $latest]
  line $clock skew_ps [format %.2f [expr {$latest - $earliest}]]
  line $clock register_insertion_ps [format %.2f [tcl::mathfunc::max {*}$register_arrivals]]
  line $clock register_skew_ps [format %.2f [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]]
  line $clock latest $latest_pin [format %.2f $latest] level $latest_level
  line $clock earliest $earliest_pin [format %.2f $earliest]
  line $clock buffers $buffers
  line $clock clock_gates [join $gate_list " "]
  line $clock hold_cells $holds
  line $clock deepest_level $deepest
  line $clock nets $nets
  line $clock half_perimeter_um [format %.1f [expr {double($length) / $dbu}]]
  line $clock other_loads [llength $others]

  # CLOCK GATES
  # Each gate with the arrival at its clock input and the spread of the sinks that it feeds.
  set below [dict create]
  foreach item $arrivals {
    lassign $item value name
    set current [dict get $sink_driver $name]
    while {1} {
      set inst_name [join [lrange [split $current /] 0 end-1] /]
      set inst [$block findInst $inst_name]
      if {$inst eq $mux} break
      if {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend below $inst_name $value
        break
      }
      set current [dict get $parent $inst_name]
    }
  }
  dict for {inst_name values} $below {
    set inst [$block findInst $inst_name]
    lassign [$inst getLocation] x y
    line $clock gate [[$inst getMaster] getName] $inst_name \
      [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]] \
      [format %.2f [arrival $inst_name/CLK]] [llength $values] \
      [format %.2f [tcl::mathfunc::min {*}$values]] [format %.2f [tcl::mathfunc::max {*}$values]]
  }

  # PATHS
  # The latest sink and every macro clock pin, from the port to the sink, each cell with its
  # master, location and the arrival at its input and output.
  trace_path $clock latest_path $latest_pin
  # MACRO CLOCK PINS
  foreach item $arrivals {
    lassign $item value name level
    set cell_master [get_property [get_cells -of_objects [get_pins $name]] ref_name]
    if {[lsearch -exact $macros $cell_master] >= 0} {
      line $clock macro $name [format %.2f $value] level $level
      trace_path $clock macro_path $name
    }
  }
}
