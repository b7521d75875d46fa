source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
source $::env(FLOW_DIR)/$level/settings.tcl
read_db $results/place.odb
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# clock wires at the resistance of the layer they are routed on
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# macros off the tree
# the tree builder would put the memories on a tree of their own, clocked well ahead of the
# registers, so they are hung on the register tree once it stands
proc port_through_buffers {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set macro_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set port [port_through_buffers [$pin getNet]]
  if {$port eq ""} {
    error "[$inst getName] is not clocked straight from a port"
  }
  lappend macro_pins $pin $port
  $pin disconnect
}

clock_tree_synthesis {*}$clock_tree_options {*}$::env(CLOCK_TREE_ARGS)

# nets that reach a port through buffers alone, since a net behind a clock gate would stop the
# macro's clock with the gate, with the place of each load and whether it is a leaf buffer
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set loads {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set port [port_through_buffers $net]
  if {$port eq ""} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set leaf 0
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set leaf [drives_registers [[$inst findITerm Y] getNet]]
    }
    lappend loads [list $net $port $leaf {*}[lrange [$iterm getAvgXY] 1 2]]
  }
}

# a macro's clock pin loads like fifty flops, so each gets a buffer of its own beside the
# nearest leaf buffer, on that buffer's input, and is clocked at the registers' level
# only leaf buffers qualify, however far, because any other net of the tree (a partition's
# clock pin among them) runs a partition's insertion delay or more ahead of the registers
set macro_buffer [[ord::get_db] findMaster $clock_macro_buffer]
foreach {pin port} $macro_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach load $loads {
    lassign $load net load_port leaf load_x load_y
    if {$load_port ne $port || !$leaf} continue
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $net
      set near_x $load_x
      set near_y $load_y
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $port for [[$pin getInst] getName]"
  }
  if {$best > $clock_macro_reach * 1000} {
    puts "clock: [[$pin getInst] getName] has no leaf within $clock_macro_reach um"
  }
  set name [[$pin getInst] getName]
  regsub -all {[^A-Za-z0-9_]} $name _ stem
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$stem]
  set net [odb::dbNet_create $block clknet_macro_$stem]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {($near_x + $x) / 2}] [expr {($near_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
  puts "clock: $name on its own buffer from [$nearest getName], [format %.1f [expr {$best / 1000.0}]] um from its nearest load"
}
global_connect
detailed_placement
estimate_parasitics -placement

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/boundary_hold.tcl
estimate_parasitics -placement
report_clock_latency -digits 1 > $results/cts_latency_built.rpt

# repair at both corners, hold with a margin for the flat timing of both levels
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete -force $results/cts_placement.rpt
check_placement -verbose -report_file_name $results/cts_placement.rpt
check_macros
global_connect
check_supplies
check_constraints $results/cts_check_setup.rpt

# clocked timing at both corners
estimate_parasitics -placement
report_insertion $results/cts_clock.rpt
report_clock_latency -digits 1 > $results/cts_latency.rpt
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 >> $results/cts_latency.rpt
  report_clock_skew -setup -corner $corner -digits 1 >> $results/cts_latency.rpt
  report_clock_skew -hold -corner $corner -digits 1 >> $results/cts_latency.rpt
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $results/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $results/cts_hold.rpt
report_worst_slack -max -digits 2 > $results/cts_slack.rpt
report_tns -digits 2 >> $results/cts_slack.rpt
report_worst_slack -min -digits 2 >> $results/cts_slack.rpt
report_design_area
report_cell_usage > $results/cts_cells.rpt

write_db $results/cts.odb
write_def $results/cts.def
write_verilog $results/cts.v
