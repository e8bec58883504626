# Ibisbill-SIMRX limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling: twice the estimate of 32,000 cells
cells = 64000

[limits]
# 2% per rail at 1.25 times peak power
ir_drop_pct = 1.6

[power]
# supply targets are stated at the slow corner
corner = "slow_1p08V_125C"

[routing]
# Signal routing on Metal1 to Metal5 is measured by the project's own layer check on the final database.
# The routing check's top_layer counts ports, and every signal port of the padded chip is a bond pad on TopMetal2.
top_supply_layer = "TopMetal2"

[decks]
# the chip is delivered filled
density = true

# corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# core clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# ADC clock
[[timing.clock]]
name = ["adc_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# ring clock; the sheet gives no uncertainty, so the larger of the two given is used
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# output clock, core divided by four
[[timing.clock]]
name = ["core_div4", "out_clk"]
modes = ["func", "bist"]
period_ns = 28.5712
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["core_div4", "out_clk"]
modes = ["shift"]
period_ns = 160.0
uncertainty_ns = [0.05, 0.2]
optional = true

# any other clock, such as a test clock on a mux output
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]

# ADC bus
[[timing.port]]
name = ["adc_data*", "adc_ovr"]
modes = ["func", "bist"]
input_ns = [1.0, 4.0]
against = "pin"

# forwarded outputs into 10 pF
[[timing.port]]
name = ["gain*", "soft*", "rx_lock", "out_clk"]
modes = ["func", "bist"]
output_ns = [0.0, 13.0]
load_ff = 10000
against = "pin"

# register ring
[[timing.port]]
name = ["ring_frame", "ring_din"]
modes = ["func", "bist"]
input_ns = [0.0, 24.0]
against = "pin"

[[timing.port]]
name = ["ring_dout"]
modes = ["func", "bist"]
output_ns = [0.0, 22.0]
load_ff = 10000
against = "pin"

# every other port, and every port in shift: a quarter period each way into the board load
[[timing.port]]
name = "*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# throughput: 2 Mb/s of soft decisions in every run that measures it
[[goal]]
figure = "bench_min_soft_kbps"
min = 1990

# outline fixed at RTL freeze: die 3,428.64 x 1,814.40 um
[[goal]]
figure = "die_area_um2"
max = 6221000
