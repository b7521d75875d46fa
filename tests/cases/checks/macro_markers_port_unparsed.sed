# target check-macro-markers
# file signoff/dmig_port/drc/violations.txt
# expect unparsed
1i\
markers of dmig_port
