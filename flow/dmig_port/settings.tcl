# floorplan
set die_width 164.16
set die_height 82.08
set core_margin 1.08
set site asap7sc7p5t
set macro_halo 2.0
set way_channel 20.0
set clock_pin_x 82.08
set write_abstract 1

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_vertical M5
set pin_layer_horizontal M4

# placement
set place_density 0.60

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
