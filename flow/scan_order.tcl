set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(FDE_SCAN_CHAINS)
set bands 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# CLOCK TREES
# A tree is named by the cell or port at its root, found through buffers and clock gates. A leaf
# is the net on the flop's clock pin.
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
  error "scan order: no clock root within 64 levels"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan order: $total scan flops for $chain_count chains"
}

set trees {}
foreach inst $flops {
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    error "scan order: [$inst getName] has no clock"
  }
  dict lappend trees [clock_root $leaf] [list $leaf $inst]
}

# OLD CHAINS
# Only SI pins, lockup latches, scan_out gates and port buffers are taken off. The repair after
# placement buffered some SI pins apart from the logic on the same QN net, so a buffer or
# inverter that drives nothing once the SI pins are off goes too, up to the first cell that
# still has a load.
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc remove_cell {block inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
    if {[$iterm isInputSignal]} {
      lappend inputs [$net getName]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set removed 0
  foreach name $inputs {
    incr removed [prune $block $name]
  }
  return $removed
}

# Nets are passed by name, because pruning one net can destroy another further up.
proc prune {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_loads $net]} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    return 0
  }
  return [expr {1 + [remove_cell $block [$driver getInst]]}]
}

set si_nets {}
foreach inst $flops {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    lappend si_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
}
set removed 0
foreach name [lsort -unique $si_nets] {
  incr removed [prune $block $name]
}

set old_lockups {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    lappend old_lockups [$inst getName]
  }
}
foreach name $old_lockups {
  incr removed [remove_cell $block [$block findInst $name]]
}

# Each scan_out port loses its driver, the port buffer and any buffer that the repair added
# behind it, back to the AND gate, which goes last.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    $driver disconnect
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    set net $input
    set driver [$net getFirstOutput]
  }
  set gate [$block findInst "scan_out_gate_$chain"]
  if {$gate eq "NULL" || $driver eq "NULL" || [$driver getInst] ne $gate} {
    error "scan order: scan_out\[$chain\] is not driven through scan_out_gate_$chain"
  }
  incr removed [remove_cell $block $gate]
}

# ORDER
# Per tree, in the order of the stitch after placement, the leaves follow a serpentine over
# horizontal bands by the location of their driver. Within a leaf the flops are taken nearest
# first, starting from the flop before, so that consecutive flops share a leaf net wherever they
# can.
set die [$block getDieArea]
set band_height [expr {double([$die dy]) / $bands}]
set order {}
set here ""
foreach root [lsort [dict keys $trees]] {
  set leaves {}
  foreach item [dict get $trees $root] {
    lassign $item leaf inst
    dict lappend leaves $leaf $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set driver [$leaf getFirstOutput]
    set anchor [expr {$driver eq "NULL" ? [lindex $members 0] : [$driver getInst]}]
    lassign [$anchor getLocation] x y
    set band [expr {min($bands - 1, int(($y - [$die yMin]) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $leaf]
  }
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set leaf [lindex $item 2]
    set left {}
    foreach inst [dict get $leaves $leaf] {
      lappend left [list {*}[$inst getLocation] $inst]
    }
    if {$here eq ""} {
      set here [lrange [lindex $left 0] 0 1]
    }
    while {[llength $left]} {
      set best 0
      set best_distance inf
      set index 0
      foreach candidate $left {
        set distance [expr {abs([lindex $candidate 0] - [lindex $here 0]) + abs([lindex $candidate 1] - [lindex $here 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $left $best] x y inst
      lappend order [list $inst $root $leaf]
      set here [list $x $y]
      set left [lreplace $left $best $best]
    }
  }
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    if {$net eq "NULL"} {
      error "scan order: net [$inst getName]_$pin exists already"
    }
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
# Where a chain moves to another tree, a DLLx1 on the leaf net of the flop before holds the bit
# for half a cycle. The AND with test_mode keeps scan_out low in functional operation. The new
# cells stand on their flop until detailed placement after the repair.
set test_mode [[$block findBTerm test_mode] getNet]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set position 0
set lockups 0
set same_leaf 0
set other_leaf 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set links [lrange $order $position [expr {$position + $length - 1}]]
  incr position $length
  lappend lengths $length

  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set previous_root ""
  set previous_leaf ""
  foreach link $links {
    lassign $link inst root leaf
    if {$previous ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain\_$lockups"]
      place_beside $latch $previous
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect $previous_leaf
      set source [output_net $block $latch Q]
      incr lockups
    } elseif {$previous ne "" && $leaf eq $previous_leaf} {
      incr same_leaf
    } elseif {$previous ne ""} {
      incr other_leaf
    }
    [$inst findITerm SI] connect $source
    set source [output_net $block $inst QN]
    set previous $inst
    set previous_root $root
    set previous_leaf $leaf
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
  [$buffer findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
  $buffer setDoNotTouch 1
}

# CHECKS
set unstitched 0
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    incr unstitched
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan order: $total flops in $chain_count chains of $shortest to $longest, $lockups lockup latches\
  (was [llength $old_lockups]), hops $same_leaf on one leaf net and $other_leaf to another leaf of the tree,\
  $removed buffers removed, trees: [lsort [dict keys $trees]]"
if {$unstitched || $position != $total} {
  error "scan order: $unstitched of $total scan flops are in no chain"
}
if {$longest > 1.05 * $shortest} {
  error "scan order: chains of $shortest and $longest flops are not within 5%"
}
