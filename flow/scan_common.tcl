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
  error "scan chains: no clock root within 64 levels"
}

# Spare flops stay out of the chains.
proc scan_flops {block chain_count} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] < $chain_count} {
    error "scan chains: [llength $flops] scan flops for $chain_count chains"
  }
  return $flops
}

# Root name to a list of {leaf flop}
proc clock_trees {flops} {
  set trees {}
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
      error "scan chains: [$inst getName] has no clock"
    }
    dict lappend trees [clock_root $leaf] [list $leaf $inst]
  }
  return $trees
}

# SERPENTINE
# Items {x y value} over horizontal bands of the die, left to right in the even bands and right
# to left in the odd ones; the values come back in that order.
proc serpentine {block bands items} {
  set die [$block getDieArea]
  set band_height [expr {double([$die dy]) / $bands}]
  set keyed {}
  foreach item $items {
    lassign $item x y value
    set band [expr {min($bands - 1, int(($y - [$die yMin]) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $value]
  }
  set values {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend values [lindex $item 2]
  }
  return $values
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    if {$net eq "NULL"} {
      error "scan chains: net [$inst getName]_$pin exists already"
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
# The order, a list of {flop root leaf} that holds every flop once, is cut into chains of equal length. Where a chain moves
# to another tree, a DLLx1 on the leaf net of the flop before holds the bit for half a cycle. The
# AND with test_mode keeps scan_out low in functional operation. The new cells stand on the flop
# before them until the next detailed placement. Each chain ends on the net that port_net, called
# with the block and the port name, gives for its scan_out port; it is called after the port
# buffer exists, because it may destroy cells.
proc stitch_chains {block flops order chain_count port_net} {
  set db [ord::get_db]
  set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
  set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
  set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set test_mode [[$block findBTerm test_mode] getNet]

  set total [llength $flops]
  if {[llength $order] != $total} {
    error "scan chains: [llength $order] flops in the order for $total scan flops"
  }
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
    [$buffer findITerm Y] connect [$port_net $block "scan_out\[$chain\]"]
    $buffer setDoNotTouch 1
  }

  # CHECKS
  set unstitched 0
  foreach inst $flops {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr unstitched
    }
  }
  if {$unstitched} {
    error "scan chains: $unstitched of $total scan flops are in no chain"
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest > 1.05 * $shortest} {
    error "scan chains: chains of $shortest and $longest flops are not within 5%"
  }
  return [dict create lockups $lockups same_leaf $same_leaf other_leaf $other_leaf \
    shortest $shortest longest $longest]
}
