rtl/common/dmig_clock_gate.sv
rtl/common/dmig_sram_256x128.sv
sim/macros/fakeram_256x128.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
rtl/top/dmig_gated_fifo.sv
rtl/top/dmig_sequencer.sv
rtl/top/dmig_broadcast.sv
rtl/top/dmig_copy_engine.sv
tests/top_units/tb_sequencer_copy.sv
