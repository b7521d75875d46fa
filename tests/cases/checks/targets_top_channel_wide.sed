# target check-targets
# file dmig_top/final.def
# expect FAIL  dmig_top_partition_channels
s/^\(    - u_port3 dmig_port + FIXED ( \)558576 /\1563576 /
