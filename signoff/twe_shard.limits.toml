# Haar-TWE shard partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the planned 22,000 cells per shard

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # core clock, 900 MHz
uncertainty_ns = [0.008, 0.035]    # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 1.0                  # the shard's share of the 3% rail budget; the top holds 2%

[power]
macro_mw.fakeram_256x64 = 2.5      # estimated macro power per instance
macro_mw.fakeram7_256x34 = 1.6
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_64x21 = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_shard_commands_per_cycle"  # shard's own workload run at its pins, expiry running
min = 0.25

[[goal]]
figure = "die_area_um2"                    # outline held at the RTL freeze of release 2.0, 181.872 x 85.590 um
max = 15566.5
