set directory $::env(HANDOFF_DIR)
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "fault: $text"
}

proc contents {name} {
  set file [open $::directory/$name]
  fconfigure $file -translation binary
  set text [read $file]
  close $file
  return $text
}

# files
set views {percheron_adf.gds percheron_adf.lef percheron_adf.v adf_table.v README.txt}
foreach corner {SS TT FF} {
  lappend views percheron_adf_$corner.lib percheron_adf_$corner.spef adf_table_$corner.spef
}
foreach mode {func bist shift} {
  foreach corner {SS TT FF} {
    lappend views percheron_adf_${mode}_$corner.sdc
  }
}
foreach name $views {
  if {![file exists $directory/$name] || [file size $directory/$name] == 0} {
    error "$name is missing or empty"
  }
}

# layout
# GDS structure names are STRNAME records (type 6, data 6) padded to an even length.
set gds [contents percheron_adf.gds]
foreach cell {percheron_adf adf_table} {
  set padded [expr {[string length $cell] % 2 ? "$cell\x00" : $cell}]
  set record [binary format S [expr {[string length $padded] + 4}]]\x06\x06$padded
  if {[string first $record $gds] < 0} {
    fault "percheron_adf.gds has no structure $cell"
  }
}
unset gds

# abstract
read_lef $::env(TECH_LEF)
read_lef $directory/percheron_adf.lef
set master [[ord::get_db] findMaster percheron_adf]
if {$master eq "NULL"} {
  error "percheron_adf.lef holds no macro percheron_adf"
}
set width [$master getWidth]
set height [$master getHeight]
set lef_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      lappend boxes $box
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    if {[lsort -unique $layers] ne "M9"} {
      fault "supply pin $name lies on [lsort -unique $layers], not on M9 alone"
    }
    continue
  }
  lappend lef_pins $name
  set box [lindex $boxes 0]
  if {[llength $boxes] != 1 || !([$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width \
    || [$box yMax] == $height)} {
    fault "pin $name is not one shape on the die edge"
  }
}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  }
}
if {[lsort $supplies] ne {VDD VSS}} {
  fault "the abstract's supply pins are [lsort $supplies], not VDD and VSS"
}
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lappend obstructed $layer
  if {$layer in {M1 M2 M3 M4 M5 M6 M7} && ([$box getDX] != $width || [$box getDY] != $height)} {
    fault "the $layer obstruction does not cover the block"
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {$layer ni $obstructed} {
    fault "the abstract has no obstruction on $layer"
  }
}
if {"M9" in $obstructed} {
  fault "the abstract obstructs M9 over the supply pins"
}
puts [format "abstract %.3f x %.3f um, %d signal pins" [ord::dbu_to_microns $width] \
  [ord::dbu_to_microns $height] [llength $lef_pins]]

# timing views
# A fast view written in a session that also holds the slow corner gets the slow delays, so
# the clock tree latency of each view must fall from SS to TT to FF.
set latencies {}
foreach corner {SS TT FF} {
  set name percheron_adf_$corner.lib
  set text [contents $name]
  if {![regexp "library \\(percheron_adf_$corner\\)" $text]} {
    fault "$name is not the library percheron_adf_$corner"
  }
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
    $text -> latency]} {
    error "$name gives no clock tree latency"
  }
  dict set latencies $corner $latency
  read_liberty $directory/$name
  # the flat netlists that the views are written from have no supply pins
  set lib_pins [lmap {match pin} [regexp -all -inline {\n\s*pin\("([^"]+)"\)} $text] {set pin}]
  if {[lsort $lib_pins] ne [lsort $lef_pins]} {
    fault "$name and percheron_adf.lef name different signal pins"
  }
  puts "$name: [llength $lib_pins] pins, clock tree latency $latency ps"
}
foreach {slow fast} {SS TT TT FF} {
  if {[dict get $latencies $fast] >= [dict get $latencies $slow]} {
    fault "percheron_adf_$fast.lib is not faster than percheron_adf_$slow.lib"
  }
}

# constraints
# Their slacks are compared with sign-off's by check_sdc.tcl, one session a file.
foreach {mode period scan} {func 943.0000 0 bist 943.0000 0 shift 10000.0000 1} {
  foreach corner {SS TT FF} {
    set name percheron_adf_${mode}_$corner.sdc
    set text [contents $name]
    if {![regexp "create_clock -name clk -period $period \\\[get_ports \\{clk\\}\\\]" $text]} {
      fault "$name does not clock clk at $period ps"
    }
    if {![regexp "set_case_analysis $scan \\\[get_ports \\{scan_en\\}\\\]" $text]} {
      fault "$name does not hold scan_en at $scan"
    }
  }
}

# netlists and parasitics
foreach {name pattern} {
  percheron_adf.v {module percheron_adf\s*\(}
  adf_table.v {module adf_table\s*\(}
} {
  if {![regexp $pattern [contents $name]]} {
    fault "$name does not define its module"
  }
}
foreach corner {SS TT FF} {
  foreach design {percheron_adf adf_table} {
    set file [open $directory/${design}_$corner.spef]
    set head [read $file 200]
    close $file
    if {![string match "*\*DESIGN \"$design\"*" $head]} {
      fault "${design}_$corner.spef is not the SPEF of $design"
    }
  }
}

# the top that sign-off timed
# The SDC files are timed on the layout and extraction of sign-off's run, so the netlist and
# SPEF of the views must be those. The flow's SPEF names a few cells by their masters before
# the ECO's Vt swaps, which leave the wires alike, so the masters (*D) and the date are left out.
set run $::env(HANDOFF_SIGNOFF)
foreach {name timed} [list percheron_adf.v $run/layout/final.v percheron_adf_SS.spef $run/parasitics/SS.spef \
  percheron_adf_TT.spef $run/parasitics/TT.spef percheron_adf_FF.spef $run/parasitics/FF.spef] {
  set file [open $timed]
  fconfigure $file -translation binary
  set text [read $file]
  close $file
  set ours [contents $name]
  if {[string match *.spef $name]} {
    foreach side {ours text} {
      regsub -all -line {^\*DATE .*$} [set $side] {} $side
      regsub -all -line {^(\*I .*) \*D \S+$} [set $side] {\1} $side
    }
  }
  if {$ours ne $text} {
    fault "$name is not the one sign-off timed ($timed)"
  }
}
unset ours text

if {[llength $faults]} {
  error "HANDOFF FAIL: [llength $faults] faults"
}
puts "HANDOFF PASS [llength $views] views"
