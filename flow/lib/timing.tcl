# rising clock arrival at a pin in ps, midway between early and late, as the port budgets
# count it
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The SDC's port delays count from the mean clock arrival, which exists only once the tree is
# built, so the SDC is read again with the tree's clocks before the repair that
# SKIP_CTS_REPAIR_TIMING held back.
proc time_built_tree {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  estimate_parasitics -placement
}
