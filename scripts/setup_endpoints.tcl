# SETTINGS
set tag SS
set group $::env(SETUP_GROUP)
set limit_ps $::env(SETUP_LIMIT_PS)
set out [open $::env(SETUP_TSV) w]

source [file join [file dirname [info script]] read_corner.tcl]

# DESIGN
# With SETUP_SPEF the clocks are propagated through the built trees and the wires are extracted.
# Without it the stage has no tree yet: clocks stay ideal and wires are estimated from placement.
read_def $::env(SETUP_DEF)
if {[info exists ::env(SETUP_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SETUP_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SETUP_SPEF)
} else {
  read_sdc $::env(SETUP_SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

proc pin_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return "[get_full_name [get_cells -of_objects $pin]]/[get_property $pin lib_pin_name]"
}

proc master {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# ENDPOINTS
# The worst path to every endpoint of the group under the limit, with the masters of its stages.
puts $out [join {slack_ps endpoint end_master startpoint start_master stages masters} \t]
set count 0
foreach path [find_timing_paths -path_delay max -path_group $group -group_path_count 100000000 \
    -endpoint_path_count 1 -slack_max $limit_ps] {
  set points [get_property $path points]
  set masters {}
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      lappend masters [master $pin]
    }
  }
  set end_pin [get_property $path endpoint]
  set start_pin [get_property $path startpoint]
  puts $out [join [list [format %.2f [get_property $path slack]] [pin_name $end_pin] [master $end_pin] \
    [pin_name $start_pin] [master $start_pin] [llength $masters] [join $masters ,]] \t]
  incr count
}
close $out
puts "setup_endpoints: $count endpoints of $group under $limit_ps ps"
