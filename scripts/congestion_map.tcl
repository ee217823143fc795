# LIBRARY AND LAYOUT
source [file join [file dirname [info script]] .. flow read_lefs.tcl]
read_def $::env(CONGESTION_DEF)

# GLOBAL ROUTE
# The flow's layer settings, with iterations enough to clear the overflow of the first routes.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -congestion_iterations 30 -verbose -allow_congestion

# HEAT MAP
# Neither save_image nor the dump raises an error on every failure, so each output is removed
# first and must be there afterwards, the dump with at least one gcell below its header. Note that
# save_image warns that the heat map has not been populated (GUI-0066) and then fills and draws it.
set picture $::env(CONGESTION_PNG)
set table $::env(CONGESTION_CSV)
file delete $picture $table

set options {}
foreach {control value} {
  "Heat Maps/Routing Congestion" true
  "Layers/*" false
  "Nets/*" false
  "Tracks/*" false
  "Instances/StdCells/*" false
  "Instances/Physical/*" false
  "Misc/Instances/Names" false
  "Misc/Instances/Pins" false
} {
  lappend options -display_option [list $control $value]
}
save_image -width 1200 {*}$options $picture
if {![file exists $picture] || [file size $picture] == 0} {
  puts "congestion: no picture written to $picture"
  exit 1
}

gui::dump_heatmap Routing $table
if {![file exists $table]} {
  puts "congestion: no heat map written to $table"
  exit 1
}
set stream [open $table]
set lines [split [string trim [read $stream]] \n]
close $stream
if {[llength $lines] < 2} {
  puts "congestion: the heat map in $table holds no gcell"
  exit 1
}
puts "congestion: [expr {[llength $lines] - 1}] gcells in $table, picture $picture"
