set block [ord::get_db_block]

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the clock pin, so the SDC is read again with
# propagated clocks before any repair.
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
estimate_parasitics -placement

# ROOT BUFFER
# The tree builder puts its root buffer at the centre of the sinks, 700 um
# from the pin, and the port's driver then charges that whole wire. A buffer
# at the pin takes 0.15 ns off every sink at the slow corner.
set root_pin [lindex [[$block findBTerm tcon_clk] getBPins] 0]
set root_box [lindex [$root_pin getBoxes] 0]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
insert_buffer -net tcon_clk -buffer_cell sg13g2_buf_16 -location [list $root_x 15.0] \
  -buffer_name clock_root_buffer -net_name clock_root
set root_buffer [[lindex [[[$block findBTerm tcon_clk] getNet] getITerms] 0] getInst]
set ::root_net [[$root_buffer findITerm X] getNet]
utl::info FLW 948 "Root buffer drives [$::root_net getName]."

# EARLY BRANCHES
# Arrivals are the late ones at the slow corner, read at the driver of a net.
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  return 0.0
}

# Nets of the tree from a clock net back to the root, nearest first.
proc tree_path {net} {
  set path {}
  while {$net != "NULL"} {
    lappend path $net
    if {$net == $::root_net} {
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set input [[$iterm getInst] findITerm A]
      if {[$iterm isOutputSignal] && $input != "NULL"} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return $path
}

# Moves a sink to the net on a tree path whose arrival lies closest to lead
# ahead of the reference, if it misses lead by at most 0.3 ns. A full net
# (Liberty's fanout of 8) is passed over, and so is one whose driver is
# farther than reach (um) from the sink.
proc move_early {sink path reference lead {reach 1e9}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$sink getAvgXY] found sink_x sink_y
  set best "NULL"
  set best_error 1e9
  foreach net $path {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads >= 8 || $net == [$sink getNet]} {
      continue
    }
    set distance 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $sink_x)
          + abs(([$box yMin] + [$box yMax]) / 2 - $sink_y)) / double($dbu)}]
      }
    }
    if {$distance > $reach} {
      continue
    }
    set error [expr {abs($reference - [net_arrival $net] - $lead)}]
    if {$error < $best_error && $error <= 0.3} {
      set best $net
      set best_error $error
    }
  }
  if {$best != "NULL"} {
    $sink disconnect
    $sink connect $best
  }
  return $best
}

# HELPERS
source $::env(BLOCK_DIR)/electrical.tcl

# FORWARDED CLOCK BRANCH
# The TCON captures the luminance bus on lum_clk, and the bus must trail
# lum_clk at the pins by the minimum output delay at both corners. Every
# delay in that window grows about 2.3 times from the fast to the slow
# corner, so the bus keeps more setup slack the earlier lum_clk leaves the
# tree. It takes the branch nearest 1.5 ns ahead of the output registers at
# the slow corner (the root buffer's net), and the bus is delayed below for
# the rest.
set output_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match "u_lum_out/*" [get_full_name $pin]]} {
    lappend output_pins $pin
  }
}
set total 0.0
foreach pin $output_pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set output_arrival [expr {$total / [llength $output_pins]}]

set port_buffer "NULL"
foreach iterm [[[$block findBTerm lum_clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
set port_input [$port_buffer findITerm A]
set parking [$port_input getNet]
set path [tree_path [[sta::sta_to_db_pin [lindex $output_pins 0]] getNet]]
set branch [move_early $port_input $path $output_arrival 1.5]
if {$branch == "NULL"} {
  utl::error FLW 943 "No tree branch found for lum_clk."
}
odb::dbNet_destroy $parking
estimate_parasitics -placement
utl::info FLW 944 [format "lum_clk from %s at %.3f ns, output registers at %.3f ns at the slow corner." \
  [$branch getName] [net_arrival $branch] $output_arrival]

# SRAM CLOCKS
# Each SRAM gets a buffer of its own at its clock pin, because a leaf of the
# small buffers that the tree now uses gave up to 230 ps of slew there at the
# typical corner, over the 150 ps limit. Every SRAM takes its clock about
# 0.7 ns ahead of the mean register at the slow corner, its own buffer
# included. The early edge gives the read data that time and covers most of
# the SRAM input hold time, while the inputs keep several ns of setup slack.
# An SRAM moves only to a branch within 150 um, because three SRAMs on one
# branch of the stack gave 164 ps of clock slew at the typical corner, over
# the 150 ps that sign-off allows.
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string match "*u_macro/*" [get_full_name $pin]] && [lsearch $clocks core_clk] >= 0} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set register_arrival [expr {$total / $count}]
set sram_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set dbu [$block getDbUnitsPerMicron]
  set sta_pin [get_pins "[$inst getName]/A_CLK"]
  set buffer [insert_buffer -net [get_nets -of_objects $sta_pin] -load_pins $sta_pin -buffer_cell sg13g2_buf_4 \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name sram_clock_buffer$sram_index -net_name sram_clock$sram_index]
  incr sram_index
  set buffer [$block findInst [get_full_name $buffer]]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  set sink [$buffer findITerm A]
  estimate_parasitics -placement
  set before [get_property [get_pins "[$inst getName]/A_CLK"] arrival_max_rise]
  if {$register_arrival - $before < 0.55} {
    move_early $sink [tree_path [$sink getNet]] $register_arrival 0.8 150.0
    estimate_parasitics -placement
  }
  set after [get_property [get_pins "[$inst getName]/A_CLK"] arrival_max_rise]
  utl::info FLW 947 [format "%s clock at %.3f ns, before %.3f ns, registers at %.3f ns at the slow corner." \
    [$inst getName] $after $before $register_arrival]
}

# CLOCK PIN SLEW
# Sign-off holds the slew at every register clock pin to 150 ps at the typical
# corner, about 225 ps at the slow corner, which is the one loaded here. A
# leaf buffer whose output slew at the slow corner exceeds 180 ps is sized up
# a step at a time, and a gate clone that drives its registers directly gets
# one sg13g2_buf_4 behind it instead, so that routing keeps some margin.
set leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set slew_limit 0.18
set resized 0
set buffered 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set size [lsearch -exact [lrange $leaf_sizes 0 end-1] $master]
  set gate [string match "sg13g2_slgcp_*" $master]
  if {$size < 0 && !$gate} {
    continue
  }
  set output [$inst findITerm [expr {$gate ? "GCLK" : "X"}]]
  set net [$output getNet]
  if {$net == "NULL" || [$net getSigType] != "CLOCK"} {
    continue
  }
  set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
  while {[get_property $pin slew_max] > $slew_limit && !$gate && $size < [llength $leaf_sizes] - 1} {
    incr size
    $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes $size]]
    estimate_parasitics -placement
    incr resized
  }
  if {$gate && [get_property $pin slew_max] > $slew_limit} {
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    lassign [$output getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $loads -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_slew_buffer$buffered -net_name clock_slew$buffered
    [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
    estimate_parasitics -placement
    incr buffered
  }
}
utl::info FLW 954 "$resized clock buffers sized up, $buffered gate clones given a buffer, for clock pin slew."

# SINKS ACROSS A MACRO
# A leaf whose driver and register lie on opposite sides of an SRAM has to be
# routed round it. Two SPI registers across the tap memory read 170 ps of
# clock slew at the typical corner once routed, against the 150 ps limit,
# where the placement estimate had given 126 ps at the slow corner. Such a
# register moves to the nearest leaf of the same tree on its own side that
# has room for it and whose driver lies within 100 um, because a farther or
# higher net gave 0.21 ns of slew at the slow corner in a first trial.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc across_macro {x1 y1 x2 y2} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    set inside_x [expr {min($x1, $x2) >= $left && max($x1, $x2) <= $right}]
    set inside_y [expr {min($y1, $y2) >= $bottom && max($y1, $y2) <= $top}]
    if {$inside_x && min($y1, $y2) < $bottom && max($y1, $y2) > $top} {
      return 1
    }
    if {$inside_y && min($x1, $x2) < $left && max($x1, $x2) > $right} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Tree nets are the clock nets that a tree buffer drives, and leaves those of
# them whose every load is a register, both by the net at the top of their
# buffer chain, which is the root, a gate's output or a clock mux's.
set tree_nets {}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver == "NULL" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set source [lindex [tree_path $net] end]
  dict lappend tree_nets $source $net
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {$iterm != $driver && ([[[$iterm getInst] getMaster] isBlock] || ![$iterm isClocked])} {
      set registers_only 0
    }
  }
  if {$registers_only && [llength [$net getITerms]] > 1 && [llength [$net getBTerms]] == 0} {
    dict lappend leaves $source $net
  }
}

# Nearest net of a list whose driver lies within reach of a point and on the
# same side of every macro, with room for one more load.
proc nearest_net {nets x y reach exclude} {
  set best "NULL"
  set best_distance 1e18
  foreach net $nets {
    if {$net == $exclude || [llength [$net getITerms]] > 8} {
      continue
    }
    lassign [[net_driver $net] getAvgXY] found net_x net_y
    if {[across_macro $net_x $net_y $x $y]} {
      continue
    }
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance && $distance <= $reach} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set dbu [$block getDbUnitsPerMicron]
set reach [expr {100.0 * $dbu}]
set leaf_reach $reach
set moved 0
set stranded {}
set emptied {}
dict for {source nets} $leaves {
  foreach net $nets {
    lassign [[net_driver $net] getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found sink_x sink_y
      if {![across_macro $driver_x $driver_y $sink_x $sink_y]} {
        continue
      }
      lassign [nearest_net $nets $sink_x $sink_y $leaf_reach $net] best distance
      if {$best == "NULL"} {
        dict lappend stranded $net $iterm
        continue
      }
      dict set emptied $net 1
      utl::info FLW 1021 [format "%s moved from %s to %s, %.1f um away." [[$iterm getInst] getName] \
        [$net getName] [$best getName] [expr {$distance / double($dbu)}]]
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
}

# A leaf left without loads loses its buffer.
foreach net [dict keys $emptied] {
  if {[llength [$net getITerms]] == 1 && ![dict exists $stranded $net]} {
    set driver [[net_driver $net] getInst]
    utl::info FLW 1025 "[$driver getName] removed with its empty leaf [$net getName]."
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Sinks with no leaf in reach get a buffer of their own at their centre, fed
# from the nearest net of their tree on their side of the macro, or else from
# their own leaf, so that only the buffer's input takes the long way round.
# The limit of 150 ps holds at register clock pins, and a buffer input keeps
# the 1.0 ns of the electrical limit.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set added 0
dict for {net sinks} $stranded {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set sum_x [expr {$sum_x + $sink_x}]
    set sum_y [expr {$sum_y + $sink_y}]
  }
  set centre_x [expr {int($sum_x / [llength $sinks])}]
  set centre_y [expr {int($sum_y / [llength $sinks])}]
  set source [lindex [tree_path $net] end]
  lassign [nearest_net [dict get $tree_nets $source] $centre_x $centre_y $reach $net] feed distance
  if {$feed == "NULL"} {
    set feed $net
    lassign [[net_driver $net] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $centre_x) + abs($driver_y - $centre_y)}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "clock_side_buffer$added"]
  set output [odb::dbNet_create $block "clock_side$added"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $output
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation $centre_x $centre_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 1024 [format "clock_side_buffer%d drives %d sinks of %s from %s, %.1f um away." $added \
    [llength $sinks] [$net getName] [$feed getName] [expr {$distance / double($dbu)}]]
  incr added
}
global_connect
estimate_parasitics -placement
utl::info FLW 1023 "$moved clock sinks moved off leaves that cross a macro, $added side buffers added."

# PORT REGISTER SKEW
balance_port_registers $block 0.3 0.12
estimate_parasitics -placement

# ELECTRICAL REPAIRS
split_zone_root $block
split_sram_ties $block
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper

# LUMINANCE BUS
# The flow SDC keeps the bus out of repair, so it is delayed here, against
# the fast corner's arrivals of core_clk at the two port buffers. Delay cells
# go between each register and its port buffer until the bus trails lum_clk
# by 1.55 ns, the minimum output delay and hold uncertainty with 0.15 ns for
# the derates and margin.
# insert_buffer crashes where a cell drives the net, so the delay cells are
# made in the database. Their nets must not share the cells' names, or the
# SPEF reader takes each net's nodes for pins of the cell (STA-1652).
set clock_arrival [get_property [get_pins "[$port_buffer getName]/X"] arrival_min_rise]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_cells 0
foreach bterm [$block getBTerms] {
  if {![string match "lum_data*" [$bterm getName]] && [$bterm getName] != "lum_valid"} {
    continue
  }
  set driver "NULL"
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set output_pin [get_pins "[$driver getName]/X"]
  for {set count 0} {$count < 8} {incr count} {
    set arrival [expr {min([get_property $output_pin arrival_min_rise], [get_property $output_pin arrival_min_fall])}]
    if {$arrival - $clock_arrival >= 1.55} {
      break
    }
    set buffer_input [$driver findITerm A]
    set cell [odb::dbInst_create $block $delay_master "lum_delay$delay_cells"]
    set net [odb::dbNet_create $block "lum_delay_net$delay_cells"]
    [$cell findITerm A] connect [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    [$cell findITerm X] connect $net
    $cell setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
    $cell setPlacementStatus PLACED
    estimate_parasitics -placement
    incr delay_cells
  }
  utl::info FLW 949 [format "%s trails lum_clk by %.3f ns at the fast corner." [$bterm getName] \
    [expr {$arrival - $clock_arrival}]]
}
utl::info FLW 950 "$delay_cells delay cells on the luminance bus."
global_connect

# SHIFT MODE
# In shift the zone and SPI trees hang behind their clock muxes on tcon_clk,
# which the functional constraints never time. The shift constraints take
# their place for a repair of their own, and the functional ones are then read
# again for the rest of the flow. The setup margin is for spi_miso, which
# leaves on the falling edge and keeps under 0.1 ns of the tester's budget.
delete_clock -all
unset_case_analysis [get_ports test_mode]
source $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
repair_timing -setup_margin 0.3 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

delete_clock -all
unset_case_analysis [get_ports {test_mode scan_en}]
source $::env(TIMING_SDC_FILE)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
