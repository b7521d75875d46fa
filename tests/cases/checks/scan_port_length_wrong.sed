# target check-scan-port
# file dmig_port/scan_chains.rpt
# expect in the netlist
s/^\(scan_in\[0\] [a-z]* [0-9]*\)/\10/
