# target check-targets
# file dmig_port/final.v
# expect FAIL  insertion_clk
# the partition's first two tree levels built from the weakest delay cell
s/^ BUFx16f_ASAP7_75t_SL clkbuf_0_clk / HB1xp67_ASAP7_75t_R clkbuf_0_clk /
s/^ BUFx12f_ASAP7_75t_SL \(clkbuf_2_[0-9]*__f_clk\) / HB1xp67_ASAP7_75t_R \1 /
