kind = "block"
kit = "ihp-sg13g2"
cells = 70000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.259

[[timing.clock]]
name = "ts_out_clk"
modes = ["func"]
period_ns = 37.037

[[timing.clock]]
name = ["ts_a_clk", "ts_b_clk"]
modes = ["func"]
period_ns = 37.037

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 40.0

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0

[[timing.port]]
name = ["ts_a_data*", "ts_a_valid", "ts_a_start", "ts_b_data*", "ts_b_valid", "ts_b_start"]
modes = ["func"]
input_ns = [2.0, 29.037]
against = "pin"

[[timing.port]]
name = ["ts_out_data*", "ts_out_valid", "ts_out_start"]
modes = ["func"]
output_ns = [3.0, -3.0]
against = "pin"
load_ff = 10000

[[timing.port]]
name = "ts_out_clk"
modes = ["func"]
load_ff = 10000

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 5.0]
against = "pin"
load_ff = 10000

[[goal]]
figure = "bench_carried_mbps"
min = 432

[[goal]]
figure = "die_area_um2"
max = 9684544
