# SETTINGS
set corner $::env(OWN_CORNER)
set mode $::env(OWN_MODE)
set tag [dict get {ss SS tt TT ff FF} $corner]
set skew_limit [expr {[info exists ::env(OWN_SKEW_PS)] ? $::env(OWN_SKEW_PS) : 80}]
set insertion_limit [expr {[info exists ::env(OWN_INSERTION_PS)] ? $::env(OWN_INSERTION_PS) : 350}]
set bus_limit [expr {[info exists ::env(OWN_BUS_SKEW_PS)] ? $::env(OWN_BUS_SKEW_PS) : 500}]
set hold_limit [expr {[info exists ::env(OWN_HOLD_PS)] ? $::env(OWN_HOLD_PS) : 0}]
set failures {}

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc judge {name value limit sense} {
  global failures
  figure $name [format %.2f $value]
  if {($sense eq "max" && $value > $limit) || ($sense eq "min" && $value < $limit)} {
    lappend failures "$name [format %.2f $value] (limit $limit)"
  }
}

source [file join [file dirname [info script]] read_layout.tcl]

# Drivers without parasitics are allowed only where nothing is loaded (spare adder and macro outputs).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "parasitic annotation report not parsed"
}
set loaded_unannotated 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] || [llength [get_ports -quiet -of_objects $net]]} {
    incr loaded_unannotated
    puts "loaded net without parasitics: [get_full_name $net]"
  }
}
figure unannotated_drivers_${mode}_$corner $unannotated
if {$loaded_unannotated} {
  lappend failures "$loaded_unannotated loaded nets without parasitics"
}

# CLOCK TREES
# Functional mode only. Each sink's late rising arrival from its clock port, root mux included.
# Skew is the spread over every register, latch and macro clock pin of the tree; the clock gate
# is a branch, not a sink. The figures without the macros are for information.
set sinks [expr {$mode eq "func" ? [all_registers -clock_pins] : {}}]
foreach macro $macros {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name==$macro"] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==input"] {
      # A write clock launches nothing, so only the Liberty clock attribute marks it.
      if {[get_property [get_lib_pins $macro/[get_property $pin lib_pin_name]] is_clock]} {
        lappend sinks $pin
      }
    }
  }
}
foreach clock {core_clk fe_clk fec_clk} {
  set arrivals($clock) {}
  set arrival_pins($clock) {}
  set register_arrivals($clock) {}
}
set seen {}
foreach pin $sinks {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [dict exists $seen [get_full_name $pin]]} continue
  dict set seen [get_full_name $pin] 1
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[info exists arrivals($name)]} {
      set arrival [get_property $pin arrival_max_rise]
      lappend arrivals($name) $arrival
      lappend arrival_pins($name) [list $arrival $pin]
      if {[lsearch -exact $macros $master] < 0} {
        lappend register_arrivals($name) $arrival
      } elseif {$mode eq "func"} {
        puts [format "macro clock pin %-64s %s %7.2f ps" [get_full_name $pin] $name $arrival]
      }
    }
  }
}
foreach clock [expr {$mode eq "func" ? {core_clk fe_clk fec_clk} : {}}] {
  set values $arrivals($clock)
  if {[llength $values] < 2} {
    lappend failures "$clock has [llength $values] clock sinks"
    continue
  }
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  figure clock_sinks_${clock} [llength $values]
  judge clock_skew_${clock}_${corner}_ps [expr {$latest - $earliest}] $skew_limit max
  judge clock_insertion_${clock}_${corner}_ps $latest $insertion_limit max
  # The late clock paths of the latest and the earliest sink, stage by stage, as the launch of
  # a path from the sink. A write clock launches nothing, so its path shows as a capture.
  set ordered [lsort -real -index 0 $arrival_pins($clock)]
  foreach {label entry} [list latest [lindex $ordered end] earliest [lindex $ordered 0]] {
    set pin [lindex $entry 1]
    puts "$clock $label sink [get_full_name $pin] at [format %.2f [lindex $entry 0]] ps"
    if {[llength [find_timing_paths -from $pin -path_delay max]]} {
      report_checks -from $pin -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
    } else {
      set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"]
      report_checks -to $inputs -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
  }
  set values $register_arrivals($clock)
  figure clock_skew_${clock}_registers_${corner}_ps [format %.2f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  figure clock_insertion_${clock}_registers_${corner}_ps [format %.2f [tcl::mathfunc::max {*}$values]]
}

# CROSSING BUSES
# For each bit, the arrival at the first synchronizer stage (launch tree and data path, late or
# early) against the capture clock at that stage (early or late), so the spread bounds what two
# bits of one bus can differ by. The framing-error event and the reset synchronizers form no
# Gray bus and are left out by their launch flops.
if {$mode eq "func" && $corner ne "tt"} {
  set buses {}
  foreach cell [get_cells -hierarchical *sync_stage1*] {
    set name [get_full_name $cell]
    if {![llength [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]]} {
      puts "crossing: $name ([get_property $cell ref_name]) is no register"
      continue
    }
    if {![regexp {^(.*)\.sync_stage1} $name -> bus]} {
      error "synchronizer name not parsed: $name"
    }
    dict lappend buses $bus $cell
  }
  set bus_count 0
  foreach bus [lsort [dict keys $buses]] {
    set cells [dict get $buses $bus]
    if {[llength $cells] < 2} {
      puts "crossing $bus: [llength $cells] bit, not a bus"
      continue
    }
    set late {}
    set early {}
    set launch_clocks {}
    set launch_names {}
    foreach cell $cells {
      set data [get_pins -of_objects $cell -filter "lib_pin_name==D"]
      set capture [get_pins -of_objects $cell -filter "is_register_clock==1"]
      if {[llength $data] != 1 || [llength $capture] != 1} {
        error "[get_full_name $cell]: no single data and clock pin"
      }
      set path [lindex [find_timing_paths -to $data -path_delay max] 0]
      set start [get_property $path startpoint]
      lappend launch_names [get_full_name [get_cells -of_objects $start]]
      lappend launch_clocks [get_name [get_property $path startpoint_clock]]
      set data_late [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall])}]
      set data_early [expr {min([get_property $data arrival_min_rise], [get_property $data arrival_min_fall])}]
      lappend late [expr {$data_late - [get_property $capture arrival_min_rise]}]
      lappend early [expr {$data_early - [get_property $capture arrival_max_rise]}]
      puts [format "crossing %-40s from %-36s late %8.2f early %8.2f" [get_full_name $cell] \
        [lindex $launch_names end] [lindex $late end] [lindex $early end]]
    }
    set gray [llength [lsearch -all -glob $launch_names *gray*]]
    if {$gray == 0} {
      puts "crossing $bus: launched from [lindex $launch_names 0], not a Gray bus"
      continue
    }
    if {$gray != [llength $cells]} {
      error "$bus: launched from $launch_names"
    }
    incr bus_count
    set capture_clock [get_name [get_property $capture clocks]]
    if {[llength [lsort -unique $launch_clocks]] != 1 || [lindex $launch_clocks 0] eq $capture_clock} {
      error "$bus: launch clocks $launch_clocks against $capture_clock"
    }
    set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
    regsub -all {[^A-Za-z0-9]+} $bus _ label
    figure bus_bits_$label [llength $cells]
    judge bus_skew_${label}_${corner}_ps $spread $bus_limit max
  }
  if {$bus_count != 5} {
    lappend failures "$bus_count crossing buses found, 5 expected"
  }
}

# HOLD
# Typical corner only; the shift mode runs in a session of its own. Every endpoint within
# 10 ps is counted, and the worst ones are listed one path per endpoint.
if {$corner eq "tt"} {
  judge hold_slack_${mode}_tt_ps [sta::time_sta_ui [sta::worst_slack_cmd min]] $hold_limit min
  set near_limit 10
  set near [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $near_limit]
  set near_endpoints [lsort -unique [lmap path $near {get_full_name [get_property $path endpoint]}]]
  figure hold_endpoints_within_${near_limit}ps_${mode}_tt [llength $near_endpoints]
  set worst [lsort -real -index 0 [lmap path [find_timing_paths -path_delay min -group_path_count 10 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_name [get_property $path endpoint_clock]]
  }]]
  foreach entry [lrange $worst 0 9] {
    lassign $entry slack start end clock
    puts [format "HOLDPATH %s %.2f %s %s %s" $mode $slack $clock $start $end]
  }
  report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

# VERDICT
if {[llength $failures]} {
  foreach failure $failures {
    puts "MISS $failure"
  }
  exit 1
}
puts "own timing $corner: all targets met"
exit 0
