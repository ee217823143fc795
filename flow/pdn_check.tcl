# A strap counts where it lies over the regfile for at least half its height.
set block [ord::get_db_block]
set least 3
set short {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  set bbox [$inst getBBox]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
        set overlap [expr {min([$wire yMax], [$bbox yMax]) - max([$wire yMin], [$bbox yMin])}]
        if {[$wire xMin] >= [$bbox xMin] && [$wire xMax] <= [$bbox xMax] && $overlap >= 0.5 * [$bbox dy]} {
          incr straps
        }
      }
    }
    puts "pdn check: [$inst getName] $name has $straps M5 straps"
    if {$straps < $least} {
      lappend short "[$inst getName] $name $straps"
    }
  }
}
if {[llength $short]} {
  error "pdn check: fewer than $least M5 straps: $short"
}

# M7 STRAPS FROM EDGE TO EDGE
# A parent strap over the north or south margin feeds only a strap that reaches into it.
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partial {}
foreach name {VDD VSS} {
  set straps 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
      incr straps
      if {[$wire yMin] > [$die yMin] || [$wire yMax] < [$die yMax]} {
        lappend partial "$name [expr {[$wire xMin] / double($dbu)}]"
      }
    }
  }
  puts "pdn check: $name has $straps M7 straps"
  if {$straps == 0} {
    lappend partial "$name none"
  }
}
if {[llength $partial]} {
  error "pdn check: M7 straps short of the die edges: $partial"
}

# M7 STRAP CENTRES OF RELEASE 1.3.1
# A parent of release 1.3.1 keeps its V7 vias at the crossings of that release's straps: VSS
# centred at 6.32 + 5.4k um and VDD at 9.02 + 5.4k um from the west die edge, 45 of each across
# the core. Each net must have a strap at every one of those centres and none elsewhere.
set pitch [expr {round(5.4 * $dbu)}]
set core [$block getCoreArea]
set wrong {}
foreach {name first} {VSS 6.32 VDD 9.02} {
  set want {}
  for {set x [expr {round($first * $dbu)}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend want $x
  }
  set have {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
      lappend have [expr {([$wire xMin] + [$wire xMax]) / 2}]
    }
  }
  set have [lsort -integer -unique $have]
  puts "pdn check: $name M7 centres [llength $have], release 1.3.1 [llength $want]"
  if {$have ne $want} {
    lappend wrong "$name: [llength $have] centres ([lindex $have 0] to [lindex $have end] nm) against [llength $want] of release 1.3.1 ([lindex $want 0] to [lindex $want end] nm)"
  }
}
if {[llength $wrong]} {
  error "pdn check: M7 strap centres differ from release 1.3.1: $wrong"
}
