# Faience-Racon chip: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[power]
workload = "test=virus"
from_ns = "virus_start_ns"

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "core_half_clk"
modes = ["func", "bist"]
period_ns = 14.2856
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "synth_clk"
modes = ["func", "bist"]
period_ns = 14.2856
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "adc_data*"
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = "adc_iq"
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = "ring_din"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "ring_latch"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "ring_dout"
modes = ["func", "bist"]
output_ns = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = "synth_word*"
modes = ["func", "bist"]
output_ns = [0.0, 6.4]
against = "pin"

[[timing.port]]
name = "synth_load"
modes = ["func", "bist"]
output_ns = [0.0, 6.4]
against = "pin"

[[timing.port]]
name = "synth_key"
modes = ["func", "bist"]
output_ns = [0.0, 6.4]
against = "pin"

[[timing.port]]
name = "synth_tr"
modes = ["func", "bist"]
output_ns = [0.0, 6.4]
against = "pin"

[[timing.port]]
name = "synth_pa_en"
modes = ["func", "bist"]
output_ns = [0.0, 6.4]
against = "pin"

[[timing.port]]
name = "*"
load_ff = 10000

[[goal]]
figure = "bench_throughput_msps"
min = 50.0

[[goal]]
figure = "bench_retune_latency_cycles"
max = 160

# Outline frozen at RTL freeze: 3,570.00 x 1,803.06 um at 52.5 % placed utilization
[[goal]]
figure = "die_area_um2"
max = 6436925
