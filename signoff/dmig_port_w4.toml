include = "signoff/dmig_port_w4.limits.toml"
design = "designs/dmig_port_w4.json"

[files]
synth = "build/w4/dmig_port/synth.v"
def = "build/w4/dmig_port/final.def"
gds = "build/w4/dmig_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmig_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmig_port.sdc"]

# partition budgets, derived from the top's floorplan (flow/README.rst)
[[timing.port]]
name = ["hreq_*", "hcpl_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = ["rst_n", "host_enable", "freq_*", "fcpl_*", "miss_*", "fill_*", "fence_*", "commit_*", "drained*", "sweep_done", "ev_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = ["clk", "scan_en", "test_mode"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/macros/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/macros/fakeram7_2048x39.sv"]

[[allow]]
what = "unread_input"
names = ["fcpl_hdr[8]", "fcpl_hdr[9]", "test_mode"]
reason = "bits 9:8 of the fabric completion header are defined as ignored, and test_mode only bypasses the reset synchronizers, which sit in the top"
