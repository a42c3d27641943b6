include = "signoff/akermanite_fq.limits.toml"
design = "design.json"

# ctl_clk is divided from the same source as clk, with every rising edge on one of clk
related_clocks = [["clk", "ctl_clk"]]

# The flow's work folder and ORFS variant. The default variant is the
# delivered A0, after the closure ECO; -D variant=base judges the routed
# design before it. Synthesis is shared by every variant.
[vars]
flow = "build/flow"
variant = "eco"

[files]
synth = "$flow/results/asap7/akermanite_fq/base/1_2_yosys.v"
odb = "$flow/results/asap7/akermanite_fq/$variant/6_final.odb"
gds = "$flow/results/asap7/akermanite_fq/$variant/6_final.gds"

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement. The RTL ties scan_out low and leaves scan_in unread"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset from outside, into the two-flop synchroniser on clk"

[[crossing]]
scheme = "synchroniser"
from = ["ctl_rst_n"]
modes = ["func"]
reason = "asynchronous control reset from outside, into the two-flop synchroniser on ctl_clk"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the registers answer only OKAY (2'b00) or SLVERR (2'b10), so bit 0 of a response is always 0"

[[allow]]
what = "constant_output"
names = ["ms_req_id[5]", "tp_drsp_entry[5]", "tp_prsp_entry[5]"]
reason = "entry numbers are 6 bits wide for up to 64 entries, and with 32 entries the top bit is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "register addresses are word aligned, and address bits 1:0 are ignored as the interface specification states"

[[allow]]
what = "unread_input"
names = ["axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no writable register field lies above bit 25 (ACCURACY.high is bits 25:16)"
