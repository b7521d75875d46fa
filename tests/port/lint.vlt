`verilator_config

// scan is stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/port/dmig_port.sv" -match "*test_mode*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/port/dmig_port.sv" -match "*scan_in*"

// fields that the formats define as ignored on read
lint_off -rule UNUSEDSIGNAL -file "*rtl/port/dmig_port_completion.sv" -match "*fcpl_hdr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/port/dmig_port_completion.sv" -match "*read_record*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/port/dmig_port_remap_cache.sv" -match "*read_data*"
