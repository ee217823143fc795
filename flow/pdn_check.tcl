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
# the core, 0.544 um wide. Each net must have a 0.544 um strap at every one of those centres and a
# 0.288 um companion strap centred 0.6 um east of each that fits in the core, and no other M7 strap.
proc list_minus {a b} {
  set out {}
  foreach item $a {
    if {[lsearch -exact $b $item] < 0} {
      lappend out $item
    }
  }
  return $out
}
set pitch [expr {round(5.4 * $dbu)}]
set companion [expr {round(0.6 * $dbu)}]
set half [expr {round(0.144 * $dbu)}]
set core [$block getCoreArea]
set wrong {}
foreach {name first} {VSS 6.32 VDD 9.02} {
  set want {}
  for {set x [expr {round($first * $dbu)}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend want [list $x [expr {round(0.544 * $dbu)}]]
    if {$x + $companion + $half <= [$core xMax]} {
      lappend want [list [expr {$x + $companion}] [expr {round(0.288 * $dbu)}]]
    }
  }
  set have {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
      lappend have [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {[$wire xMax] - [$wire xMin]}]]
    }
  }
  set have [lsort -unique $have]
  set want [lsort -unique $want]
  puts "pdn check: $name M7 straps [llength $have] (centre and width), release 1.3.1's with companions [llength $want]"
  if {$have ne $want} {
    set extra [llength [list_minus $have $want]]
    set missing [llength [list_minus $want $have]]
    lappend wrong "$name: $missing of the straps wanted missing, $extra others (first straps in nm of the\
      database: [lrange $have 0 2])"
  }
}
if {[llength $wrong]} {
  error "pdn check: M7 straps differ from release 1.3.1's centres with their companions: $wrong"
}
