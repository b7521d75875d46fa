../../rtl/common/dmig_clock_gate.sv
../../rtl/common/dmig_sync.sv
../../rtl/top/dmig_gray_to_binary.sv
../../rtl/top/dmig_cmd_storage.sv
../../rtl/top/dmig_apb_core.sv
../../rtl/top/dmig_apb_regs.sv
tb_apb_regs.sv
