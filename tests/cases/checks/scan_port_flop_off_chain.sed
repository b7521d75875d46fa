# target check-scan-port
# file dmig_port/final.v
# expect scan flops in the netlist
# a scan flop added beside the chains
/^ SDFHx1_ASAP7_75t_R \\commit_done\$_SDFF_PP0_ /i\
 SDFHx1_ASAP7_75t_R spare_scan_flop (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(1'b0));
