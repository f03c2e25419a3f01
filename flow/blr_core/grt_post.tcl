set block [ord::get_db_block]
source $::env(BLOCK_DIR)/electrical.tcl
source $::env(BLOCK_DIR)/sram_diodes.tcl
global_route -start_incremental
estimate_parasitics -global_routing

# SRAM PINS
# Read data nets above 40 fF on the global routes get a buffer at the macro,
# which leaves room under the 64 fF limit for the detailed routes. So do
# inputs slower than 0.3 ns, against the 0.38 ns limit of the smaller macro.
buffer_sram_outputs $block 0.040
buffer_sram_inputs $block 0.30
estimate_parasitics -global_routing

# SLEW AND CAPACITANCE
# Sign-off extraction reads slews up to 11% above the global routes, and the
# detailed routes add detours, so the margins are 25%.
repair_design -slew_margin 25 -cap_margin 25 -verbose

# HOLD IN BOTH MODES
# Extraction moves hold slack by up to 0.06 ns against the global routes, so
# the margin here is twice the flow's.
set hold_margin [expr {2 * $::env(HOLD_SLACK_MARGIN)}]
repair_timing -hold -hold_margin $hold_margin -verbose
repair_shift_hold $hold_margin

# SRAM DIODES
# Once the repairs above have put their buffers at the SRAM pins.
sram_diodes $block

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ANTENNAS
# Repair aims 20% under the limit, because detailed routing can lengthen a
# wire beyond its guide.
repair_antennas sg13g2_antennanp -ratio_margin 20 -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide
