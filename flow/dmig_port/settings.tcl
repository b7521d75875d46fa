# floorplan
set die_width 150.336
set die_height 77.76
set core_margin 1.08
set site asap7sc7p5t
set macro_halo 2.0
set way_channel 20.0
set clock_pin_x 75.168
set write_abstract 1

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_vertical M5
set pin_layer_horizontal M4
set route_adjustments {}

# placement
set place_density 0.60
set test_constants {scan_en test_mode}

# ECO spares per way channel, as cell and count
set spare_cells {
  XNOR2x1_ASAP7_75t_R 8 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 AND2x2_ASAP7_75t_R 4
  OR2x2_ASAP7_75t_R 2 AO21x1_ASAP7_75t_R 4 AOI21x1_ASAP7_75t_R 2 AND4x1_ASAP7_75t_R 2
  INVx2_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R

# scan chains per clock as {scan_in scan_out} pairs, ordered in bands of ten rows (database units)
set scan_domains {clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}}
set scan_band 2700
set scan_blocks {}

# clock tree
set clock_wire_layer M5
set clock_tree_options {
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL
}
set clock_macro_buffer BUFx8_ASAP7_75t_SL
set clock_macro_reach 30
set hold_margin 10
set boundary_hold_margin 0

# fill
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# a derivative's own settings
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source $::env(FLOW_DIR)/$::env(FLOW_VARIANT)/dmig_port.tcl
}
