# SPARE CELLS
# The groups of the spare-cell inventory are placed FIRM before global placement, so that the
# placer works round them; DEF has no FIRM status and writes them FIXED. Every input is tied through its group's tie cells, outputs stay open,
# and each spare flop clocks from its domain's root net, so that the tree takes it as a sink.
# The spares are held (dont-touch) against every repair and buffer removal; the flops are freed
# for the tree builder alone (cts_pre.tcl, cts_post.tcl).
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK ROOTS
# The root mux stands behind each functional clock's port buffer.
foreach {domain port} {core core_clk fe fe_clk fec fec_clk} {
  set buffer [$block findInst "${port}_port_buffer"]
  if {$buffer eq "NULL"} {
    error "spares: no port buffer for $port"
  }
  set muxes {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $muxes [$iterm getInst]] < 0} {
      lappend muxes [$iterm getInst]
    }
  }
  if {[llength $muxes] != 1} {
    error "spares: $port buffer drives [llength $muxes] cells, not the root mux alone"
  }
  set root($domain) [[[lindex $muxes 0] findITerm Y] getNet]
}

# INVENTORY
set handle [open $::env(FDE_SPARES)]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set header "group,domain,unit,instance,master,x,y,orient"
set body {}
foreach line $lines {
  if {![string match "#*" $line]} {
    lappend body $line
  }
}
if {[lindex $body 0] ne $header} {
  error "spares: $::env(FDE_SPARES) has no inventory header"
}

set count 0
set members [dict create]
foreach line [lrange $body 1 end] {
  lassign [split $line ,] group domain unit name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || ![info exists root($domain)]} {
    error "spares: bad line $line"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "spares: $name exists already"
  }
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend members $group $inst
  set group_domain($group) $domain
  incr count
}

# TIES AND CLOCKS
# Set and reset of the flops are active low, so they are tied high; every other input is tied low.
foreach group [dict keys $members] {
  set low [odb::dbNet_create $block "spare_${group}_tie_low"]
  set high [odb::dbNet_create $block "spare_${group}_tie_high"]
  foreach inst [dict get $members $group] {
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      [$inst findITerm L] connect $low
      continue
    }
    if {[string match TIEHI* $master]} {
      [$inst findITerm H] connect $high
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $root($group_domain($group))
      } elseif {$pin in {SETN RESETN}} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
  }
  foreach inst [dict get $members $group] {
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}
puts "spares: $count cells in [dict size $members] groups placed and tied"
