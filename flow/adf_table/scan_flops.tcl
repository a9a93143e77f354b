set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en net"
}

# scan flops
# SDFH has two pins more than DFFHQN, so swapMaster refuses it. Each flop is rebuilt under its
# own name with D, CLK and QN on their nets and SE on scan_en. Until the chains are stitched
# after global placement, SI takes the flop's own QN, which keeps check_setup clean and puts
# no pull on the placer.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    continue
  }
  set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set flop_name [$inst getName]
  $inst rename "${flop_name}.old"
  set flop [odb::dbInst_create $block $master $flop_name]
  odb::dbInst_destroy $inst
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${flop_name}_scan"]
  }
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan flops: $swapped flops swapped for SDFHx1"

source [file join [file dirname [info script]] outline.tcl]
