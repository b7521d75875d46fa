rtl/common/dmig_clock_gate.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
rtl/top/dmig_gated_fifo.sv
rtl/top/dmig_freq_stage.sv
rtl/top/dmig_fcpl_stage.sv
tests/top_units/tb_south_stages.sv
