source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
source $::env(FLOW_DIR)/$level/settings.tcl

read_verilog $results/synth.v
link_design $level
read_constraints $::env(SDC_FILE)

# outline
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros, pins and keep-outs
source $::env(FLOW_DIR)/$level/macros.tcl
source $::env(FLOW_DIR)/$level/pins.tcl

# taps
# row pieces under 14 um beside a macro would get no tap, so they are dropped
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
if {[file exists $::env(FLOW_DIR)/$level/rows.tcl]} {
  source $::env(FLOW_DIR)/$level/rows.tcl
}

# power grid
source $::env(FLOW_DIR)/$level/grid.tcl
pdngen
foreach net {VDD VSS} {
  file delete -force $results/floorplan_$net.grid.rpt
  check_power_grid -net $net -floorplanning -error_file $results/floorplan_$net.grid.rpt
}

# checks
check_macros
check_constraints $results/floorplan_check_setup.rpt
check_supplies

report_design_area
write_db $results/floorplan.odb
if {$write_abstract} {
  write_abstract_lef -bloat_occupied_layers $results/floorplan.lef
}
write_def $results/floorplan.def
