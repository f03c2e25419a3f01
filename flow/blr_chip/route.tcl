# TIMING VIEWS
# The chip is timed only once the block has Liberty views. Its abstract has none.
set timed [expr {[info exists ::env(CORE_LIBS_SLOW)] && $::env(CORE_LIBS_SLOW) ne ""}]
if {$timed} {
  define_corners slow fast
  foreach {corner libs} [list slow $::env(CORE_LIBS_SLOW) fast $::env(CORE_LIBS_FAST)] {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

read_db $::env(CHIP_BUILD)/blr_chip_floorplan.odb

# SUPPLY CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# GLOBAL ROUTE
set_routing_layers -signal Metal1-Metal5
global_route -congestion_report_file $::env(CHIP_BUILD)/reports/congestion.rpt -verbose

# DETAILED ROUTE
set_thread_count 4
detailed_route -output_drc $::env(CHIP_BUILD)/reports/route_drc.rpt -verbose 1
check_antennas -report_file $::env(CHIP_BUILD)/reports/antenna.rpt

write_db $::env(CHIP_BUILD)/blr_chip_route.odb
write_def $::env(CHIP_BUILD)/blr_chip_route.def
write_verilog $::env(CHIP_BUILD)/blr_chip_route.v

# BLOCK OUTLINE FOR THE FILL
set outline [[[ord::get_db_block] findInst u_core] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set file [open $::env(CHIP_BUILD)/blr_core_outline.txt w]
puts $file [join [lmap value [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] {expr {double($value) / $dbu}}]]
close $file

# TIMING
if {$timed} {
  read_sdc $::env(PROJECT_DIR)/constraints/blr_chip_func.sdc
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
  report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
} else {
  puts "timing: blr_core has no Liberty view, the chip is not timed"
}
