kind = "block"
kit = "ihp-sg13g2"
cells = 140

[limits]
ir_drop_pct = 1.0

# The chip's ports are the kit's bond pads, drawn on TopMetal2. Signal wiring stays on Metal1 to Metal5,
# which the two wire length goals below hold.
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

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

[timing]
max_delay_ns = 10

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "zone_clk"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_clk"
modes = ["func"]
period_ns = 100
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["tcon_line_start", "tcon_frame_start"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["lum_data*", "lum_valid"]
modes = ["func"]
output_ns = [0.0, 4.0]
against = "pin"

[[timing.port]]
name = ["zone_data*", "zone_valid"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "bench_field_cycles"
max = 46500

[[goal]]
figure = "bench_line_latency_cycles"
max = 9

[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0

# Outline at RTL freeze: a square die of 2,180 um around the block sized for 53% utilization
[[goal]]
figure = "die_area_um2"
max = 4752400

[[goal]]
figure = "die_width_um"
max = 2180

[[goal]]
figure = "die_height_um"
max = 2180
