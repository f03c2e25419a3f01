source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final_trim.spef
read_spef $::env(RESULTS_DIR)/6_final_trim.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

remove_fillers

# The metal fill of the finished block would stand in the way of the new routes.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

source $::env(BLOCK_DIR)/port_diodes.tcl

# SLEW AND CAPACITANCE
# Only the few long nets that the earlier rebuilds left near the limit are
# repaired, on extracted wires. Sign-off's extraction reads slews up to 11%
# above this one, and the block is routed again, so the margin is 25%.
repair_design -slew_margin 25 -cap_margin 20 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# LEGALIZATION AND REROUTE
# The detailed router could not take this database's own wires back: it read
# some as non-orthogonal (DRT-1010) and the rest with 277,000 shorts and
# spacing errors. The block is therefore routed again from a fresh global
# route, as in the earlier repairs, with a margin of 30% on the global routes.
source $::env(BLOCK_DIR)/eco_steps.tcl
legalize $block $masters
reroute $block $masters 30 25

# ANTENNAS
# The flow's timer counts a diode as a load of one (the Liberty default), so
# its report can show a net over the fanout limit of 8 once diodes join it.
# Sign-off does not count them (record blr_core_eco_2). Buffering such nets
# after the last repair on global routes left weak buffers on long wires,
# 1.09 ns of slew at slow, so they are left as they are.
repair_antennas sg13g2_antennanp -ratio_margin 20 -iterations 5
check_antennas

# DECAPS
# Decap cells take every gap in the rows that they fit, before detailed
# routing, because placed afterwards as fill they break the Metal1 spacing
# rules. They add Activ and GatPoly where the kit's fill cells have little,
# which the chip needs for its global density (AFil.g, GFil.g). The filler
# placer stops on a gap that decaps alone cannot fill, so the plain fill cells
# go in with them and come out again: the antenna repair after detailed
# routing needs those gaps for its diodes, and the flow's fill step takes them
# back afterwards.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_fill_1 sg13g2_fill_2}} {
    odb::dbInst_destroy $inst
  }
}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
