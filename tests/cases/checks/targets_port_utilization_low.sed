# target check-targets
# file dmig_port/final.def
# expect FAIL  dmig_port_utilization
# the first row drawn twice as long, which widens the core
0,/^ROW /s/^\(ROW [^ ]* [^ ]* [0-9]* [0-9]* [NSF]* DO \)\([0-9]*\) /\15210 /
