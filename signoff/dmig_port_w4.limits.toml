# dmig_port_w4: the port partition with the planned four remap-cache ways (24 SRAMs in all), four placements of one master
kind = "block"
kit = "asap7"
cells = 42000                  # ceiling: twice the estimate of 21,000 per partition

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop per rail; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 5.0
fakeram7_256x34 = 5.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

