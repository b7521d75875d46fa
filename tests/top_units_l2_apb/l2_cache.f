../../rtl/common/dmig_clock_gate.sv
../../rtl/common/dmig_sram_2048x39.sv
../../sim/macros/fakeram7_2048x39.sv
../../rtl/top/dmig_l2_miss_fifo.sv
../../rtl/top/dmig_l2_table_port.sv
../../rtl/top/dmig_l2_cache.sv
tb_l2_cache.sv
