source $::env(FLOW_DIR)/platform.tcl
set results $::env(RESULTS_DIR)
set block_results $::env(BLOCK_RESULTS_DIR)
set name flat
if {[info exists ::env(FLAT_NAME)]} {
  set name $::env(FLAT_NAME)
}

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

# slow and fast together, or one corner alone
if {[info exists ::env(FAST_LIB_FILES)]} {
  set setup_corner {-corner slow}
  set hold_corner {-corner fast}
  set corners {slow fast}
} else {
  set setup_corner {}
  set hold_corner {}
  set corners {}
}
report_insertion $results/${name}_clock.rpt
foreach corner $corners {
  report_clock_skew -setup -corner $corner -digits 1 >> $results/${name}_clock.rpt
  report_clock_skew -hold -corner $corner -digits 1 >> $results/${name}_clock.rpt
}
if {![llength $corners]} {
  report_clock_skew -setup -digits 1 >> $results/${name}_clock.rpt
  report_clock_skew -hold -digits 1 >> $results/${name}_clock.rpt
}
report_checks -path_delay max {*}$setup_corner -group_path_count 5 -format full_clock_expanded > $results/${name}_setup.rpt
report_checks -path_delay min {*}$hold_corner -group_path_count 5 -format full_clock_expanded > $results/${name}_hold.rpt
report_worst_slack -max -digits 2 > $results/${name}_slack.rpt
report_tns -digits 2 >> $results/${name}_slack.rpt
report_worst_slack -min -digits 2 >> $results/${name}_slack.rpt
report_tns -min -digits 2 >> $results/${name}_slack.rpt
