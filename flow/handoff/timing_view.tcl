# The kit's SEQ libraries are read from the copies with mended clock gate arcs
# (scripts/clock_gate_views.sh), since with the kit's own a gate that scan_en holds open
# passes no rising edge and the shift timing goes wrong.
proc timing_view {lib} {
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  set copy $::env(CLOCK_GATE_VIEWS)/[file tail $lib]
  if {![file exists $copy]} {
    error "$copy is missing"
  }
  return $copy
}
