# dmig_top_w4: the top around four placements of the four-way port partition
kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; each partition has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 9.0
fakeram7_2048x39 = 9.0

[timing]
max_delay_ns = 1.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# functional port budgets, outside the block
[[timing.port]]
name = "hreq*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "hcpl*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "freq*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "fcpl*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "cp_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "tbl_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

# clocks, resets and test pins in functional mode: drive and load only
[[timing.port]]
name = ["clk", "pclk", "rst_n", "prst_n", "scan_*", "test_mode"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# every port in scan shift: tester timing, 40% of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_req_per_cycle"             # requests accepted per port per cycle, lowest port, workload run
min = 1.0

[[goal]]
figure = "bench_copy_bytes_per_cycle"      # 4096 over the cycles of a page's read or write stream, lowest, workload run
min = 16.0

[[goal]]
figure = "bench_max_hit_latency_cycles"    # host pin to fabric pin, remap-cache hit without contention, every run
max = 7
