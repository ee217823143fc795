set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(FDE_SCAN_CHAINS)
set bands 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# CLOCK TREES
# A tree is named by the cell or port at its root, found through buffers and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  error "scan stitch: no clock root within 64 levels"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan stitch: $total scan flops for $chain_count chains"
}

set roots {}
foreach inst $flops {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend roots $root $inst
}

# ORDER
# The scan flops of each tree follow a serpentine over horizontal bands, the trees one after
# another, and the sequence is cut into equal chains.
set die [$block getDieArea]
set band_height [expr {double([$die dy]) / $bands}]
set order {}
foreach root [lsort [dict keys $roots]] {
  set keyed {}
  foreach inst [dict get $roots $root] {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(($y - [$die yMin]) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [list [lindex $item 2] $root]
  }
}

# SCAN OUTPUTS
# The constant driver of each scan_out port goes, with its tie cell once that has no load left.
proc free_output {block port} {
  set net [[$block findBTerm $port] getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    $driver disconnect
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads [llength [[$iterm getNet] getITerms]]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        set tie [$input getFirstOutput]
        if {$tie ne "NULL" && [llength [$input getITerms]] == 1 && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$tie getInst]
        }
        if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
          odb::dbNet_destroy $input
        }
      }
    }
    set driver [$net getFirstOutput]
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst near} {
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# STITCH
# Where a chain moves to another tree, a DLLx1 on the tree it leaves holds the bit for half a
# cycle. The AND with test_mode keeps scan_out low in functional operation.
set test_mode [[$block findBTerm test_mode] getNet]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set position 0
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set links [lrange $order $position [expr {$position + $length - 1}]]
  incr position $length
  lappend lengths $length

  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set previous_root ""
  foreach link $links {
    lassign $link inst root
    if {$previous ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain\_$lockups"]
      place_beside $latch $previous
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set source [output_net $block $latch Q]
      incr lockups
    }
    [$inst findITerm SI] connect $source
    set source [output_net $block $inst QN]
    set previous $inst
    set previous_root $root
  }

  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  place_beside $gate $previous
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated

  # Sign-off wants a buffer at every switching port, so the gate drives the port through one.
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  place_beside $buffer $previous
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect [free_output $block "scan_out\[$chain\]"]
  $buffer setDoNotTouch 1
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan stitch: $total flops in $chain_count chains of $shortest to $longest, $lockups lockup latches, trees: [lsort [dict keys $roots]]"
if {$longest > 1.05 * $shortest} {
  error "scan stitch: chains of $shortest and $longest flops are not within 5%"
}
