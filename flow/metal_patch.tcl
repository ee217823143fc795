source [file join [file dirname [info script]] read_lefs.tcl]
read_def $::env(FDE_BASE_DEF)
set block [ord::get_db_block]

# PATCH
# Every row is checked against the base layout before anything moves: the pin must sit on
# from_net, or be open where from_net is "-".
set rows {}
set patch [open $::env(FDE_PATCH)]
set header_seen 0
while {[gets $patch line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line ","]
  if {!$header_seen} {
    if {$line ne "instance,pin,from_net,to_net,function"} {
      error "patch: unexpected header '$line'"
    }
    set header_seen 1
    continue
  }
  if {[llength $fields] != 5} {
    error "patch: row not parsed: $line"
  }
  lappend rows [lrange $fields 0 3]
}
close $patch
if {!$header_seen || [llength $rows] == 0} {
  error "patch: no rows in $::env(FDE_PATCH)"
}

set changed [dict create]
foreach row $rows {
  lassign $row inst_name pin from_name to_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $inst_name has no pin $pin"
  }
  set net [$iterm getNet]
  set on [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$on ne $from_name} {
    error "patch: $inst_name/$pin is on $on, not on $from_name"
  }
  if {$net ne "NULL"} {
    $iterm disconnect
    dict set changed $from_name 1
  }
  set target [$block findNet $to_name]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $to_name]
    $target setSigType SIGNAL
  }
  $iterm connect $target
  dict set changed $to_name 1
}
puts "patch: [llength $rows] pins moved, [dict size $changed] nets changed"

# UNROUTE THE CHANGED NETS
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set out $::env(FDE_MO_DIR)
set changed_file [open $out/changed_nets.txt w]
puts $changed_file [join [lsort [dict keys $changed]] "\n"]
close $changed_file
write_def $out/patched.def
