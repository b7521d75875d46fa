source $::env(FLOW_DIR)/platform.tcl
set results $::env(RESULTS_DIR)
set block_results $::env(BLOCK_RESULTS_DIR)

# both levels' routed netlists, linked flat, with each copy's own extraction
read_verilog $block_results/final.v
read_verilog $results/final.v
link_design -hier dmig_top
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $results/final.spef
for {set i 0} {$i < 4} {incr i} {
  read_spef -path u_port$i $block_results/final.spef
}

report_insertion $results/flat_clock.rpt
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner -digits 1 >> $results/flat_clock.rpt
  report_clock_skew -hold -corner $corner -digits 1 >> $results/flat_clock.rpt
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $results/flat_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $results/flat_hold.rpt
report_worst_slack -max -digits 2 > $results/flat_slack.rpt
report_tns -digits 2 >> $results/flat_slack.rpt
report_worst_slack -min -digits 2 >> $results/flat_slack.rpt
report_tns -min -digits 2 >> $results/flat_slack.rpt
