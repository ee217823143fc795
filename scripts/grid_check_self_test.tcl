# Self-test of the floorplan stage's grid check (flow/pdn_check.tcl): one damaged copy of the
# floorplan database in memory, named by GRID_CASE, on which the check must fail, or none, on
# which it must pass. Exit 0 where the check passed, 3 where it failed, 2 where the case could
# not be made.
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# M7 shapes of a net with the given width in um, west to east.
proc m7_boxes {name width} {
  global block dbu
  set found {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      if {[$box xMax] - [$box xMin] == round($width * $dbu)} {
        lappend found $box
      }
    }
  }
  return [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $found]
}

# A copy of one shape moved by dx, with its north end moved by dy_north, in place of the shape.
proc redraw {box dx dy_north} {
  set swire [$box getSWire]
  set layer [$box getTechLayer]
  set x0 [expr {[$box xMin] + $dx}]
  set x1 [expr {[$box xMax] + $dx}]
  set y0 [$box yMin]
  set y1 [expr {[$box yMax] + $dy_north}]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
}

set case $::env(GRID_CASE)
set middle 20
switch $case {
  none {}
  companion-removed {
    odb::dbSBox_destroy [lindex [m7_boxes VDD 0.288] $middle]
  }
  companion-moved {
    redraw [lindex [m7_boxes VDD 0.288] $middle] [expr {round(0.01 * $dbu)}] 0
  }
  strap-short {
    redraw [lindex [m7_boxes VSS 0.544] $middle] 0 [expr {-round(0.1 * $dbu)}]
  }
  strap-added {
    set box [lindex [m7_boxes VDD 0.544] $middle]
    odb::dbSBox_create [$box getSWire] [$box getTechLayer] [expr {[$box xMin] + round(1.35 * $dbu)}] [$box yMin] \
      [expr {[$box xMin] + round(1.35 * $dbu) + round(0.16 * $dbu)}] [$box yMax] STRIPE
  }
  default {
    puts "GRID SELF-TEST: no case $case"
    exit 2
  }
}
if {[catch {source $::env(GRID_CHECK)} message]} {
  puts "GRID CHECK FAILED ($case): $message"
  exit 3
}
puts "GRID CHECK PASSED ($case)"
exit 0
