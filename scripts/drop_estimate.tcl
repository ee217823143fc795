# SETTINGS
set tag TT
set supply_v 0.7
set activity $::env(DROP_ACTIVITY)
set source_um $::env(DROP_SOURCE_UM)
set work $::env(DROP_WORK)
set feeds $::env(DROP_FEEDS)
array set calibration $::env(DROP_CALIBRATION)
file mkdir $work

source [file join [file dirname [info script]] read_corner.tcl]

# DESIGN AND POWER
# A layout before sign-off has no workload, so every net toggles DROP_ACTIVITY times per clock
# period and the macros draw their library power at that rate. The platform's RC settings are left
# out on purpose, so the router takes each layer's resistance from its size in the technology LEF,
# which gives none. With the platform's table the estimate read 15 to 18% lower and followed the
# sign-off's feed sweep less closely (run r48-trial). Wires then add no load to the cell power.
read_def $::env(DROP_DEF)
read_sdc $::env(DROP_SDC)
set_propagated_clock [all_clocks]
set_power_activity -global -activity $activity
report_power

# FEED POINTS
# The M7 points of one net from a table written by scripts/power_sources.py.
proc read_feeds {path net} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp -line "^$net = \\\[(.*)\\\]\\s*$" $text -> body]} {
    error "$path: no line for $net"
  }
  set points [regexp -all -inline {\["M7", ([0-9.]+), ([0-9.]+)\]} $body]
  if {[llength $points] == 0} {
    error "$path: $net has no M7 feed point"
  }
  set feeds {}
  foreach {- x y} $points {
    lappend feeds [list $x $y]
  }
  return $feeds
}

# WORST DROP
# The worst drop is read back from the voltage of every instance pin of the net, so a missing or
# empty voltage file stops the run instead of reading as no drop.
proc worst_drop {path net supply} {
  if {![file exists $path]} {
    error "$path: no voltage file"
  }
  set stream [open $path]
  gets $stream header
  if {![string match "Instance,Terminal,Layer,X location,Y location,Voltage*" $header]} {
    close $stream
    error "$path: unexpected header '$header'"
  }
  set count 0
  set worst -1
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      close $stream
      error "$path: unread line '$line'"
    }
    set drop [expr {$net eq "VSS" ? $voltage : $supply - $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where [list $instance $x $y]
    }
    incr count
  }
  close $stream
  if {$count == 0} {
    error "$path: no instance pin"
  }
  return [list $worst $count {*}$where]
}

# RUNS
# Each figure is given as read and times the rail's calibration against the sign-off's IR check.
set report [open $::env(DROP_REPORT) w]
puts $report [join {feeds net feed_points drop_mv drop_pct calibrated_mv calibrated_pct pins worst_instance x_um y_um} \t]
foreach net {VDD VSS} {
  set worst_pct($net) -1
  set worst($net) {}
}
foreach item $feeds {
  lassign [split $item =] name path
  foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply_v : 0.0}]
    # One source a line: x, y, the side of its square and volts.
    set vsrc $work/$name.$net.vsrc
    set stream [open $vsrc w]
    set points [read_feeds $path $net]
    foreach point $points {
      puts $stream "[lindex $point 0], [lindex $point 1], $source_um, $volts"
    }
    close $stream

    set voltages $work/$name.$net.voltage.csv
    file delete $voltages
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages
    lassign [worst_drop $voltages $net $supply_v] drop count instance x y
    set mv [expr {1000 * $drop}]
    set pct [expr {100 * $drop / $supply_v}]
    set line [list $name $net [llength $points] [format %.3f $mv] [format %.3f $pct] \
      [format %.3f [expr {$calibration($net) * $mv}]] [format %.3f [expr {$calibration($net) * $pct}]] \
      $count $instance $x $y]
    puts $report [join $line \t]
    flush $report
    puts "DROP [join $line]"
    if {$name ne "nominal" && $pct > $worst_pct($net)} {
      set worst_pct($net) $pct
      set worst($net) $line
    }
  }
}
close $report

# WORST OFFSET
foreach net {VDD VSS} {
  if {[llength $worst($net)] > 0} {
    lassign $worst($net) name - - mv pct cmv cpct - instance x y
    puts "WORST $net $name: $mv mV ($pct%), calibrated $cmv mV ($cpct%), at $instance ($x, $y)"
  }
}
