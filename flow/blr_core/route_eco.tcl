source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
source $::env(BLOCK_DIR)/electrical.tcl
source $::env(BLOCK_DIR)/sram_diodes.tcl
source $::env(BLOCK_DIR)/margin_diodes.tcl
source $::env(BLOCK_DIR)/eco_steps.tcl
source $::env(BLOCK_DIR)/eco_route.tcl
source $::env(BLOCK_DIR)/wire_digest.tcl

# EXTRACTED PARASITICS
read_spef $::env(RESULTS_DIR)/5_route_eco.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# STATE BEFORE THE REPAIR
set before [block_state $block]
set wires_before [wire_digest $block $::env(RESULTS_DIR)/5_route_eco_before.digest]
set fillers [remove_filler_cells $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# SRAM PINS
buffer_sram_outputs $block 0.050
buffer_sram_inputs $block 0.30

# SLEW, CAPACITANCE AND FANOUT
# Sign-off extraction reads slews up to 11% above this one, and the diodes of
# the antenna repair after the route add their load, so the margin is 30%.
repair_design -slew_margin 30 -cap_margin 20 -verbose
buffer_slow_nets $block 0.75

# PORT REGISTER SKEW
# Against the mean of all core_clk registers, as sign-off measures it, with
# 0.1 ns kept for the routes still to come. Ahead of the hold repair, so that
# the paths into the delayed registers are repaired against their new clock.
balance_port_registers $block 0.4 0.13 [register_mean_arrival core_clk]

# CLOCK PIN SLEW
# Sign-off holds every register clock pin to 150 ps at the typical corner. In
# the first build of the reset repairs one register hung on a net of the tree
# that also drove four leaf buffers and a clock gate over 300 um, and read
# 174 ps at typical and 0.266 ns here at the slow corner, where the next pin
# read 0.200 ns. A register over 0.21 ns moves to the nearest leaf of its own
# tree within 100 um that drives only registers and has room for one more.
proc tree_top {net} {
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set clock_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver "NULL"
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isBlock] || ![$iterm isClocked]} {
      set registers_only 0
    }
  }
  if {$driver != "NULL" && $registers_only && [llength [$net getITerms]] > 1
      && [string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
    dict lappend clock_leaves [tree_top $net] [list $net $driver]
  }
}
set dbu [$block getDbUnitsPerMicron]
set clock_moves 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set iterm [sta::sta_to_db_pin $pin]
  if {$slew <= 0.21 || $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  set top [tree_top $net]
  lassign [$iterm getAvgXY] found sink_x sink_y
  set best "NULL"
  set best_distance [expr {100.0 * $dbu}]
  if {[dict exists $clock_leaves $top]} {
    foreach leaf [dict get $clock_leaves $top] {
      lassign $leaf other driver
      if {$other == $net || [llength [$other getITerms]] > 8} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $sink_x) + abs($driver_y - $sink_y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
  }
  if {$best == "NULL"} {
    utl::warn FLW 1026 [format "%s reads %.3f ns of clock slew and has no leaf within reach." [get_full_name $pin] $slew]
    continue
  }
  utl::info FLW 1027 [format "%s read %.3f ns of clock slew, moved from %s to %s, %.1f um away." [get_full_name $pin] \
    $slew [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  $iterm disconnect
  $iterm connect $best
  incr clock_moves
}
utl::info FLW 1028 "$clock_moves registers moved for clock pin slew."

# HOLD IN BOTH MODES
# Sign-off read SRAM input hold up to 0.035 ns below this extraction in the
# first build of the small-buffer tree, so the margin is 0.08 ns.
set eco_hold_margin 0.08
repair_timing -hold -hold_margin $eco_hold_margin -verbose
repair_shift_hold $eco_hold_margin

# LUMINANCE BUS
# The bus keeps out of repair (flow SDC). Release 2.0 tuned every output to
# 1.505 ns on this extraction with 0.1 pF on each port. Timed with the
# chip's loads, its tuned outputs trail by 1.553 to 1.629 ns, since the
# lum_clk port buffer, a sg13g2_buf_1, gains most from the lighter load, and
# lum_data[15], whose chip hold was the chip's worst (+0.483 ns), by
# 1.569 ns. At 1.545 ns the first build of release 2.1 put lum_data[15]
# there and lost 0.018 ns of its chip hold, so the bound is 1.57 ns. The bus
# cells and nets are then left alone until the end of the stage.
trail_lum_bus $block 1.57
global_connect
utl::info FLW 963 "[hold_lum_bus $block 1] luminance bus cells and their nets kept out of the repairs below."

# NEW NETS
# The SPEF knows nothing of the nets that the repair made, and a fanout
# buffer on a long net read 2.1 ns of slew once routed. They are repaired
# again on placement estimates, which miss the detours, with a margin of 35%.
estimate_parasitics -placement
repair_design -slew_margin 35 -cap_margin 25 -verbose

# HOLD AFTER THE LATE REPAIR
# That repair may size up a register, and in the first build of release 2.1
# it took u_vinterp/read_returning to sg13g2_sdfrbpq_2 and left a lane
# register's scan input behind a gate clone 2 ps short of hold at the fast
# corner. The SPEF is read again over the estimates, so that only the new
# nets keep estimated wires, and hold is repaired once more in both modes.
read_spef $::env(RESULTS_DIR)/5_route_eco.spef
repair_timing -hold -hold_margin $eco_hold_margin -verbose
repair_shift_hold $eco_hold_margin

# LEGALIZATION AND ROUTING
# The SRAM diodes go back to their pins' and gates' nets where a buffer now
# stands at an SRAM pin, and every gate input near its antenna limit gets a
# diode beside it. Only new and resized cells move, the decaps go back
# wherever they still fit, and only the nets whose pins changed or moved are
# routed again. The plain fill cells stay out until the antenna repair has
# placed its diodes.
sram_diodes $block
margin_diodes $block $::env(REPORTS_DIR)/eco_margin_antennas.log
legalize $block $masters
restore_filler_cells $block $fillers
set touched [touched_nets $block $before]
utl::info FLW 980 "[llength $touched] nets touched by the repair."
eco_route $block $touched
fill_gaps $block
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FANOUT WITH DIODES
# The route's antenna repair puts a diode beside each gate input of a long
# net, and every diode counts against the fanout limit of 8. With a clone of a
# clock gate beside each cluster of registers, the enables of the gates are
# such nets. Nets over the limit are split and routed again, twice at most.
proc fanout_nets {block limit} {
  set over {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $limit} {
      lappend over $net
    }
  }
  return $over
}
for {set round 1} {$round <= 2} {incr round} {
  set over [fanout_nets $block 8]
  utl::info FLW 955 "Round $round: [llength $over] nets over a fanout of 8."
  if {[llength $over] == 0} {
    break
  }
  set fillers [remove_filler_cells $block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set state [block_state $block]
  estimate_parasitics -placement
  repair_design -slew_margin 35 -cap_margin 25 -verbose
  read_spef $::env(RESULTS_DIR)/5_route_eco.spef
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
  repair_shift_hold $eco_hold_margin
  sram_diodes $block
  legalize $block $masters
  restore_filler_cells $block $fillers
  set again [touched_nets $block $state]
  eco_route $block $again
  fill_gaps $block
  global_connect
  set touched [concat $touched $again]
}

# UNTOUCHED NETS
# Every net whose wire differs from before the repair should be one that the
# repair touched. The router may still move a neighbour to clear a rule, so
# such nets are listed rather than refused.
set wires_after [wire_digest $block $::env(RESULTS_DIR)/5_route_eco_after.digest]
set names {}
foreach net $touched {
  dict set names [$net getName] 1
}
set changed [wire_changes $wires_before $wires_after]
set strays [lmap name $changed {expr {[dict exists $names $name] ? [continue] : $name}}]
utl::info FLW 982 "[llength $changed] nets with new wires, [llength $strays] of them untouched by the repair."
foreach name $strays {
  utl::warn FLW 983 "Wire of untouched net $name changed."
}

hold_lum_bus $block 0
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
