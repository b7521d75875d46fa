# target check-scan-port
# file dmig_port/final.v
# expect SCAN FAIL dmig_port
# one flop on a chain held in functional mode, which the netlist trace cannot see
/^ SDFHx1_ASAP7_75t_R \\commit_done\$_SDFF_PP0_ /,/;/s/\.SE([^)]*)/.SE(1'b0)/
