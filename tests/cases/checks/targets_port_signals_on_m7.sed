# target check-targets
# file dmig_port/final.def
# expect FAIL  dmig_port_routing_layers
/^NETS /,/^END NETS/s/\(ROUTED\|NEW\) M6 /\1 M7 /
