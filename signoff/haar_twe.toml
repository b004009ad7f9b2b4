include = "signoff/haar_twe.limits.toml"
design = "designs/haar_twe.json"
patience = 3

[files]
synth = "build/flow_top/synth/haar_twe.v"
def = "build/flow_top/placed.def"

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
lef = "build/flow_shard/abstract/twe_shard.lef"
lib = { slow = "build/flow_shard/abstract/twe_shard.lib", typical = "build/flow_shard/abstract/twe_shard_typ.lib", fast = "build/flow_shard/abstract/twe_shard_fast.lib" }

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
