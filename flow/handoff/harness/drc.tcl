set work $::env(HARNESS_WORK)
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "HARNESS FAIL $text"
}

# check_drc again on the written database
read_db $work/harness.odb
drt::check_drc -output_file $work/check_drc_db.rpt

set block [ord::get_db_block]
set outline [[$block findInst u_block] getBBox]
set margin 1.0
set x_low [expr {[ord::dbu_to_microns [$outline xMin]] - $margin}]
set y_low [expr {[ord::dbu_to_microns [$outline yMin]] - $margin}]
set x_high [expr {[ord::dbu_to_microns [$outline xMax]] + $margin}]
set y_high [expr {[ord::dbu_to_microns [$outline yMax]] + $margin}]

set file [open $work/check_drc_db.rpt]
set lines [split [read $file] \n]
close $file
set counts {}
set edge 0
set total 0
set type ""
set sources ""
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^violation type: (.+)$} $line -> type]} {
    incr total
    continue
  }
  if {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
    continue
  }
  if {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line \
    -> x1 y1 x2 y2 layer]} {
    dict incr counts "$type on $layer"
    if {$x1 <= $x_high && $x2 >= $x_low && $y1 <= $y_high && $y2 >= $y_low} {
      incr edge
    }
    if {[string match *u_block* $sources]} {
      fault "check_drc: $type on $layer at ($x1, $y1) ($x2, $y2) against the block, $sources"
    }
    continue
  }
  fault "check_drc: unparsed line '$line'"
}
dict for {kind count} $counts {
  puts "harness: check_drc on the database, $count $kind"
}
puts "harness: check_drc on the database, $total violations, $edge of them within $margin um of the\
  block's outline"
if {$total > 0 && [dict size $counts] == 0} {
  fault "check_drc: $total violations without a location"
}
if {$total > 0} {
  fault "check_drc: $total violations on the database, $edge of them within $margin um of the block"
}

if {[llength $faults] > 0} {
  puts "HARNESS FAIL drc [llength $faults] faults"
  exit 1
}
puts "HARNESS PASS drc: no violation on the database read again, see check_drc_db.rpt"
