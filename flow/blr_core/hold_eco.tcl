source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_route_eco.spef

remove_fillers

# HOLD REPAIR
# The new route moves hold slack by up to 0.06 ns, so the margin here is
# twice the flow's.
repair_timing -hold -hold_margin [expr {2 * $::env(HOLD_SLACK_MARGIN)}] -verbose

# LUMINANCE BUS
# The bus keeps out of repair (flow SDC), so an output that trails lum_clk by
# less than 1.50 ns at the fast corner on extracted wires gets one short
# delay cell in front of its port buffer.
set clock_pin ""
foreach iterm [[[$block findBTerm lum_clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set clock_pin [get_pins "[[$iterm getInst] getName]/X"]
  }
}
set clock_arrival [get_property $clock_pin arrival_min_rise]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set added 0
foreach bterm [$block getBTerms] {
  if {![string match "lum_data*" [$bterm getName]] && [$bterm getName] != "lum_valid"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set output_pin [get_pins "[$driver getName]/X"]
  set arrival [expr {min([get_property $output_pin arrival_min_rise], [get_property $output_pin arrival_min_fall])}]
  if {$arrival - $clock_arrival >= 1.50} {
    continue
  }
  set index 0
  while {[$block findInst "lum_trim$index"] != "NULL"} {
    incr index
  }
  set buffer_input [$driver findITerm A]
  set cell [odb::dbInst_create $block $delay_master "lum_trim$index"]
  set net [odb::dbNet_create $block "lum_trim_net$index"]
  [$cell findITerm A] connect [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net
  [$cell findITerm X] connect $net
  $cell setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
  $cell setPlacementStatus PLACED
  utl::info FLW 960 [format "%s trailed lum_clk by %.3f ns at the fast corner, one delay cell added." \
    [$bterm getName] [expr {$arrival - $clock_arrival}]]
  incr added
}
global_connect
detailed_placement

# REROUTE
# Routing the changed nets alone stopped on wires that the router could not
# read back (DRT-1010), so every signal wire is routed again from a fresh
# global route, and the routing step then runs as usual.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose
repair_antennas sg13g2_antennanp -ratio_margin 20 -iterations 5
check_placement -verbose
check_antennas
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
