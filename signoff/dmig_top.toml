include = "signoff/dmig_top.limits.toml"
design = "designs/dmig_top.json"
patience = 3

[files]
synth = "build/dmig_top/synth.v"
def = "build/dmig_top/final.def"
gds = "build/dmig_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmig_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmig_top.sdc"]

# scan pins carry no traffic in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/macros/fakeram7_256x34.sv"]

[[macro]]
name = "dmig_port"
lef = "build/dmig_port/final.lef"
gds = "build/dmig_port/final.gds"
lib = { slow = "build/dmig_port/final_slow.lib", typical = "build/dmig_port/final_typical.lib", fast = "build/dmig_port/final_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
