source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
source $::env(FLOW_DIR)/$level/settings.tcl
read_db $results/scan.odb
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# placement regions
if {[file exists $::env(FLOW_DIR)/$level/regions.tcl]} {
  source $::env(FLOW_DIR)/$level/regions.tcl
}

# first placement
global_placement -timing_driven -density $place_density

# scan chains
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
}
set chains {}
foreach {clock ports} $scan_domains {
  if {![dict exists $domains $clock]} {
    error "no scan flops on clock $clock"
  }
  set flops [serpentine [dict get $domains $clock] $scan_band]
  set throughs {}
  set block_lengths {}
  foreach pair $ports {
    set entry [expr {[dict exists $scan_blocks [lindex $pair 0]] ? [dict get $scan_blocks [lindex $pair 0]] : {}}]
    lappend throughs [lrange $entry 0 2]
    lappend block_lengths [expr {[llength $entry] ? [lindex $entry 3] : 0}]
  }
  foreach pair $ports chain [split_chains $flops $block_lengths] through $throughs length $block_lengths {
    lassign $pair scan_in scan_out
    stitch_chain $chain $scan_in $scan_out $through
    lappend chains "$scan_in $clock [expr {[llength $chain] + $length}] [lindex $through 0]"
  }
  dict unset domains $clock
}
if {[dict size $domains]} {
  error "scan flops on clocks without chains: [dict keys $domains]"
}
set report [open $results/scan_chains.rpt w]
puts $report [join $chains \n]
close $report

# second placement with the chains
global_placement -timing_driven -density $place_density -incremental

# spares for the late change
if {[file exists $::env(FLOW_DIR)/$level/spares.tcl]} {
  source $::env(FLOW_DIR)/$level/spares.tcl
}
global_connect
check_macros
check_supplies
check_constraints $results/gplace_check_setup.rpt

write_db $results/gplace.odb
write_def $results/gplace.def
write_verilog $results/gplace.v
