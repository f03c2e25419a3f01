include = "signoff/blr_core.limits.toml"
design = "designs/blr_core.json"

[vars]
results = "build/blr_core/results/ihp-sg13g2/blr_core/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/blr_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blr_core_shift.sdc"]
# Port loads and drivers follow the table that the SDCs read (constraints/blr_core_ports.tcl), taken from the
# chip's extraction. "*" holds the smallest load and the entries below the larger ones. Every input's driver is
# named below, because with a driver on "*" the check held every port to that one, whatever a later entry gave.
[[timing.port]]
name = "*"
load_ff = 53
against = "pin"

[[timing.port]]
name = ["lum_data[0]", "lum_data[7]", "lum_data[8]", "lum_data[19]"]
load_ff = 55

[[timing.port]]
name = ["lum_data[9]", "lum_data[10]", "lum_data[11]", "lum_data[12]", "lum_data[13]", "lum_data[14]", "lum_data[15]", "lum_data[16]", "lum_data[17]", "lum_data[18]", "spi_miso"]
load_ff = 54

[[timing.port]]
name = ["tcon_clk", "zone_clk", "spi_sclk", "spi_mosi", "rst_n", "test_mode"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["tcon_line_start", "tcon_frame_start", "zone_valid", "zone_data*", "spi_cs_n", "scan_en"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["tcon_line_start", "tcon_frame_start"]
modes = ["func"]
input_ns = [-0.25, 5.85]

[[timing.port]]
name = ["zone_data*", "zone_valid"]
modes = ["func"]
input_ns = [-0.25, 11.35]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [-0.25, 21.35]

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 26.1]

[[timing.port]]
name = ["lum_data*", "lum_valid"]
modes = ["func"]
output_ns = [-1.35, 4.65]

[[timing.port]]
name = ["zone_data*", "zone_valid", "tcon_line_start", "tcon_frame_start", "spi_mosi", "spi_cs_n", "scan_en"]
modes = ["shift"]
input_ns = [-0.25, 11.35]

[[timing.port]]
name = ["lum_data*", "lum_valid"]
modes = ["shift"]
output_ns = [0.0, 15.4]

# Neither ends a scan chain, and the tester ignores both in shift.
[[timing.port]]
name = ["lum_clk", "spi_miso"]
modes = ["shift"]
output_ns = [0.0, 0.0]

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "test_mode bypasses every reset synchronizer in shift, and the tester holds rst_n high throughout"

[[crossing]]
scheme = "synchroniser"
from = ["u_zone_rx.write_gray", "u_zone_writer.read_gray"]
reason = "Gray-coded FIFO pointers that change one bit a byte"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi_bridge.request_toggle", "u_spi_bridge.acknowledge_toggle"]
reason = "request and acknowledge toggles of the SPI bridge"

[[crossing]]
scheme = "qualified"
from = ["u_spi_bridge.access_addr", "u_spi_bridge.access_wdata", "u_spi_bridge.access_write"]
reason = "command, address and data held in the SPI domain from the request toggle to the next request, and taken by the core on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_spi_bridge.read_data"]
reason = "read data held in the core domain from the acknowledge toggle to the next request, and loaded by the SPI side once the synchronized acknowledge matches"

[[crossing]]
scheme = "qualified"
from = ["u_zone_rx.fifo_bytes"]
reason = "FIFO bytes, read by the core only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_spi_slave.*", "u_spi_bridge.access_addr", "u_spi_bridge.access_wdata", "u_spi_bridge.access_write", "u_spi_bridge.request_toggle", "u_spi_bridge.u_acknowledge_sync.*"]
reason = "the SPI domain takes rst_n without a synchronizer, and spi_sclk may run on while rst_n rises in a frame that it cut; for the rest of that frame every SPI register has its reset value at its input or is blocked by the slave's frame validity flag, which loads its reset value at each edge, so a release next to an edge changes nothing that acts"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_csr.zone_reset"]
reason = "asynchronous assertion and release through the two-stage reset synchronizer of each domain"

[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops replace every flop after synthesis and are stitched into eight chains after global placement, from zone_data to the lum_data output registers"

# Release 2.0: 30% below release 1.1's 21.41 mW on the workload at the typical corner
[[goal]]
figure = "power_mw"
max = 15.0

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[coverage.exclude]]
module = "blr_field_engine"
text = ["default: begin"]
reason = "the sequencer state register only ever holds one of the five encoded states, so no input leads to the three unused state codes"

[[coverage.exclude]]
module = "blr_hinterp"
text = ["default: weights = '0;"]
reason = "the pixel pair phase is loaded with 7 and wraps from 14 to 0, so phase 15 never occurs"

[[coverage.exclude]]
module = "blr_vinterp"
text = ["default: taps = '0;"]
reason = "the line phase is loaded with 18 and wraps from 35 to 0, and every job phase is a copy of it or of its successor, so phases 36 to 63 never occur"
