# LIBRARIES
set corner $::env(FLAT_CORNER)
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

# NETLISTS AND CONSTRAINTS
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design blr_chip
set ::clock_tree_built 1
source $::env(FLAT_SDC)

# PARASITICS
# Read after the constraints, because a load set later is not timed until the SPEF is read again.
set spefs 0
if {[info exists ::env(FLAT_SPEF)]} {
  foreach {path spef} $::env(FLAT_SPEF) {
    if {$path == "."} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
    incr spefs
  }
}
puts "flat spef_files $spefs"

# Ports whose nets join their pads by abutment and loads left open by the clock tree have no wire.
# Any other driver without parasitics counts against the annotation.
if {$spefs} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set unannotated {}
  foreach name [lrange [split $report "\n"] 1 end] {
    set name [string trim $name]
    if {$name == "" || [llength [get_ports -quiet $name]]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    if {[llength $loads]} {
      lappend unannotated $name
    }
  }
  puts "flat unannotated [llength $unannotated] [lindex $unannotated 0]"
}

# SLACK
set ns 1e9
foreach {check min_max} {setup max hold min} {
  set slack [sta::worst_slack_cmd $min_max]
  puts [format "flat slack %s %.4f %d" $check [expr {$slack * $ns}] [sta::endpoint_violation_count $min_max]]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3

# PIN WINDOWS
# Data and capture clock of one path at the chip pins, on the capture cycle. The capture clock is read where it
# enters the chip, or at lum_clk for the forwarded clock. The capture cycle is rounded from the required time,
# which differs from it only by uncertainty, reconvergence and the check's margin, all far below a period.
proc pin_window {group direction check end} {
  set ns 1e9
  set clock [get_property $end endpoint_clock]
  set edge [$end target_clk_edge]
  set sign [expr {$check == "setup" ? 1 : -1}]
  set estimate [expr {[$end data_required_time] + $sign * [$end margin] - [$end target_clk_delay]}]
  set period [$clock period]
  set cycle [expr {round(($estimate - [sta::ClockEdge_time $edge]) / $period) * $period * $ns}]

  set clock_pin [lindex [$clock sources] 0]
  if {[get_property $clock_pin direction] == "input"} {
    set clock_pin [lindex [get_pins -of_objects [get_nets [get_full_name $clock_pin]] -filter "direction == input"] 0]
  }

  if {$direction == "from"} {
    foreach point [get_property $end points] {
      set data_pin [get_property $point pin]
      if {![sta::Pin_is_top_level_port $data_pin]} {
        break
      }
    }
    set data_arrival [get_property $point arrival]
  } else {
    set data_pin [$end pin]
    set data_arrival [expr {[$end data_arrival_time] * $ns}]
  }

  # Reading a pin's arrival frees the path ends found before it, so the clock pin is read last.
  set transition [expr {[sta::ClockEdge_transition $edge] == "^" ? "rise" : "fall"}]
  set early_late [expr {$check == "setup" ? "min" : "max"}]
  set clock_arrival [expr {$cycle + [get_property $clock_pin arrival_${early_late}_$transition]}]
  puts [format "flat window %s %s %s %s %s %.4f %s %.4f" $group $check [get_property $clock name] $transition \
          [get_full_name $data_pin] $data_arrival [get_full_name $clock_pin] $clock_arrival]
}

# PORT BUDGETS
# Worst slack of the paths that start at each group of input pads or end at each group of output pads.
proc port_slack {group direction ports} {
  foreach {check min_max} {setup max hold min} {
    set ends [find_timing_paths -$direction [get_ports $ports] -path_delay $min_max -group_path_count 1]
    set worst ""
    foreach end $ends {
      set slack [expr {[get_property $end slack] * 1.0}]
      if {$worst == "" || $slack < $worst} {
        set worst $slack
        set worst_end $end
      }
    }
    if {$worst == ""} {
      puts "flat port $group $check none"
    } else {
      puts [format "flat port %s %s %.4f" $group $check $worst]
      pin_window $group $direction $check $worst_end
    }
  }
}

if {$::env(FLAT_MODE) == "func"} {
  port_slack line_frame from {tcon_line_start tcon_frame_start}
  port_slack zone from {zone_valid zone_data[*]}
  port_slack spi_in from {spi_cs_n spi_mosi}
  port_slack spi_out to {spi_miso}
  port_slack luminance to {lum_valid lum_data[*]}

  # LUMINANCE AGAINST LUM_CLK
  # At each output pin, the data arrival less the arrival of lum_clk at its own pin, on the same edge.
  # The hold path pairs early data with a late clock and gives the least lag, the setup path pairs
  # late data with an early clock and gives the most.
  foreach {name min_max} {least min most max} {
    set ends [find_timing_paths -to [get_ports {lum_valid lum_data[*]}] -path_delay $min_max \
                -group_path_count 21 -endpoint_path_count 1]
    foreach end $ends {
      set lag [expr {([sta::PathEnd_data_arrival_time $end] - [sta::PathEnd_target_clk_delay $end]) * $ns}]
      puts [format "flat lag %s %s %.4f" $name [get_full_name [get_property $end endpoint]] $lag]
      puts [format "flat bus %s %s %.4f" [expr {$min_max == "min" ? "hold" : "setup"}] \
              [get_full_name [get_property $end endpoint]] [expr {[get_property $end slack] * 1.0}]]
    }
  }
} else {
  port_slack scan_in from {zone_valid zone_data[*] tcon_line_start tcon_frame_start spi_cs_n spi_mosi}
  port_slack scan_out to {lum_valid lum_data[*]}
}
puts "flat done"
