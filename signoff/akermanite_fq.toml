include = "signoff/akermanite_fq.limits.toml"
design = "design.json"

# ctl_clk is divided from the same source as clk, with every rising edge on one of clk
related_clocks = [["clk", "ctl_clk"]]

# The flow's work folder, so that a run in another folder can be judged with -D flow=...
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/akermanite_fq/base/1_2_yosys.v"
odb = "$flow/results/asap7/akermanite_fq/base/6_final.odb"
gds = "$flow/results/asap7/akermanite_fq/base/6_final.gds"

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

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "in shift the synchroniser flops are links of a scan chain and their data inputs are deselected by scan_en"
