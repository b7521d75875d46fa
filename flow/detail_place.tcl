source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
source $::env(FLOW_DIR)/$level/settings.tcl
read_db $results/gplace.odb
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# a buffer on every port, so that no port meets logic directly
# the host ports' buffers land in the strip of rows between the partitions and the north edge,
# right under their pins
buffer_ports -inputs -outputs

# electrical repair and legal rows
# the test pins are constant under case analysis, so the repair would pass over their nets,
# which cross the whole die to every partition; it sees them with the case analysis lifted,
# and the wires are estimated after that, because a constant net gets no wire estimate
unset_case_analysis [get_ports $test_constants]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $test_constants]
detailed_placement
file delete -force $results/place_placement.rpt
check_placement -verbose -report_file_name $results/place_placement.rpt
check_macros
global_connect
check_supplies
check_constraints $results/place_check_setup.rpt

# placed timing at the slow corner, with derates and uncertainty, clocks ideal
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $results/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $results/place_hold.rpt
report_worst_slack -max -digits 2 > $results/place_slack.rpt
report_tns -digits 2 >> $results/place_slack.rpt
report_worst_slack -min -digits 2 >> $results/place_slack.rpt
report_design_area
report_cell_usage > $results/place_cells.rpt

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
