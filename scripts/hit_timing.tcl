source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set build [file normalize $::env(WORK_HOME)]
set ::env(SIGNOFF_MODE) func

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# hit capture (E1) and the hit_error register, with ideal clocks
set hits [get_ports {hit_valid* hit_action* hit_line* hit_offset*}]
set file $build/hit_timing.txt
set out [open $file w]
puts $out "== setup from the hit ports, slow corner"
close $out
report_checks -corner slow -path_delay max -from $hits -group_path_count 5 -format end >> $file
report_checks -corner slow -path_delay max -from $hits -format full_clock_expanded -fields {slew cap fanout} >> $file

set out [open $file a]
puts $out "== hold from the hit ports, fast corner"
close $out
report_checks -corner fast -path_delay min -from $hits -group_path_count 5 -format end >> $file
report_checks -corner fast -path_delay min -from $hits -format full_clock_expanded -fields {slew cap fanout} >> $file

set out [open $file a]
puts $out "== hit_error, slow corner"
close $out
report_checks -corner slow -path_delay max -to [get_ports hit_error*] -group_path_count 4 -format end >> $file
