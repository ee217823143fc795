source $::env(FDE_FLOW)/scan_common.tcl

set block [ord::get_db_block]
set chain_count $::env(FDE_SCAN_CHAINS)
set flops [scan_flops $block $chain_count]
set trees [clock_trees $flops]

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
# Per tree, in the order of the stitch after placement, the leaves follow a serpentine over 8
# horizontal bands by the location of their driver. Within a leaf the flops are taken nearest
# first, starting from the flop before, so that consecutive flops share a leaf net wherever they
# can.
set order {}
set here ""
foreach root [lsort [dict keys $trees]] {
  set leaves {}
  foreach item [dict get $trees $root] {
    lassign $item leaf inst
    dict lappend leaves $leaf $inst
  }
  set anchors {}
  dict for {leaf members} $leaves {
    set driver [$leaf getFirstOutput]
    set anchor [expr {$driver eq "NULL" ? [lindex $members 0] : [$driver getInst]}]
    lappend anchors [list {*}[$anchor getLocation] $leaf]
  }
  foreach leaf [serpentine $block 8 $anchors] {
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

# STITCH
# The ports lost their drivers with the old chains above.
proc scan_out_net {block port} {
  return [[$block findBTerm $port] getNet]
}

set stitched [stitch_chains $block $flops $order $chain_count scan_out_net]
dict with stitched {
  puts "scan order: [llength $flops] flops in $chain_count chains of $shortest to $longest, $lockups lockup latches\
    (was [llength $old_lockups]), hops $same_leaf on one leaf net and $other_leaf to another leaf of the tree,\
    $removed buffers removed, trees: [lsort [dict keys $trees]]"
}
