# times in ps, loads in fF
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name pclk -period 10000 [get_ports pclk]
} else {
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name pclk -period 10000 [get_ports pclk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins
if {$mode eq "shift"} {
  # shift mode: scan flops take SI and clock gates stay open
  set_case_analysis 1 [get_ports scan_en]
  # shift mode: the reset synchronizer bypass is on, as on the tester, so test_mode does not
  # reach the pclk reset stage across the clk to pclk bound
  set_case_analysis 1 [get_ports test_mode]
} else {
  # functional mode: scan flops take D and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: the reset synchronizers drive the resets, not the raw pins
  set_case_analysis 0 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the page buffers and second-level ways have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]

# drivers and loads
# the block's timing views are written without the drivers, which would count into every arc
if {![info exists ::env(SDC_NO_PORT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# clock crossings
# clk and pclk are asynchronous and every crossing passes a two-flop synchronizer or a gray-coded pointer,
# so the bound of one core period keeps the bits of a crossing word within one capture edge
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
# the same bound into the core domain, for the command queue pointers and the control copy
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
# a synchronizer's first stage may capture either value, so no hold relation exists between the clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# the same holds for crossings into the core domain
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

if {$mode eq "shift"} {
  # chain 9 holds the pclk flops
  set apb_in [get_ports {prst_n scan_in[9] apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
  set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq scan_out[9]}]
  set core_in [get_ports {
    rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8]
    hreq*_valid hreq*_hdr* hcpl*_ready freq*_ready fcpl*_valid fcpl*_hdr*
    cp_rd_ready cp_rdata* cp_wr_ready cp_wack_valid
    tbl_rd_ready tbl_rdata* tbl_wr_ready tbl_wack_valid
  }]
  set core_out [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8]
    hreq*_ready hcpl*_valid hcpl*_hdr* freq*_valid freq*_hdr* fcpl*_ready
    cp_rd_valid cp_rd_addr* cp_wr_valid cp_wr_addr* cp_wr_data*
    tbl_rd_valid tbl_rd_addr* tbl_wr_valid tbl_wr_addr* tbl_wr_data* tbl_wr_strb*
  }]
  set_input_delay {*}$apb_outside -max 4000 $apb_in
  set_input_delay {*}$apb_outside -min 0 $apb_in
  set_output_delay {*}$apb_outside -max 4000 $apb_out
  set_output_delay {*}$apb_outside -min 0 $apb_out
  set_input_delay {*}$outside -max 4000 $core_in
  set_input_delay {*}$outside -min 0 $core_in
  set_output_delay {*}$outside -max 4000 $core_out
  set_output_delay {*}$outside -min 0 $core_out
  # the resets reach the synchronizers' clear pins as in functional mode, and the synchronizers
  # absorb any removal relation, while the resets' paths through the bypass keep their checks
  set_false_path -hold -from [get_ports {rst_n prst_n}] -to [get_pins {*reset_sync.stage*/RESETN}]
} else {
  # host links, registered by the partitions
  set host_in [get_ports {hreq*_valid hreq*_hdr* hcpl*_ready}]
  set host_out [get_ports {hreq*_ready hcpl*_valid hcpl*_hdr*}]
  set_input_delay {*}$outside -max 400 $host_in
  set_input_delay {*}$outside -min 0 $host_in
  set_output_delay {*}$outside -max 400 $host_out
  set_output_delay {*}$outside -min 0 $host_out

  # fabric channels
  set fabric_in [get_ports {freq*_ready fcpl*_valid fcpl*_hdr*}]
  set fabric_out [get_ports {freq*_valid freq*_hdr* fcpl*_ready}]
  set_input_delay {*}$outside -max 550 $fabric_in
  set_input_delay {*}$outside -min 0 $fabric_in
  set_output_delay {*}$outside -max 550 $fabric_out
  set_output_delay {*}$outside -min 0 $fabric_out

  # copy and table data
  set memory_in [get_ports {
    cp_rd_ready cp_rdata* cp_wr_ready cp_wack_valid
    tbl_rd_ready tbl_rdata* tbl_wr_ready tbl_wack_valid
  }]
  set memory_out [get_ports {
    cp_rd_valid cp_rd_addr* cp_wr_valid cp_wr_addr* cp_wr_data*
    tbl_rd_valid tbl_rd_addr* tbl_wr_valid tbl_wr_addr* tbl_wr_data* tbl_wr_strb*
  }]
  set_input_delay {*}$outside -max 500 $memory_in
  set_input_delay {*}$outside -min 0 $memory_in
  set_output_delay {*}$outside -max 500 $memory_out
  set_output_delay {*}$outside -min 0 $memory_out

  # apb
  set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
  set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
  set_input_delay {*}$apb_outside -max 5000 $apb_in
  set_input_delay {*}$apb_outside -min 0 $apb_in
  set_output_delay {*}$apb_outside -max 5000 $apb_out
  set_output_delay {*}$apb_outside -min 0 $apb_out

  # resets
  set_input_delay {*}$outside 0 [get_ports rst_n]
  set_input_delay {*}$apb_outside 0 [get_ports prst_n]
  # rst_n and prst_n are asynchronous and only reach the synchronizers' clear pins,
  # so a bound of one core period replaces the clocked check
  set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n prst_n}]
  # the synchronizers absorb any hold relation at assertion, and release is taken from their second stage
  set_false_path -hold -from [get_ports {rst_n prst_n}]

  # scan ports carry no traffic in functional mode, so a nominal 50 ps keeps their paths timed
  # without holding the chain wires from the south-west pins to the far partitions to a real budget
  set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
  set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
  set_input_delay {*}$outside -max 50 $core_scan_in
  set_input_delay {*}$outside -min 0 $core_scan_in
  set_output_delay {*}$outside -max 50 $core_scan_out
  set_output_delay {*}$outside -min 0 $core_scan_out
  set_input_delay {*}$apb_outside -max 50 [get_ports {scan_in[9]}]
  set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[9]}]
  set_output_delay {*}$apb_outside -max 50 [get_ports {scan_out[9]}]
  set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[9]}]
}
