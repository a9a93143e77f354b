lassign $argv directory run
set inputs [lrange $argv 2 end]

proc liberty_value {path name} {
  set file [open $path]
  set text [read $file 4000]
  close $file
  if {![regexp "$name\\s*:\\s*(\[0-9.\]+)" $text -> value]} {
    error "$path gives no $name"
  }
  return $value
}

set file [open $directory/percheron_adf.lef]
set lef [read $file]
close $file
if {![regexp {SIZE (\S+) BY (\S+) ;} $lef -> width height]} {
  error "percheron_adf.lef gives no size"
}

set text {}
lappend text "Percheron-ADF hand-off views" ""
lappend text [format "Block percheron_adf, %s x %s um, with four instances of the partition adf_table." \
  $width $height]
if {$run ne ""} {
  lappend text "Written by 'make handoff' from the routed databases of run $run."
} else {
  lappend text "Written by 'make handoff' from the routed databases below."
}
lappend text ""

lappend text "Views"
set corners {}
foreach corner {SS TT FF} {
  set liberty $directory/percheron_adf_$corner.lib
  lappend corners [format "%s (%s V, %s C)" $corner [liberty_value $liberty nom_voltage] \
    [liberty_value $liberty nom_temperature]]
}
foreach {name contents} [list \
  percheron_adf.gds "layout with filler cells, the partitions' own layout merged in" \
  percheron_adf.lef "abstract: signal pins on the die edges, M1 to M7 obstructed whole, the M8 power straps as obstructions, VDD and VSS pins on M9" \
  "percheron_adf_{SS,TT,FF}.lib" "timing abstracts, mode func, from both levels flat with their extracted parasitics, at [join $corners {, }]" \
  percheron_adf.v "netlist of the top, which instantiates adf_table four times" \
  adf_table.v "netlist of the partition" \
  "percheron_adf_{SS,TT,FF}.spef" "parasitics of the top" \
  "adf_table_{SS,TT,FF}.spef" "parasitics of the partition, read once for each of u_table0 to u_table3" \
  "percheron_adf_{func,bist,shift}_{SS,TT,FF}.sdc" "constraints of each mode at each corner, written from flow/sdc/percheron_adf.sdc on the routed top with that corner alone loaded"] {
  lappend text [format "  %-48s %s" $name $contents]
}
lappend text ""

lappend text "Notes"
foreach note {
  "ESTIMATE: the Liberty views rest on the SRAM models' single typical timing view (fakeram_256x128 and fakeregfile_128x64), so every arc through an SRAM is an estimate."
  "The Liberty views are written from the flat netlists of both levels with their SPEF, so their clock tree paths end at the registers of both levels. They carry no on-chip variation derate, since write_timing_model sets the session's derates aside, and the chip must derate them itself (integration notes, Views against flat timing)."
  "The Liberty views are written without port drivers and loads, one corner a session. Inputs see the slew of the chip's own driver, outputs drive the chip's own load, and the clock latency inside the block is part of every arc. They hold no VDD and VSS pins, since the flat netlists have none."
  "The platform has no metal density fill rules, so the GDS holds no metal fill."
  "The SRAM models have no layout, so their structures in the GDS are empty and must be replaced by the memories' own layout."
  "The platform's extraction rules hold a single RC corner, so the SPEF of each corner is the flow's 6_final.spef of its level."
  "The top's SPEF has the wires of sign-off's own extraction, but names a few cells (*D) by their masters before the ECO's last Vt swaps. The netlist gives the cells that were timed."
  "The port delays of each SDC file refer to the clock pin of the register nearest the mean clock arrival at its own corner (-reference_pin), the register that sign-off picks there. The register differs between corners, so each file is read with this netlist and propagated clocks at its own corner only."
  "The SDC files were written and timed with copies of the kit's SEQ libraries whose clock gates (ICGx*) lack the condition (ENA) + (!ENA * SE) on the falling CLK to GCLK arc (scripts/clock_gate_views.sh). With the kit's files as shipped, a gate that scan_en holds open passes no rising edge, so shift timing at the chip needs the same change."
} {
  lappend text "  $note"
}
lappend text ""

lappend text "Inputs (sha256)"
foreach input $inputs {
  lappend text "  [lindex [exec sha256sum $input] 0]  $input"
}

set file [open $directory/README.txt w]
puts $file [join $text \n]
close $file
