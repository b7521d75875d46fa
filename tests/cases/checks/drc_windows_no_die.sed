# target drc-windows
# file dmig_port/final.def
# expect no UNITS or DIEAREA
s/^DIEAREA.*$//
