# static drop estimate of a routed top, in OpenROAD from its DEF, to judge a power grid in minutes
# rather than in a whole sign-off run; its figures are estimates and sign off nothing
#   cell power: the typical corner, a toggle rate of IR_ACTIVITY on every net, clocks at the SDC's
#   each partition: IR_PARTITION_W watts, drawn by the solver at its supply pins
#   feed: the block's M9 supply pins, as the grid's own pins give it
#   sheet resistance: the platform's wire resistance per um times the layer's least width, and its
#   resistance a cut; M8 and M9, which the platform leaves without, take M7's
set results $::env(RESULTS_DIR)
set net $::env(IR_NET)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# the platform's set_layer_rc values, in kilohms a um of least-width wire and kilohms a cut
set ::platform_rc {}
rename set_layer_rc platform_set_layer_rc
proc set_layer_rc {args} {
  set layer [expr {"-layer" in $args ? [lindex $args [expr {[lsearch $args -layer] + 1}]] : [lindex $args [expr {[lsearch $args -via] + 1}]]}]
  dict set ::platform_rc $layer [lindex $args [expr {[lsearch $args -resistance] + 1}]]
  platform_set_layer_rc {*}$args
}
source $::env(PLATFORM_DIR)/setRC.tcl
rename set_layer_rc {}
rename platform_set_layer_rc set_layer_rc
set tech [ord::get_db_tech]
set per_square {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set tech_layer [$tech findLayer $layer]
  dict set per_square $layer [expr {[dict get $::platform_rc $layer] * 1000.0 * [$tech_layer getWidth] / [$tech getDbUnitsPerMicron]}]
}
dict set per_square M8 [dict get $per_square M7]
dict set per_square M9 [dict get $per_square M7]
dict for {layer ohms} $per_square {
  [$tech findLayer $layer] setResistance $ohms
}
foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
  [$tech findLayer $via] setResistance [expr {[dict get $::platform_rc $via] * 1000.0}]
  dict set per_square $via [expr {[dict get $::platform_rc $via] * 1000.0}]
}
puts "sheet resistance (ohm a square; a cut for vias): $per_square"

set_power_activity -global -activity $::env(IR_ACTIVITY)
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(IR_PARTITION)} {
    psm::set_inst_power $inst [sta::cmd_scene] $::env(IR_PARTITION_W)
  }
}
analyze_power_grid -net $net -voltage_file $results/ir_$net.voltage.csv
