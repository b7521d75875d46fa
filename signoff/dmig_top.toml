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
hold = { scan_en = 0, test_mode = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the stitch feeds each partition's scan_in from a top flop, which the RTL ties low; with scan_en low the partition reads no scan_in, as its own equivalence run shows"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "tbl_rdata[22]", "tbl_rdata[23]", "tbl_rdata[24]", "tbl_rdata[25]", "tbl_rdata[26]", "tbl_rdata[27]", "tbl_rdata[28]", "tbl_rdata[29]", "tbl_rdata[30]", "tbl_rdata[54]", "tbl_rdata[55]", "tbl_rdata[56]", "tbl_rdata[57]", "tbl_rdata[58]", "tbl_rdata[59]", "tbl_rdata[60]", "tbl_rdata[61]", "tbl_rdata[62]", "tbl_rdata[86]", "tbl_rdata[87]", "tbl_rdata[88]", "tbl_rdata[89]", "tbl_rdata[90]", "tbl_rdata[91]", "tbl_rdata[92]", "tbl_rdata[93]", "tbl_rdata[94]", "tbl_rdata[118]", "tbl_rdata[119]", "tbl_rdata[120]", "tbl_rdata[121]", "tbl_rdata[122]", "tbl_rdata[123]", "tbl_rdata[124]", "tbl_rdata[125]", "tbl_rdata[126]"]
reason = "APB registers are word-aligned and at most 24 bits wide, and a remap-table word holds only its valid bit (31) and the dpn (21:0)"
