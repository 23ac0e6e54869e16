# Slice partition: the specification's limits. Port budgets of the partition follow the top's and are set in its own configuration.
kind = "block"
kit = "asap7"
cells = 12000                  # twice the corrected estimate of 6,000 (four lanes gave 5,930 at first synthesis); the size check allows 1.5 times this

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static drop; the top has 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_256x32 = 3.0, fakeram7_64x256 = 3.0, fakeram_256x64 = 3.0 }

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.83333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_shift"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_headers_per_kcycle"
min = 1000

# Outline at RTL freeze: 184.95 by 97.20 um die at 52.9% utilization, with 0.5% for row rounding
[[goal]]
figure = "die_area_um2"
max = 18067
