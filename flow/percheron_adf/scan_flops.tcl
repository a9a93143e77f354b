set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en net"
}

# scan flops
# swapMaster refuses SDFH, which has SE and SI beside the pins of DFFHQN, so each flop is
# created again under its own name at the same drive. SI takes the flop's own QN until
# scan_chains.tcl stitches the chains after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set flop_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${flop_name}.dff"
  set flop [odb::dbInst_create $block $master $flop_name]
  odb::dbInst_destroy $inst
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${flop_name}_qn"]
  }
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "$left flops have no scan twin"
}
puts "scan flops: $swapped flops of the top swapped for SDFH"

source [file join [file dirname [info script]] outline.tcl]
