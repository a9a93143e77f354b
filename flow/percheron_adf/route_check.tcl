source [file join [file dirname [info script]] stage_report.tcl]

set ::clock_tree_built 1
report_stage [file normalize $::env(WORK_HOME)]/grt_report.txt "global route"
