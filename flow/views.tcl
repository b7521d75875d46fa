source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set stage $::env(VIEW_STAGE)
read_db $results/$stage.odb

# the block's views for the top, at one corner in a session of its own and without
# the port drivers, which would otherwise count into every arc of the model
set ::env(SDC_NO_PORT_DRIVERS) 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
write_timing_model -library_name ${level}_ss -cell_name $level $results/${stage}_ss.lib
write_abstract_lef -bloat_occupied_layers $results/$stage.lef
