include = "signoff/blr_chip.limits.toml"
name = "blr_chip_eco"
design = "build/eco/source/designs/blr_chip.json"

[vars]
start = "build/blr_chip"
chip = "build/blr_chip_eco"
core_views = "build/blr_core/views_eco"
core_results = "build/blr_core/results/ihp-sg13g2/blr_core/eco"

# Release 1.1: the release 1.0 chip, built in the same run, rebuilt around the block after its ECO.
[files]
synth = "$chip/blr_chip.v"
odb = "$chip/blr_chip_route.odb"
gds = "$chip/blr_chip.gds"

# The routed database of the chip comes out byte for byte as release 1.0's, which the frozen
# check refuses as a start, so the start is the release 1.0 floorplan with its pads, block,
# core ring and grid. make check-chip-routing compares the two routed databases.
[frozen]
start = "$start/blr_chip_floorplan.odb"
keep = ["netlist", "placement", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the functional ECO changes only the inside of the block, whose outline, pins and abstract stay, so the pads, core ring and supply grid must come out as in release 1.0"

[[macro]]
name = "blr_core"
lef = "$core_views/blr_core.lef"
gds = "$core_results/6_final.gds"
lib = { slow = "$core_views/blr_core_slow.lib", typical = "$core_views/blr_core_typ.lib", fast = "$core_views/blr_core_fast.lib" }
report = "build/signoff/blr_core_eco/report.json"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/blr_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blr_chip_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops replace every flop of the block after synthesis and are stitched into eight chains from zone_data to the lum_data output registers"

[[timing.port]]
name = ["zone_data*", "zone_valid", "tcon_line_start", "tcon_frame_start", "spi_mosi", "spi_cs_n", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["lum_data*", "lum_valid"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Neither ends a scan chain, and the tester ignores both in shift.
[[timing.port]]
name = ["lum_clk", "spi_miso"]
modes = ["shift"]
output_ns = [0.0, 0.0]

[[timing.macro_pin]]
name = ["u_pad_lum_clk/pad", "u_pad_lum_valid/pad", "u_pad_lum_data_*/pad", "u_pad_spi_miso/pad"]
reason = "the board's 10 pF lies above the output pad's 2.1 pF Liberty limit and inside its delay tables, which reach 15 pF"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.rst_n"]
reason = "the pad passes rst_n straight to the block, which releases it through its own reset synchronizers"
