source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
source $::env(FLOW_DIR)/$level/settings.tcl
read_db $results/route.odb

# scan shift hold on the routed database
# the flow's functional constraints hold test_mode at 0 and take the resets' paths out of the
# hold check, so the shift paths through the reset bypasses (prst_n to apb_rst_stage_n) are
# never repaired; this session reads the shift mode's constraints alone and mends its hold
set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/shift_hold.spef
read_spef $results/shift_hold.spef
report_worst_slack -min -digits 2 > $results/shift_hold_slack.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded > $results/shift_hold_before.rpt

set before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
global_route -end_incremental
set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
puts "shift hold: $added cells added"

if {$added} {
  file delete -force $results/shift_hold_drc.rpt
  detailed_route -output_drc $results/shift_hold_drc.rpt -verbose 1
  set violations 0
  if {[file exists $results/shift_hold_drc.rpt]} {
    set channel [open $results/shift_hold_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  if {$violations} {
    write_db $results/shift_hold_failed.odb
    error "detailed route after the shift hold repair left $violations violations, see $results/shift_hold_drc.rpt"
  }
  global_connect
  check_supplies
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/shift_hold.spef
  read_spef $results/shift_hold.spef
}
report_worst_slack -min -digits 2 >> $results/shift_hold_slack.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded > $results/shift_hold_after.rpt

write_db $results/shift_hold.odb
write_def $results/shift_hold.def
