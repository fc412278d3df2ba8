# one mode and one corner a session, as sign-off reads them
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(TOP_MODE)
set corner $::env(CORNERS)
unset -nocomplain ::env(FLOW_ALL_MODES)
read_sdc $::env(TOP_ROOT)/flow/constraints/linosa_rmp_$mode.sdc
estimate_parasitics -placement

set report $::env(TOP_REPORTS)/${mode}_$corner
puts "mode $mode corner $corner"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report}_electrical.rpt
check_setup -verbose > ${report}_check_setup.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > ${report}_setup.rpt
report_checks -path_delay min -group_path_count 10 > ${report}_hold.rpt
