source $::env(FLOW_LIB_DIR)/scan.tcl

# Every flop becomes SDFHx1, whatever its drive.
set swapped [swap_scan_flops 1 _scan]
puts "scan flops: $swapped flops swapped for SDFHx1"

source [file join [file dirname [info script]] outline.tcl]
