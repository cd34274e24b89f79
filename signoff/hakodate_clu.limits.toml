# Hakodate-CLU sign-off limits, from the block implementation specification
kind = "block"
kit = "ihp-sg13g2"

# about 32,000 cells planned; the ceiling is twice that
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
# 2% per rail at 1.25 times peak workload power; static drop is linear in current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# clocks: first matching entry binds for each key
[[timing.clock]]
name = "tx_clk"
modes = ["func", "bist"]
period_ns = 17.39

[[timing.clock]]
name = "tx_clk"
modes = ["shift", "capture"]
period_ns = 100.0
optional = true

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.695

[[timing.clock]]
name = "rx_clk"
modes = ["func", "bist"]
period_ns = 10.0

[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 80.0

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 50.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# ports: input link to its forwarded clock at the pins
[[timing.port]]
name = "rx_*"
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
against = "pin"
driver = "sg13g2_IOPadOut16mA"

# output link to its forwarded clock at the pins, 10 pF board load
[[timing.port]]
name = "tx_*"
modes = ["func", "bist"]
output_ns = [0.0, 7.0]
against = "pin"
load_ff = 10000

# spi within the half cycle
[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 16.0]
load_ff = 10000

[[timing.port]]
name = "spi_*"
modes = ["func", "bist"]
input_ns = [0.0, 16.0]
driver = "sg13g2_IOPadOut16mA"

# scan shift and capture at 20 MHz, ports at 40% of the period
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_IOPadOut16mA"
load_ff = 10000

# core, reset and test pins
[[timing.port]]
name = "*"
driver = "sg13g2_IOPadOut16mA"
load_ff = 10000

# throughput of the sustained workload run
[[goal]]
figure = "bench_cycles_per_hit"
max = 2.0

[[goal]]
figure = "bench_lost_hits"
max = 0

# the same with every bank full: four-hit clusters at the link's full rate, more than
# CLUSTERS_PER_BANK open per sensor, so that each new cluster forces a close
[[goal]]
figure = "bench_full_bank_cycles_per_hit"
max = 2.0

[[goal]]
figure = "bench_full_bank_lost_hits"
max = 0

# outline at RTL freeze: 54% of the free L-shaped core, die 2,340 x 2,500 um
[[goal]]
figure = "die_area_um2"
max = 5850000
