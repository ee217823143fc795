set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# DFFASRHQNx1 (FIFO pointers, synchronizers, reset synchronizers) has no scan twin and stays out
# of the chains. The reset synchronizers are named as well, in case they ever use plain flops.
set keep_out {*.reset_stage*}

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> edge size flavour]} {
    set name [$inst getName]
    set excluded 0
    foreach pattern $keep_out {
      if {[string match $pattern $name]} { set excluded 1 }
    }
    if {!$excluded} {
      lappend flops [list $inst SDF$edge${size}_ASAP7_75t_$flavour]
    }
  }
}

# SWAP
# Each flop is rebuilt as its twin under the same name, since the masters differ in pins; SI stays
# open until the chains are stitched.
set swapped 0
foreach entry $flops {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan swap: no master $twin_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}
puts "scan swap: $swapped flops swapped to their scan twins"

# CLOCK PORT BUFFERS
# Sign-off wants a buffer at every switching port; the clock ports otherwise meet the root muxes.
set clock_buffer_master [$db findMaster BUFx4_ASAP7_75t_SL]
foreach port {core_clk fe_clk fec_clk scan_clk} {
  set outside [[$block findBTerm $port] getNet]
  set inside [odb::dbNet_create $block "${port}_buffered"]
  $inside setSigType CLOCK
  set loads [$outside getITerms]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inside
  }
  set buffer [odb::dbInst_create $block $clock_buffer_master "${port}_port_buffer"]
  [$buffer findITerm A] connect $outside
  [$buffer findITerm Y] connect $inside

  # Timing-driven placement removes every buffer first; this one is held until placement is done.
  $buffer setDoNotTouch 1
}
puts "port buffers: clock inputs buffered"
