# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
if {$::env(SPLIT_CORNER) == "slow"} {
  set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set sram_corner slow_1p08V_125C
} else {
  set libraries [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
  set sram_corner fast_1p32V_m55C
}
foreach size {256x32 1024x32} {
  lappend libraries $sram_lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
}
foreach library $libraries {
  read_liberty $library
}

# DESIGN, CONSTRAINTS AND PARASITICS
# The loads are set before the SPEF is read, since a load set later is not timed until it is read again.
read_db $::env(SPLIT_ODB)
set ::clock_tree_built 1
source $::env(SPLIT_SDC)
if {[info exists ::env(SPLIT_LOADS)]} {
  foreach {port load} $::env(SPLIT_LOADS) {
    set_load $load [get_ports $port]
  }
}
read_spef $::env(SPLIT_SPEF)

# BUS OUTPUTS
foreach port [get_ports {lum_valid lum_data[*]}] {
  foreach {check min_max} {hold min setup max} {
    set end [find_timing_paths -to $port -path_delay $min_max]
    puts [format "split %s %s %.4f" [get_full_name $port] $check [expr {[get_property $end slack] * 1.0}]]
  }
}
puts "split done"
