source $::env(FLOW_LIB_DIR)/scan.tcl

set swapped [swap_scan_flops "" _qn]

set left 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "$left flops have no scan twin"
}
puts "scan flops: $swapped flops of the top swapped for SDFH"

source [file join [file dirname [info script]] outline.tcl]
