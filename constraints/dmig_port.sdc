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
} else {
  create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins
if {$mode eq "shift"} {
  # shift mode: scan flops take SI and clock gates stay open
  set_case_analysis 1 [get_ports scan_en]
} else {
  # functional mode: scan flops take D and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: the reset synchronizer bypass is off
  set_case_analysis 0 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the way and tag-record macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]

# drivers and loads
# the block's timing views are written without the drivers, which would count into every arc
if {![info exists ::env(SDC_NO_PORT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 4000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # host link, straight through the top
  set host_in [get_ports {hreq_valid hreq_hdr* hcpl_ready}]
  set host_out [get_ports {hreq_ready hcpl_valid hcpl_hdr*}]
  set_input_delay {*}$outside -max 400 $host_in
  set_input_delay {*}$outside -min 0 $host_in
  set_output_delay {*}$outside -max 400 $host_out
  set_output_delay {*}$outside -min 0 $host_out

  # top-facing inputs, launched by top flops beside the partition, and scan_in, which the top's chain feeds
  # 250 ps covers the top flop's clock-to-output at SS (about 80 ps) and up to 150 um of
  # buffered wire from the band south of the partitions (about 120 ps), with 50 ps to spare
  set top_in [get_ports {
    rst_n host_enable scan_in* freq_credit fcpl_valid fcpl_hdr*
    fill_valid fill_hpn* fill_dpn* fill_mapped
    fence_valid fence_en fence_slot fence_hpn*
    commit_valid commit_en commit_slot commit_dpn*
  }]
  set_input_delay {*}$outside -max 250 $top_in
  set_input_delay {*}$outside -min 0 $top_in

  # top-facing outputs, captured by top flops beside the partition, and scan_out
  # 350 ps covers the same wire, the top flop's setup and 100 ps of skew between the levels
  set top_out [get_ports {
    scan_out* freq_valid freq_hdr* fcpl_credit miss_valid miss_hpn*
    drained drained_epoch* sweep_done commit_done
    ev_corrected ev_uncorrectable ev_miss
  }]
  set_output_delay {*}$outside -max 350 $top_out
  set_output_delay {*}$outside -min 0 $top_out
}
