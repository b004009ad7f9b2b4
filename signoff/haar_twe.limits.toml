# Haar-TWE top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 26000                      # ceiling: twice the planned 13,000 cells of the top's own logic

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # core clock, 900 MHz
uncertainty_ns = [0.008, 0.035]    # hold, setup

[[timing.clock]]
name = "tb_clk"
modes = ["func"]
period_ns = 6.4                    # timebase, 156.25 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz, on every clock port
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "cmd_*"                     # command port: the lookup result crosses the die first
modes = ["func", "shift"]          # one clock tree in both modes, so one reference
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]
against = "pin"                    # budgets count from the clk pin, clock latency included

[[timing.port]]
name = "del_*"                     # delete port to the flow-table update engine
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
against = "pin"

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% rail budget; each shard holds 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_commands_per_cycle"        # sustained workload, hashed handles, one offered per cycle
min = 0.99

[[goal]]
figure = "bench_shard_commands_per_cycle"  # every command to one shard, expiry running
min = 0.25

[[goal]]
figure = "bench_deletes_per_cycle"         # every shard expiring, del_ready held high
min = 0.99

[[goal]]
figure = "die_area_um2"                    # outline held at the RTL freeze of release 2.0, 743.472 x 183.060 um
max = 136100.0
