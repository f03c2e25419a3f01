# LIBRARIES
set corner $::env(INSERTION_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
if {$corner == "slow"} {
  set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
  set sram_corner slow_1p08V_125C
} else {
  set libraries [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
  set sram_corner fast_1p32V_m55C
}
foreach size {256x32 1024x32} {
  lappend libraries $sram_lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
}
foreach library $libraries {
  read_liberty $library
}

# DESIGN
if {[info exists ::env(INSERTION_ODB)]} {
  read_db $::env(INSERTION_ODB)
} else {
  foreach netlist $::env(INSERTION_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(INSERTION_TOP)
}

set ::clock_tree_built 1
source $::env(INSERTION_SDC)

# PARASITICS
# Given SPEF files first, then extraction of a routed database, then estimates from placement.
set parasitics none
if {[info exists ::env(INSERTION_SPEF)]} {
  foreach {path spef} $::env(INSERTION_SPEF) {
    if {$path == "."} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
  set parasitics "SPEF"
} elseif {[info exists ::env(INSERTION_ODB)]} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] != "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted from routing"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}
puts "insertion parasitics $parasitics"

# CLOCK PINS
# The insertion delay is the latency of the rising edge at the port. A register on the falling edge
# sees that edge as its fall, so the earlier of the two arrivals is taken.
set clock_name $::env(INSERTION_CLOCK)
set table [open $::env(INSERTION_TABLE) w]
set other 0
set untimed 0
foreach pin [all_registers -clock_pins] {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {[lsearch -exact $clocks $clock_name] < 0} {
    incr other
    continue
  }
  set late_rise [get_property $pin arrival_max_rise]
  set late_fall [get_property $pin arrival_max_fall]
  set early_rise [get_property $pin arrival_min_rise]
  set early_fall [get_property $pin arrival_min_fall]
  if {$late_rise == "" && $late_fall == ""} {
    incr untimed
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[string match "RM_IHPSG13_*" $cell] ? "sram" : "register"}]
  if {$late_fall != "" && ($late_rise == "" || $late_fall < $late_rise)} {
    puts $table "[get_full_name $pin] $kind $cell fall $late_fall $early_fall"
  } else {
    puts $table "[get_full_name $pin] $kind $cell rise $late_rise $early_rise"
  }
}
close $table
puts "insertion other_clock_pins $other"
puts "insertion untimed_pins $untimed"
puts "insertion done"
