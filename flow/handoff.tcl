source $::env(FLOW_DIR)/platform.tcl
read_db $::env(HANDOFF_DB)

# the constraints of one mode, written out flat with the clock tree as built
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC)
