source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
read_db $results/final.odb

# the block's timing model at one corner, in a session of its own, and without the port drivers,
# which would otherwise count into every arc of the model
set ::env(SDC_NO_PORT_DRIVERS) 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/views_$corner.spef
read_spef $results/views_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $results/final_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/final.lef
}
