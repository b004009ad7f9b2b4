include = ["signoff/haar_twe.limits.toml", "signoff/haar_twe.sources.toml"]
design = "designs/haar_twe.json"
patience = 3

[files]
synth = "build/flow_top/synth/haar_twe.v"
def = "build/flow_top/final.def"
gds = "build/flow_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/haar_twe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/haar_twe.sdc"]

# The run-time platform copy, which lacks the withdrawn 256x128 SRAM
[platform]
lef = ["build/flow_shard/platform/asap7/lef/asap7_tech_1x_201209.lef", "build/flow_shard/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/flow_shard/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/flow_shard/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# The hardened shard, from its own flow
[[macro]]
name = "twe_shard"
lef = "build/views/twe_shard/twe_shard.lef"
gds = "build/views/twe_shard/twe_shard.gds"
lib = { slow = "build/views/twe_shard/twe_shard_SS.lib", typical = "build/views/twe_shard/twe_shard_TT.lib", fast = "build/views/twe_shard/twe_shard_FF.lib" }

[[macro]]
name = "fakeram_256x64"
lef = "build/flow_shard/platform/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/flow_shard/platform/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
lef = "build/flow_shard/platform/asap7/lef/fakeram7_256x34.lef"
lib = { typical = "build/flow_shard/platform/asap7/lib/NLDM/fakeram7_256x34.lib" }
model = ["sim/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "build/flow_shard/platform/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "build/flow_shard/platform/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x21"
lef = "build/flow_shard/platform/asap7/lef/fakeram7_64x21.lef"
lib = { typical = "build/flow_shard/platform/asap7/lib/NLDM/fakeram7_64x21.lib" }
model = ["sim/fakeram7_64x21.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the scan flops after the floorplan and stitches the top's chains after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_tick_gen.timebase", "u_tick_gen.running"]
reason = "the Gray-coded timebase count and its run bit into clk through two-flop synchronizers; a step counts only when the next sample confirms it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "tb_rst_n"]
modes = ["func"]
reason = "outside reset pins, synchronized on both edges in their own domains"

# The tester's budget on the scan ports, in shift mode only
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of every port, and no budget beyond one cycle where the specification gives none
[[timing.port]]
name = "*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The port registers of the command and delete ports hang on early branches of the clock tree, next
# to their pins, since their budgets count from the clk pin with the clock's latency inside the
# block included (review row C4). They are clocked apart from the rest of the block on purpose.
[[timing.offset]]
name = ["u_ingress.head_data*", "u_ingress.skid_data*", "u_ingress.head_valid*", "u_ingress.skid_valid*",
        "u_ingress.cmd_ready*"]
reason = "command port registers on the early branch at the clk pin on the west edge; the port budgets of 720 ps count from that pin"

[[timing.offset]]
name = ["u_delete_merge.del_data*", "u_delete_merge.del_valid*", "u_delete_merge.skid_valid*"]
reason = "delete port registers on an early branch from the trunk node under the north pins; the port budgets of 500 ps count from the clk pin"

[[timing.offset]]
name = ["u_reset_ctrl.u_core_sync.stage_1*", "u_reset_ctrl.closed_n*"]
reason = "the registers that rst_n reaches, past the synchronizer in shift mode, sit on an early tap of their own, so that rst_n's hold in shift mode, counted from the mean arrival, holds without delay on the reset pin's bounded path"

