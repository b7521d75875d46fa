source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
source $::env(FLOW_DIR)/$level/settings.tcl
read_db $results/$::env(FINAL_FROM).odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# fill
filler_placement $fill_cells
global_connect
file delete -force $results/final_placement.rpt
check_placement -verbose -report_file_name $results/final_placement.rpt
check_macros
check_supplies
check_constraints $results/final_check_setup.rpt

# extracted timing at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_insertion $results/final_clock.rpt
report_clock_latency -digits 1 > $results/final_latency.rpt
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 >> $results/final_latency.rpt
  report_clock_skew -setup -corner $corner -digits 1 >> $results/final_latency.rpt
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $results/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $results/final_hold.rpt
report_worst_slack -max -digits 2 > $results/final_slack.rpt
report_tns -digits 2 >> $results/final_slack.rpt
report_worst_slack -min -digits 2 >> $results/final_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_electrical.rpt
report_design_area
report_cell_usage > $results/final_cells.rpt

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
