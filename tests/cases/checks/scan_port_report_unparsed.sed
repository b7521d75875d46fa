# target check-scan-port
# file dmig_port/scan_chains.rpt
# expect unparsed line
1i\
chains of dmig_port
