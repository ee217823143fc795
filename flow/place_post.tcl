# PORT BUFFERS
# The port buffers were held through the buffer removal of timing-driven placement; later
# repair may size them like any other cell.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "*_port_buffer" [$inst getName]] || [string match "scan_out_buffer_*" [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
