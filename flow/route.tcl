source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
source $::env(FLOW_DIR)/$level/settings.tcl
read_db $results/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/boundary_hold.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# global route, which stops on any overflow
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/route_congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $results/route_placement.rpt
global_route -congestion_report_file $results/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 2 > $results/route_global_slack.rpt
report_tns -digits 2 >> $results/route_global_slack.rpt
report_worst_slack -min -digits 2 >> $results/route_global_slack.rpt
write_db $results/route_global.odb

# detailed route
proc route_in_detail {report} {
  file delete -force $report
  detailed_route -output_drc $report -verbose 1
  set violations 0
  if {[file exists $report]} {
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  return $violations
}

set violations [route_in_detail $results/route_drc.rpt]
puts "route: $violations violations left"
if {$violations} {
  write_db $results/route_failed.odb
  error "detailed route left $violations violations, see $results/route_drc.rpt"
}

# repair on the extracted wires and route what changed
# hold buffers put in on estimated wires can be far more than the extracted clock needs, and
# on input paths they then cost setup at SS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
report_worst_slack -max -digits 2 > $results/route_detail_slack.rpt
report_tns -digits 2 >> $results/route_detail_slack.rpt
report_worst_slack -min -digits 2 >> $results/route_detail_slack.rpt
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# the test pins' trees carry no slew under case analysis, so they are repaired with the pins
# freed (an inverter of the scan enable into eight read 0.342 ns at sign-off, against 0.32)
if {[info exists route_slew_margin]} {
  unset_case_analysis [get_ports $test_constants]
  repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
  set_case_analysis 0 [get_ports $test_constants]
}
detailed_placement
global_route -end_incremental
set violations [route_in_detail $results/route_drc.rpt]
puts "route after repair: $violations violations left"
if {$violations} {
  write_db $results/route_failed.odb
  error "detailed route after repair left $violations violations, see $results/route_drc.rpt"
}
global_connect
check_supplies

write_db $results/route.odb
write_def $results/route.def
