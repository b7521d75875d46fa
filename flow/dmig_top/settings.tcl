# floorplan
set die_width 718.848
set die_height 239.76
set core_margin 1.08
set site asap7sc7p5t
set macro_halo 2.0
set write_abstract 0
set west_column 65.0
set partition_pitch 160.704
set l2_channel 22.0
set buffer_channel 20.0
set buffer_x 270.0
# rows between the partitions and the north core edge for the host ports' buffers; 20 rows
# leave room for a full M5 to M8 grid over them, which a strip of 2 rows inside the partitions'
# halo did not (3.7% of static drop on its rails)
set host_strip_rows 20

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_vertical M5
set pin_layer_horizontal M4

# placement
set place_density 0.60
# the second-level lookup stages, held in the channel between the ways
set l2_lookup_cells {u_l2_cache.s0_* u_l2_cache.s1_* u_l2_cache.s2_* u_l2_cache.mem_*}
set test_constants {scan_en test_mode}

# scan chains per clock as {scan_in scan_out} pairs, the first eight through the partitions
set scan_domains {
  clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}
       {scan_in[4] scan_out[4]} {scan_in[5] scan_out[5]} {scan_in[6] scan_out[6]} {scan_in[7] scan_out[7]}
       {scan_in[8] scan_out[8]}}
  pclk {{scan_in[9] scan_out[9]}}
}
set scan_band 2700

# the top chain k enters u_port(k/2) on its scan_in[k%2], and the partition's own stitching
# reports the length of that chain
set block_chains {}
set channel [open $::env(BLOCK_SCAN_REPORT)]
foreach line [split [string trim [read $channel]] \n] {
  dict set block_chains [lindex $line 0] [lindex $line 2]
}
close $channel
set scan_blocks {}
for {set k 0} {$k < 8} {incr k} {
  set pin [expr {$k % 2}]
  dict set scan_blocks "scan_in\[$k\]" [list u_port[expr {$k / 2}] "scan_in\[$pin\]" "scan_out\[$pin\]" [dict get $block_chains "scan_in\[$pin\]"]]
}

# clock tree
# the trunk from the south-west pins to the partitions is about 800 um, so it is built from
# the largest fast buffers and timed at the resistance of M6
set clock_wire_layer M6
set clock_tree_options {
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL
}
set clock_macro_buffer BUFx8_ASAP7_75t_SL
set clock_macro_reach 30
set hold_margin 10
# shift mode, repaired on the routed top by its own stage
set shift_hold_margin 5
set boundary_hold_margin 0
set route_adjustments {}

# fill
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# a derivative's own settings
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source $::env(FLOW_DIR)/$::env(FLOW_VARIANT)/dmig_top.tcl
}
