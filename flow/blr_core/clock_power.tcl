# DESIGN AT THE TYPICAL CORNER
foreach lib [concat $::env(TYP_LIB_FILES)] {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) $::env(REPORT_ODB)]
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# PIN ACTIVITY
# The table comes from a simulation of an earlier netlist of the same RTL.
# Register, gate and port pins keep their names between layouts, and a clone
# of a clock gate takes the activity of the gate that it was cloned from.
namespace eval ::so {}
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[string match "set \"::so::activity(*" $line]} {
    eval $line
  }
}
close $file

proc activity_key {pin} {
  return [string map {\\ {} / .} [get_full_name $pin]]
}

set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  set key [activity_key $pin]
  if {![info exists ::so::activity($key)]} {
    regsub {_clone[0-9]+(\.[A-Z]+)$} $key {\1} key
  }
  if {[info exists ::so::activity($key)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($key)
    incr annotated
  } elseif {[string match "spare_*" [get_full_name $pin]] && [get_property $pin lib_pin_name] != "CLK"} {
    # Spare pins are tied or open, so they never switch.
    sta::set_power_pin_activity $pin 0 0
    incr annotated
  } else {
    incr missing
  }
}
foreach port [get_ports *] {
  set key [activity_key $port]
  if {[info exists ::so::activity($key)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($key)
  }
}

# GATED BRANCHES
# Tree buffers are new in every layout, so each one takes the activity of the
# gate output or port that drives its branch.
set block [ord::get_db_block]
proc follow_branch {net activity} {
  if {$net == "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || ![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_inv_*" $master]} {
      continue
    }
    foreach pin {A X Y} {
      set db_pin [$inst findITerm $pin]
      if {$db_pin != "NULL"} {
        sta::set_power_pin_activity [sta::find_pin "[$inst getName]/$pin"] {*}$activity
      }
    }
    set output [$inst findITerm X]
    if {$output == "NULL"} {
      set output [$inst findITerm Y]
    }
    follow_branch [$output getNet] $activity
  }
}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_slgcp_*" [[$inst getMaster] getName]] && ![string match "spare_*" [$inst getName]]} {
    set key [activity_key [sta::find_pin "[$inst getName]/GCLK"]]
    if {![info exists ::so::activity($key)]} {
      regsub {_clone[0-9]+(\.[A-Z]+)$} $key {\1} key
    }
    follow_branch [[$inst findITerm GCLK] getNet] $::so::activity($key)
  }
}
foreach port {tcon_clk zone_clk spi_sclk} {
  follow_branch [[$block findBTerm $port] getNet] $::so::activity($port)
}
puts "clock_power: $annotated pins annotated, $missing without activity"

# TOTALS
report_power
set groups [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  if {![dict exists $groups $master]} {
    dict set groups $master 0.0
  }
  dict set groups $master [expr {[dict get $groups $master] + $total}]
}
foreach master [lsort [dict keys $groups]] {
  if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_slgcp_*" $master]
      || [string match "sg13g2_*dfr*" $master] || [string match "sg13g2_*dfb*" $master]} {
    puts [format "clock_power: %-20s %8.3f mW %5d cells" $master [expr {[dict get $groups $master] * 1e3}] \
      [llength [get_cells -filter "ref_name == $master" *]]]
  }
}

# SPARES
# Their own power, and each spare flop's share of the leaf buffer that clocks it.
set spare_power 0.0
set flop_power 0.0
set leaf_power 0.0
set flops 0
foreach inst [get_cells -quiet spare_*] {
  set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set spare_power [expr {$spare_power + $total}]
  set spare [$block findInst [get_full_name $inst]]
  if {[[$spare getMaster] findMTerm SCD] == "NULL"} {
    continue
  }
  set flop_power [expr {$flop_power + $total}]
  incr flops
  set net [[$spare findITerm CLK] getNet]
  set leaf ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$leaf != ""} {
    set leaf_total [lindex [sta::instance_power [get_cells [$leaf getName]] [sta::cmd_scene]] 3]
    set leaf_power [expr {$leaf_power + $leaf_total / $loads}]
  }
}
puts [format "clock_power: spares %.3f mW, of which %d flops %.3f mW, and their share of leaf buffers %.3f mW" \
  [expr {$spare_power * 1e3}] $flops [expr {$flop_power * 1e3}] [expr {$leaf_power * 1e3}]]

# CLOCK PIN SLEW
# Placement parasitics at the typical corner, worst first.
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
}
set slews [lsort -real -decreasing -index 1 $slews]
puts [format "clock_power: %d register clock pins, worst slew %.3f ns" [llength $slews] [lindex $slews 0 1]]
foreach entry [lrange $slews 0 4] {
  puts [format "clock_power:   %.3f ns %s" [lindex $entry 1] [lindex $entry 0]]
}
