include = ["signoff/twe_shard.limits.toml", "signoff/twe_shard.sources.toml", "signoff/twe_shard.ports.toml"]
design = "designs/twe_shard.json"

# Activity for power from the sustained workload's measuring window, with the shard at its full
# command rate, so that the start-up and the drain do not dilute it
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[files]
synth = "build/flow_shard/synth/twe_shard.v"
def = "build/flow_shard/final.def"
gds = "build/flow_shard/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/twe_shard.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twe_shard.sdc"]

# The run-time platform copy, which lacks the withdrawn 256x128 SRAM
[platform]
lef = ["build/flow_shard/platform/asap7/lef/asap7_tech_1x_201209.lef", "build/flow_shard/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/flow_shard/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/flow_shard/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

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
reason = "the flow swaps the scan flops after the floorplan and stitches the chains after global placement"

# Boundary budgets of the shard: every port is registered on both sides. Each port's share of the
# cycle outside comes from flat timing of the top (signoff/twe_shard.ports.toml), so this entry
# holds only that no port gives the shard hold margin from outside.
[[timing.port]]
name = "*"
input_pct = [0, 0]
output_pct = [0, 0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

