source [file join [file dirname [info script]] stage_report.tcl]

report_stage [file normalize $::env(WORK_HOME)]/grt_report.txt "global route"
