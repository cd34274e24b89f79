foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# slow corner only, as sign-off reads it
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# congestion of a trial global route
source $::env(PLATFORM_DIR)/fastroute.tcl
check_routability -report_file $::env(FLOW_CONGESTION)
