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

# the placed design has had no timing repair yet, so the same paths are read again after a trial
# repair in this session, which is not saved; outputs to the forwarded tx_clk still lack the clock's
# own divider and pad delay with ideal clocks and are judged after the tree
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_decap*}
repair_timing -setup -setup_margin 0
puts "after a trial timing repair"
report_checks -path_delay max -from [all_registers] -to [all_registers] -format end -digits 3
report_checks -path_delay max -from [all_inputs] -format end -digits 3

# congestion of a trial global route
source $::env(PLATFORM_DIR)/fastroute.tcl
check_routability -report_file $::env(FLOW_CONGESTION)
