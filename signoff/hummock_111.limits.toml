kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["link_clk"]
modes = ["func", "bist"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["func", "bist"]
period_ns = 9.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["link_*"]
modes = ["func", "bist"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = ["ret_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["spi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 5000

[[goal]]
figure = "bench_max_shot_cycles"
max = 300

[[goal]]
figure = "bench_max_drain_cycles"
max = 2400

[[goal]]
figure = "bench_max_peak_lost_events"
max = 0

[[goal]]
figure = "die_area_um2"
max = 7407200
