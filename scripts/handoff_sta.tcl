# LIBRARIES
# The netlist with supply pins is read by OpenROAD with the cell LEFs alone, as a layout tool reads it. With
# Liberty loaded, OpenROAD would leave every supply pin unconnected.
if {[info exists ::env(STA_LEFS)]} {
  foreach lef $::env(STA_LEFS) {
    read_lef $lef
  }
}
foreach library $::env(STA_LIBS) {
  read_liberty $library
}

# NETLISTS
foreach netlist $::env(STA_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(STA_TOP)

# SUPPLY PINS
if {[info exists ::env(STA_LEFS)]} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
        incr open
      }
    }
  }
  puts "readback instances [llength [$block getInsts]] open_supply_pins $open"
  puts "readback done"
  exit
}

# CONSTRAINTS
# The hand-off SDC is written by write_sdc rather than copied, because the project's constraints branch on
# these switches, which a receiver's tool does not set. The written file holds the routed state (propagated
# clocks, lum_clk as a generated clock) as plain commands.
set ::clock_tree_built 1
set ::timing_view 0
source $::env(STA_SDC)
if {[info exists ::env(SDC_OUT)]} {
  write_sdc -no_timestamp $::env(SDC_OUT)
  puts "readback done"
  exit
}

# PARASITICS
# Ports that join their pads by abutment and drivers without a load have no wire. Any other driver without
# parasitics counts.
read_spef $::env(STA_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated {}
foreach name [lrange [split $report "\n"] 1 end] {
  set name [string trim $name]
  if {$name == "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend unannotated $name
    continue
  }
  set net [$pin net]
  if {![$pin is_top_level_port] && $net ne "NULL"
      && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
puts "readback unannotated [llength $unannotated] [lindex $unannotated 0]"

# TIMING
foreach {check min_max} {setup max hold min} {
  puts [format "readback %s_slack %.4f" $check [expr {[sta::worst_slack_cmd $min_max] * 1e9}]]
}
puts "readback done"
