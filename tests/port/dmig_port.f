rtl/common/dmig_clock_gate.sv
rtl/common/dmig_sram_256x64.sv
rtl/common/dmig_sram_256x34.sv
rtl/port/dmig_port_ecc_encode.sv
rtl/port/dmig_port_ecc_decode.sv
rtl/port/dmig_port_write_path.sv
rtl/port/dmig_port_remap_cache.sv
rtl/port/dmig_port_way_select.sv
rtl/port/dmig_port_hold_queue.sv
rtl/port/dmig_port_output_queue.sv
rtl/port/dmig_port_free_list.sv
rtl/port/dmig_port_completion.sv
rtl/port/dmig_port_epoch.sv
rtl/port/dmig_port.sv
