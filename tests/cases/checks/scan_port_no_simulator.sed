# target check-scan-port
# env NETLIST_SIM=tools/hooks/absent
# expect no simulator hook
