source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final_eco.spef
read_spef $::env(RESULTS_DIR)/6_final_eco.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

remove_fillers

# The metal fill of the finished block would stand in the way of the new routes.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ZONE CLOCK ROOT
# The root buffer drives all 16 leaf buffers of the zone tree, twice the
# Liberty fanout limit. Each half of the leaves, taken in x, gets its own
# buffer of the root's size at its centroid, so every zone register sees one
# more stage of equal delay.
set root [$block findInst clkbuf_0_zone_port_clk]
set root_net [[$root findITerm X] getNet]
set leaves {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend leaves [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
set leaves [lsort -integer -index 0 $leaves]
set half [expr {([llength $leaves] + 1) / 2}]
set groups [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]]
foreach side {west east} group $groups {
  if {[llength $leaves] <= 8} {
    break
  }
  set x_sum 0
  set y_sum 0
  set pins {}
  foreach leaf $group {
    lassign $leaf x y pin
    incr x_sum $x
    incr y_sum $y
    lappend pins $pin
  }
  set location [list [expr {$x_sum / [llength $group] / 1000.0}] [expr {$y_sum / [llength $group] / 1000.0}]]
  set buffer [insert_buffer -net [$root_net getName] -load_pins [get_pins $pins] -buffer_cell sg13g2_buf_16 \
    -location $location -buffer_name zone_clk_split_$side -net_name zone_port_clk_$side]
  set buffer [$block findInst [get_full_name $buffer]]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  utl::info FLW 970 "[$buffer getName] drives [llength $pins] leaf buffers from $location."
}

# SRAM READ DATA
# The capture registers sit up to 350 um from the macro pins, and the routed
# wire alone can pass the 64 fF limit of A_DOUT. Every read data net loaded
# above 45 fF on extracted wires gets a buffer at the macro pin.
set dout_limit 0.045
set index 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net == ""} {
      continue
    }
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $net]
    set net_report [sta::redirect_string_end]
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $net_report match load]} {
      continue
    }
    if {$load < $dout_limit} {
      continue
    }
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name dout_buffer_$index -net_name dout_net_$index
    utl::info FLW 971 [format "%s carried %.1f fF, buffered at the pin." [get_full_name $pin] [expr {$load * 1000}]]
    incr index
  }
}

# SRAM TIE-OFFS
# One tie cell held the same data input of all four zone banks low over a
# 660 um net (0.47 ns at the pins, limit 0.38 ns). Every SRAM pin more than
# 50 um from its tie cell gets its own tie cell at the pin. A tie cell left
# without a load moves to its first pin instead, because a net with a single
# pin stops the router (DRT-0222). The old tie net keeps its diodes, because
# deleting them here crashed the antenna repair further down.
set index 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
  set net [$output getNet]
  if {$net == "NULL"} {
    continue
  }
  lassign [$output getAvgXY] found tie_x tie_y
  set macro_pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]
        && abs($x - $tie_x) + abs($y - $tie_y) > 50000} {
      lappend macro_pins $iterm
    }
  }
  if {[llength $macro_pins] == 0} {
    continue
  }
  set move_original [expr {[llength $macro_pins] == [llength [$net getITerms]] - 1}]
  foreach iterm $macro_pins {
    lassign [$iterm getAvgXY] found x y
    if {$move_original} {
      $inst setLocation $x $y
      dict unset masters [$inst getName]
      set move_original 0
      continue
    }
    set tie [odb::dbInst_create $block [$inst getMaster] "sram_tie_$index"]
    set tie_net [odb::dbNet_create $block "sram_tie_net_$index"]
    $iterm disconnect
    $iterm connect $tie_net
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 972 "$index SRAM tie-off pins got their own tie cell."

# SRAM INPUTS
# A routed input that is slow at its pin gets a buffer there. The threshold of
# 0.3 ns leaves room under the 0.38 ns limit of the smaller macro for the new
# routes.
set slew_limit 0.3
set index 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != "SIGNAL"} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew == "" || max($slew, [get_property $pin slew_max_fall]) < $slew_limit} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_2 \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name din_buffer_$index -net_name din_net_$index
    utl::info FLW 973 [format "%s had a slew of %.3f ns, buffered at the pin." [get_full_name $pin] $slew]
    incr index
  }
}

# HOLD
# The zone registers now see one more buffer of clock latency, so hold is
# repaired on extracted wires before the design repair changes them.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# SLEW, CAPACITANCE AND FANOUT
# The first round works on the extracted wires. Sign-off extraction reads
# slews up to 11% above the flow's, so the margin is 20%.
repair_design -slew_margin 20 -cap_margin 20

# Repair runs on placement estimates, which read lower than the routed wires,
# so slew and capacitance get a margin of 25%. This also rebuffers the enable
# nets of the cloned clock gates, with up to 127 GATE pins and their diodes.
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 25 -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# LEGALIZATION AND REROUTE
# As in the hold repair, the block is routed again from a fresh global route.
# Placement estimates missed detours that left SRAM data inputs (0.38 ns
# limit) and some logic nets over their slew limit on the global routes.
source $::env(BLOCK_DIR)/eco_steps.tcl
legalize $block $masters
reroute $block $masters 25 25
repair_antennas sg13g2_antennanp -ratio_margin 20 -iterations 5
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
