source $::env(FDE_FLOW)/scan_common.tcl

set block [ord::get_db_block]
set chain_count $::env(FDE_SCAN_CHAINS)
set flops [scan_flops $block $chain_count]
set trees [clock_trees $flops]

# ORDER
# The scan flops of each tree follow a serpentine over 8 horizontal bands, the trees one after
# another, and the sequence is cut into equal chains.
set order {}
foreach root [lsort [dict keys $trees]] {
  set items {}
  foreach item [dict get $trees $root] {
    lassign $item leaf inst
    lappend items [list {*}[$inst getLocation] [list $inst $root $leaf]]
  }
  lappend order {*}[serpentine $block 8 $items]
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

# STITCH
set stitched [stitch_chains $block $flops $order $chain_count free_output]
dict with stitched {
  puts "scan stitch: [llength $flops] flops in $chain_count chains of $shortest to $longest, $lockups lockup latches,\
    trees: [lsort [dict keys $trees]]"
}
