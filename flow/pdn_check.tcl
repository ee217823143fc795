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
