# SETTINGS
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set macros {fakeram7_64x28 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64}
set corners [expr {[info exists ::env(CORRELATION_CORNERS)] ? $::env(CORRELATION_CORNERS) : {slow fast}}]
set modes [expr {[info exists ::env(CORRELATION_MODES)] ? $::env(CORRELATION_MODES) : {func shift}}]
set tags {slow SS typical TT fast FF}
set sdc_dir [expr {[info exists ::env(CORRELATION_SDC_DIR)] ? $::env(CORRELATION_SDC_DIR) : "$::env(FDE_ROOT)/constraints"}]

# LIBRARIES
# One library set for each corner, read as the flow reads them (CORNERS = slow fast).
proc corner_files {tag} {
  global nldm macros
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      lappend files $nldm/asap7sc7p5t_$name
    }
  }
  foreach macro $macros {
    lappend files $nldm/$macro.lib
  }
  return $files
}
define_corners {*}$corners
foreach corner $corners {
  set files($corner) [corner_files [dict get $tags $corner]]
  foreach file $files($corner) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(CORRELATION_ODB)

# MODES
# As in the flow's mode hook: the first mode takes over the corners' scenes, and every other
# mode gets a scene for each corner, named after both, before its constraints are read.
# CORRELATION_SCENES_LATE=1 reads the constraints first, as the hook did up to r10, so that
# the port budgets of that mode find no clock arrival.
set ::clock_tree_built 1
set scenes_first [expr {!([info exists ::env(CORRELATION_SCENES_LATE)] && $::env(CORRELATION_SCENES_LATE))}]
set scenes {}
foreach mode $modes {
  set sdc $sdc_dir/fde_engine.$mode.sdc
  if {$mode eq [lindex $modes 0]} {
    read_sdc -mode $mode $sdc
    foreach corner $corners {
      lappend scenes [list $corner $mode $corner]
    }
    continue
  }
  if {$scenes_first} {
    set_mode $mode
  } else {
    read_sdc -mode $mode $sdc
  }
  foreach corner $corners {
    define_scene ${corner}_$mode -mode $mode -liberty $files($corner)
    lappend scenes [list ${corner}_$mode $mode $corner]
  }
  if {$scenes_first} {
    read_sdc -mode $mode $sdc
  }
}
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# PARASITICS
# One file for all corners, as the flow's final report reads it, or corner=file pairs.
source $platform/setRC.tcl
foreach item $::env(CORRELATION_SPEF) {
  if {[regexp {^([a-z]+)=(.+)$} $item -> corner file]} {
    read_spef -corner $corner $file
  } else {
    read_spef $item
  }
}

# ENDPOINTS
# The worst path to each endpoint, for each scene and side, with the kind of cell at both ends.
proc kind {pin} {
  global macros
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [get_property [$pin instance] ref_name]
  if {[lsearch -exact $macros $master] >= 0} {
    return macro
  }
  if {[string match DLL* $master] || [string match DHL* $master]} {
    return latch
  }
  if {[string match ICG* $master]} {
    return gate
  }
  return register
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

set out [open $::env(CORRELATION_OUT) w]
puts $out [join {scene mode corner side role group slack_ns endpoint end_kind startpoint start_kind start_clock end_clock} \t]
foreach scene $scenes {
  lassign $scene name mode corner
  foreach side {max min} {
    set count 0
    foreach end [find_timing_paths -path_delay $side -scenes $name -group_path_count 100000000 -endpoint_path_count 1] {
      set slack [$end slack]
      if {$slack > 1e-6} continue
      set end_pin [$end pin]
      set start_pin [get_property $end startpoint]
      puts $out [join [list $name $mode $corner $side [$end check_role] [$end path_group_name] \
        [format %.6f [expr {$slack * 1e9}]] [get_full_name $end_pin] [kind $end_pin] \
        [get_full_name $start_pin] [kind $start_pin] \
        [clock_name [$end startpoint_clock]] [clock_name [$end target_clk]]] \t]
      incr count
    }
    puts "correlation: scene $name $side: $count endpoints"
  }
}
close $out
