source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The flow's own SDC leaves the luminance bus out of hold repair, so the
# report reads the mode's sign-off constraints alone.
set mode [expr {[env_var_exists_and_non_empty REPORT_MODE] ? $::env(REPORT_MODE) : "func"}]
set ::clock_tree_built 1
source $::env([string toupper $mode]_SDC_FILE)
set stage [file rootname $::env(REPORT_ODB)]
set corner $::env(CORNERS)
if {[env_var_exists_and_non_empty REPORT_SPEF]} {
  read_spef [file join $::env(RESULTS_DIR) $::env(REPORT_SPEF)]
} else {
  estimate_parasitics -placement
}
set report $::env(REPORTS_DIR)/${stage}_${mode}_${corner}.rpt

# TIMING
# One corner is loaded, so that generated clocks take their latency from it.
tee -file $report {report_worst_slack -max -digits 3}
tee -append -file $report {report_tns -max -digits 3}
tee -append -file $report {report_worst_slack -min -digits 3}
tee -append -file $report {report_tns -min -digits 3}
tee -append -file $report {report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 3}
tee -append -file $report {report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 3}
tee -append -file $report {report_checks -path_delay min_max -to {lum_valid lum_data*} -group_path_count 42 -format end -digits 3}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# CLOCK ARRIVALS
# Late arrivals at the slow corner, early ones at the fast corner, from the
# tcon_clk pin to every register and SRAM clock pin.
set property [expr {$corner == "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
proc summary {label names} {
  upvar property property report report
  set values {}
  foreach name $names {
    set arrival [get_property [get_pins $name] $property]
    if {$arrival != ""} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    return 0.0
  }
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set line [format "clock %-18s %5d pins  min %.3f  mean %.3f  max %.3f ns" $label [llength $values] \
    [lindex $values 0] [expr {$total / max(1, [llength $values])}] [lindex $values end]]
  puts $line
  set channel [open $report a]
  puts $channel $line
  close $channel
  return [expr {$total / max(1, [llength $values])}]
}

set core_pins {}
set zone_pins {}
set spi_pins {}
set output_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {[string match "u_lum_out/*" $name]} {
    lappend output_pins $name
  }
  if {[lsearch $clocks zone_clk] >= 0 || [string match "u_zone_rx/*" $name]} {
    lappend zone_pins $name
  } elseif {[lsearch $clocks spi_clk] >= 0 || [string match "u_spi_*" $name]} {
    lappend spi_pins $name
  } else {
    lappend core_pins $name
  }
}
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins "[$inst getName]/A_CLK"
  }
}
summary "core registers" $core_pins
summary "zone registers" $zone_pins
summary "spi registers" $spi_pins
summary "srams" $sram_pins
set output_arrival [summary "output registers" $output_pins]
foreach iterm [[[[ord::get_db_block] findBTerm lum_clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
set port_arrival [get_property $port_pin $property]
set line [format "clock lum_clk port at %.3f ns, %.3f ns ahead of the output registers" \
  $port_arrival [expr {$output_arrival - $port_arrival}]]
puts $line
set channel [open $report a]
puts $channel $line
close $channel
tee -append -file $report {report_clock_latency -clocks core_clk -digits 3}

# CLOCK SLEW
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew != "" && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set line [format "clock slew at most %.3f ns, at %s" $worst_slew $worst_pin]
puts $line
set channel [open $report a]
puts $channel $line
close $channel
