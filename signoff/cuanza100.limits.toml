# Cuanza-HLC 100 MHz speed grade: the specification's limits for the chip level
# (flat, with the pad ring). As the 85 MHz part, but the core clock, and with it
# memory BIST, runs at 100 MHz; the same die, pad ring and outline.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # twice the estimate of 32,000 synthesized cells: a ceiling, not the target

[limits]
ir_drop_pct = 1.6                  # 2% per rail at 1.25 times the workload's power; static drop is linear in current

[routing]
top_supply_layer = "TopMetal2"     # TopMetal1 and TopMetal2 carry the grid
# Signals route on Metal1 to Metal5. A chip's ports are its bond pads, which lie
# on TopMetal2, so the limit is held as zero signal wire on the two top metals
# (goals below) and not as routing.top_layer, which counts port shapes.

[decks]
density = true                     # metal and active fill meet every density rule

# corners: slow for setup, fast for hold, typical for power and IR
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks: each entry names its modes, and the first entry that matches binds
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0                   # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.35]
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.05, 0.35]
[[timing.clock]]
name = ["in_clk"]
modes = ["func", "bist"]
period_ns = 25.0                   # 40 MHz DDR, asynchronous to clk
uncertainty_ns = [0.05, 0.35]
[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 100.0                  # 10 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.35]
[[timing.clock]]
name = ["*"]
modes = ["func", "bist", "shift"]
uncertainty_ns = [0.05, 0.35]      # out_clk and any other clock: its master's period

# ports: each entry names its modes, and the first entry that matches binds
[[timing.port]]
name = ["in_data*", "in_valid", "in_first"]
modes = ["func", "bist"]
input_ns = [2.0, 5.0]              # valid at most 5.0 ns after each in_clk edge, held 2 ns
both_edges = true
against = "pin"
driver = "sg13g2_buf_4"
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func", "bist"]
output_ns = [0.0, 4.7]             # against the forwarded out_clk at its pin
against = "pin"
load_ff = 10000.0
[[timing.port]]
name = ["out_ready"]
modes = ["func", "bist"]
input_ns = [0.0, 4.7]              # launched by the receiver on out_clk
against = "pin"
driver = "sg13g2_buf_4"
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
against = "pin"
driver = "sg13g2_buf_4"
[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 45.0]
against = "pin"
load_ff = 10000.0
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]            # tester budgets against the scan clock
output_pct = [0.0, 40.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000.0
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]            # test and static ports outside shift
output_pct = [0.0, 40.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000.0

# throughput, from the bench's FIGURE lines
[[goal]]
figure = "bench_sustained_rate"    # samples taken over cycles with the input FIFO not empty, on the workload
min = 0.85
[[goal]]
figure = "bench_conflict_free_stalls"   # cycles that a waiting sample was not taken, with no bank conflict
max = 0

# signal routing, Metal1 to Metal5
[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0
[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0

# outline: the 85 MHz part's 3,680 x 3,680 um die and pad ring
[[goal]]
figure = "die_area_um2"
max = 13542400
