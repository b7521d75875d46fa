# target check-targets
# file dmig_port/final.def
# expect FAIL  dmig_port_outline
s/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( 123792 \2 ) ;/
