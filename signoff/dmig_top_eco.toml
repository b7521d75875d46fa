include = "signoff/dmig_top.limits.toml"
design = "designs/dmig_top_eco.json"
patience = 3

[files]
synth = "build/eco/dmig_top/synth.v"
def = "build/eco/dmig_top/final.def"
gds = "build/eco/dmig_top/final.gds"

# the top is laid out again from the patched RTL around the changed partition, so the [frozen]
# table stands in the partition's configuration alone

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
lef = "build/eco/dmig_port/final.lef"
gds = "build/eco/dmig_port/final.gds"
lib = { slow = "build/eco/dmig_port/final_slow.lib", typical = "build/eco/dmig_port/final_typical.lib", fast = "build/eco/dmig_port/final_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the stitch feeds each partition's scan_in from a top flop, which the RTL ties low; with scan_en low the partition reads no scan_in, as its own equivalence run shows"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "tbl_rdata[22]", "tbl_rdata[23]", "tbl_rdata[24]", "tbl_rdata[25]", "tbl_rdata[26]", "tbl_rdata[27]", "tbl_rdata[28]", "tbl_rdata[29]", "tbl_rdata[30]", "tbl_rdata[54]", "tbl_rdata[55]", "tbl_rdata[56]", "tbl_rdata[57]", "tbl_rdata[58]", "tbl_rdata[59]", "tbl_rdata[60]", "tbl_rdata[61]", "tbl_rdata[62]", "tbl_rdata[86]", "tbl_rdata[87]", "tbl_rdata[88]", "tbl_rdata[89]", "tbl_rdata[90]", "tbl_rdata[91]", "tbl_rdata[92]", "tbl_rdata[93]", "tbl_rdata[94]", "tbl_rdata[118]", "tbl_rdata[119]", "tbl_rdata[120]", "tbl_rdata[121]", "tbl_rdata[122]", "tbl_rdata[123]", "tbl_rdata[124]", "tbl_rdata[125]", "tbl_rdata[126]"]
reason = "APB registers are word-aligned and at most 24 bits wide, and a remap-table word holds only its valid bit (31) and the dpn (21:0)"

# clock-domain crossings between clk and pclk, and the reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.copy_request", "u_apb_regs.flush_acknowledge_core", "u_apb_regs.push_pointer", "u_apb_regs.snapshot_request", "u_apb_regs.u_core.busy", "u_apb_regs.u_core.copy_acknowledge", "u_apb_regs.u_core.core_ready", "u_apb_regs.u_core.done_pointer", "u_apb_regs.u_core.flush_abandon", "u_apb_regs.u_core.flush_core", "u_apb_regs.u_core.flush_request", "u_apb_regs.u_core.host_enable_copy", "u_apb_regs.u_core.old_moves", "u_apb_regs.u_core.pop_pointer", "u_apb_regs.u_core.snapshot_acknowledge", "u_apb_regs.write_flush"]
reason = "handshake requests and acknowledges, status levels and the Gray-coded FIFO pointers and done count, each through a two-flop dmig_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "the core reset pin, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["prst_n"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
reason = "the APB reset pin, asserted asynchronously and released through the APB reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_stage_n"]
reason = "the synchronized APB reset, seen in clk through the two-flop u_sync_apb_reset, so that the core side of the command FIFO is cleared by either reset"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["core_rst_stage_n"]
reason = "the core reset synchronizer's second stage clears asynchronously when rst_n asserts, and the first distribution stage samples that low level on clk; rst_n is held low for many cycles, so a metastable first sample settles before the release, which is synchronous"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["prst_n"]
to = ["apb_rst_stage_n"]
reason = "the same for the APB reset synchronizer and its distribution stage on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_storage.g_entry[*].stored_command"]
reason = "command FIFO words, written in pclk and held until the core reads them after the synchronized Gray write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.copy_table_base", "u_apb_regs.copy_host_enable", "u_apb_regs.copy_update"]
reason = "the control copy, held in pclk while copy_request is up, and taken by the core only when the synchronized copy_request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot_select"]
reason = "the register index of a snapshot, held in pclk while snapshot_request is up, and read by the core only when the synchronized snapshot_request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_core.snapshot_data"]
reason = "the snapshot, held in clk while snapshot_acknowledge is up, and read into prdata only when the synchronized acknowledge is seen"
