set corner $::env(SDF_CORNER)
set out $::env(SDF_OUT)
set table_netlist $::env(TABLE_OUT)/layout/final.v
set top_netlist $::env(TOP_OUT)/layout/final.v
set table_spef $::env(TABLE_OUT)/parasitics/$corner.spef
set top_spef $::env(TOP_OUT)/parasitics/$corner.spef

proc fail {text} {
  puts "JOINED SDF FAIL $::corner: $text"
  exit 1
}

foreach file [list $table_netlist $top_netlist $table_spef $top_spef] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
file mkdir $out

# netlists, parasitics and constraints of both levels, in the func mode, which gives the
# bist mode the same delays
set spef_copies $out
set sdc flow/sdc/percheron_adf.sdc
set ::SIGNOFF_MODE func
source [file join [file dirname [info script]] flat_read.tcl]

# Icarus ignores TIMESCALE and takes every figure in the time unit of the cell models, so
# the bench gives its copies of the models a unit of 1 ps, the unit of the kit's Liberty.
set sdf $out/joined_$corner.sdf
write_sdf -divider . -digits 4 -no_timestamp $sdf
set stream [open $sdf]
set text [read $stream]
close $stream
set cells [regexp -all {\(CELL\s} $text]
set iopaths [regexp -all {\(IOPATH\s} $text]
set interconnects [regexp -all {\(INTERCONNECT\s} $text]
if {![regexp {\(TIMESCALE 1ps\)} $text]} {
  fail "$sdf is not written in ps"
}
if {$iopaths == 0 || $interconnects == 0} {
  fail "$sdf holds $iopaths IOPATH and $interconnects INTERCONNECT entries"
}
puts "JOINED SDF WRITTEN $corner: $sdf, $cells cells, $iopaths IOPATH, $interconnects INTERCONNECT"
