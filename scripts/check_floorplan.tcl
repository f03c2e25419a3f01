set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_floorplan: PASS $name $detail"
  } else {
    incr failed
    puts "check_floorplan: FAIL $name $detail"
  }
}

read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc area_um2 {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
  } elseif {![$master isFiller] && [$master getType] != "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [area_um2 [$inst getBBox]]}]
  }
}

# UTILIZATION
# The bound keeps the cells routable after the clock tree and timing repair, which
# add up to 20% of cell area. The cells must then fill at most 70% of the area
# left between the halos, about the most that routes on four signal layers.
set growth 1.20
set routable_density 0.70
set core_area [area_um2 $core]
set halo_area 0.0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set halo_area [expr {$halo_area + [area_um2 [$blockage getBBox]]}]
  }
}
set free_area [expr {$core_area - $halo_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set limit [expr {100.0 * ($macro_area + $routable_density * $free_area / $growth) / $core_area}]
set side_at_target [expr {sqrt(($cell_area + $macro_area) / 0.53)}]
verdict utilization [expr {$utilization <= $limit}] [format \
  "%.1f%% of the core (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), bound %.1f%%, square core at 53%%: %.0f um" \
  $utilization $cell_area $macro_area $core_area $limit $side_at_target]

# MACROS AND HALOS
# Each SRAM keeps a hard placement blockage 40 um beyond its outline.
proc find_sram {name} {
  foreach inst $::macros {
    if {[string match "${name}?u_macro" [$inst getName]]} {
      return $inst
    }
  }
  return "NULL"
}

set halo [expr {round(40.0 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set want_x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set want_y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set want_x2 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set want_y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $want_x1 && [$area yMin] <= $want_y1
        && [$area xMax] >= $want_x2 && [$area yMax] >= $want_y2} {
      set covered 1
    }
  }
  verdict halo $covered "[$inst getName]"
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set stack_x {}
foreach {prefix side} {zone_bank west psum_bank east} {
  set previous "NULL"
  foreach index {0 1 2 3} want {R0 MX R0 MX} {
    set inst [find_sram $prefix$index]
    if {$inst == "NULL"} {
      verdict stack 0 "$prefix$index missing"
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set top_on_row [expr {([$box yMax] - [$core yMin]) % $row_height == 0}]
    set edge_gap [expr {$side == "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    set ok [expr {$orient == $want && $top_on_row && [um $edge_gap] >= 30 && [um $edge_gap] <= 50}]
    set detail "$prefix$index $orient, [format %.1f [um $edge_gap]] um from the $side edge, top on row grid $top_on_row"
    if {$previous != "NULL"} {
      set gap [um [expr {[[$previous getBBox] yMin] - [$box yMax]}]]
      set need [expr {$index % 2 ? 160.0 : 80.0}]
      set ok [expr {$ok && $gap >= $need && [$box xMin] == [[$previous getBBox] xMin]}]
      append detail [format ", %.1f um below %s (at least %.0f)" $gap [$previous getName] $need]
    }
    verdict stack $ok $detail
    set previous $inst
  }
}
foreach {name half} {tap_mem north field_buf south} {
  set inst [find_sram $name]
  if {$inst == "NULL"} {
    verdict centre_sram 0 "$name missing"
    continue
  }
  set box [$inst getBBox]
  set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - $core_centre_x}]]
  set in_half [expr {$half == "north" ? [$box yMin] > $core_centre_y : [$box yMax] < $core_centre_y}]
  verdict centre_sram [expr {[$inst getOrient] == "R0" && abs($offset) < 5.0 && $in_half}] \
    [format "%s %s, %.1f um from the centre line, in the %s half %d" $name [$inst getOrient] $offset $half $in_half]
}

# PINS
# Every signal pin lies on the edge of its pad in the pad ring table, faces the
# pad's centre within a track (or 20 um from a corner), and tcon_clk's pad is
# the one nearest the middle of the south edge.
set chip_die 0.0
set pads {}
set table [open $::env(PROJECT_DIR)/flow/pad_ring.txt]
foreach line [split [read $table] "\n"] {
  if {[regexp {^die\s+(\S+)} $line -> size]} {
    set chip_die $size
  } elseif {[regexp {^(south|east|north|west)\s+(\S+)\s+\S+\s+(\S+)} $line -> side centre net]} {
    lappend pads [list $side $centre $net]
  }
}
close $table
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set origin_x [expr {round(($chip_die - $die_ux) / 2.0 / 0.48) * 0.48}]
set origin_y [expr {round(($chip_die - $die_uy) / 2.0 / 0.42) * 0.42}]
set listed 0
foreach pad $pads {
  lassign $pad side centre name
  if {![regexp {^[a-z]} $name]} {
    continue
  }
  incr listed
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL" || [llength [$bterm getBPins]] == 0} {
    verdict pin 0 "$name missing or not placed"
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch $side {
    south {set on_side [expr {[$box yMin] == [$die yMin]}]; set along $x; set facing [expr {$centre - $origin_x}]}
    north {set on_side [expr {[$box yMax] == [$die yMax]}]; set along $x; set facing [expr {$centre - $origin_x}]}
    west {set on_side [expr {[$box xMin] == [$die xMin]}]; set along $y; set facing [expr {$centre - $origin_y}]}
    east {set on_side [expr {[$box xMax] == [$die xMax]}]; set along $y; set facing [expr {$centre - $origin_y}]}
  }
  set length [expr {$side == "south" || $side == "north" ? $die_ux : $die_uy}]
  set facing [expr {min(max($facing, 20.0), $length - 20.0)}]
  set ok [expr {$on_side && abs($along - $facing) <= 0.5 && ($layer == "Metal3" || $layer == "Metal4")
                && [$bpin getPlacementStatus] == "FIRM"}]
  set detail [format "%s on the %s edge %d, %s at (%.2f, %.2f), pad at %.2f" $name $side $on_side $layer $x $y $facing]
  if {$name == "tcon_clk"} {
    set offset [expr {$centre - $chip_die / 2.0}]
    set ok [expr {$ok && $side == "south" && abs($offset) <= 95.0 / 2.0 + 5.0}]
    append detail [format ", pad %.1f um from the middle of the die" $offset]
  }
  verdict pin $ok $detail
}
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[lsearch {POWER GROUND} [$bterm getSigType]] < 0} {
    lappend signal_pins $bterm
  }
}
verdict pin_count [expr {$listed == [llength $signal_pins]}] \
  "$listed pins listed, [llength $signal_pins] signal pins in the block"

# ROUTING LAYERS
set top_pin_layer 0
foreach bterm $signal_pins {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_pin_layer [expr {max($top_pin_layer, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set metal5 [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
verdict routing_layers [expr {$::env(MIN_ROUTING_LAYER) == "Metal2" && $::env(MAX_ROUTING_LAYER) == "Metal5"
                              && $top_pin_layer > 0 && $top_pin_layer <= $metal5}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), highest pin layer $top_pin_layer"

# FLOW SETTINGS
set decaps [lsearch -all -inline -glob $::env(FILL_CELLS) *decap*]
verdict fill_cells [expr {[llength $decaps] == 0 && [llength $::env(FILL_CELLS)] > 0}] "FILL_CELLS $::env(FILL_CELLS)"
verdict cts_cluster [expr {$::env(CTS_CLUSTER_SIZE) <= 8 && $::env(CTS_BUF_DISTANCE) > 0}] \
  "CTS_CLUSTER_SIZE $::env(CTS_CLUSTER_SIZE), CTS_BUF_DISTANCE $::env(CTS_BUF_DISTANCE)"
verdict corners [expr {$::env(CORNERS) == "slow fast"}] "CORNERS $::env(CORNERS)"

# SCAN CHAINS
# Chains are traced through buffers only, from the scan input port to the
# register that drives the scan output port.
proc buffer_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match "sg13g2_buf_*" $master]} {
    return [[$inst findITerm X] getNet]
  }
  return "NULL"
}

proc scan_loads {net} {
  set loads {}
  if {$net == "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] == "SCD"} {
      lappend loads $inst
    } else {
      set next [buffer_output $inst]
      if {$next != "NULL"} {
        lappend loads {*}[scan_loads $next]
      }
    }
  }
  return $loads
}

proc drives_port {inst port} {
  set net [[$inst findITerm Q] getNet]
  for {set depth 0} {$depth < 4 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] == $port} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set out [buffer_output [$iterm getInst]]
      if {![$iterm isOutputSignal] && $out != "NULL"} {
        set next $out
      }
    }
    set net $next
  }
  return 0
}

# Port of a register's clock, through buffers, inverters, clock gates and the
# functional side of the clock muxes.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
        switch -glob [[$cell getMaster] getName] {
          sg13g2_buf_* - sg13g2_inv_* {set next [[$cell findITerm A] getNet]}
          sg13g2_slgcp_* {set next [[$cell findITerm CLK] getNet]}
          sg13g2_mux2_* {set next [[$cell findITerm A0] getNet]}
        }
      }
    }
    set net $next
  }
  return none
}

set scan_registers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] != "NULL"} {
    incr scan_registers
  }
}
set chain_count $::env(SCAN_CHAINS)
set lengths {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head_port "zone_data\[$chain\]"
  set tail_port "lum_data\[$chain\]"
  set loads [scan_loads [[$block findBTerm $head_port] getNet]]
  set length 0
  set last "NULL"
  set seen [dict create]
  set port zone_clk
  set crossings {}
  while {[llength $loads] == 1 && ![dict exists $seen [lindex $loads 0]]} {
    set last [lindex $loads 0]
    dict set seen $last 1
    incr length
    set next_port [clock_port $last]
    if {[lsort [list $port $next_port]] == {spi_sclk zone_clk}} {
      lappend crossings [$last getName]
    }
    set port $next_port
    set loads [scan_loads [[$last findITerm Q] getNet]]
  }
  set ends_on_port [expr {$last != "NULL" && [drives_port $last $tail_port]}]
  set on_synchronizer [expr {$last != "NULL" && [string match "*stage1*" [$last getName]]}]
  set head [lindex [dict keys $seen] 0]
  set head_synchronizer [expr {$head != "" && [string match "*stage1*" [$head getName]]}]
  set ok [expr {$length > 0 && $ends_on_port && !$on_synchronizer && !$head_synchronizer
                && [llength $loads] == 0 && [llength $crossings] == 0}]
  verdict scan_chain $ok [format "chain %d: %d registers from %s, %s to %s, drives %s %d, zone and SPI next to each other %d" \
    $chain $length $head_port [expr {$head == "" ? "nothing" : [$head getName]}] \
    [expr {$last == "NULL" ? "nothing" : [$last getName]}] $tail_port $ends_on_port [llength $crossings]]
  lappend lengths $length
  incr chained $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan_balance [expr {$spread <= 1 && $chained == $scan_registers && $scan_registers > 0}] \
  "$chained of $scan_registers scan registers in $chain_count chains, lengths $lengths"

# Every scan enable pin hangs on scan_en, through buffers at most.
proc from_port {net port} {
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] == $port}]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

set enabled 0
set checked [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm == "NULL" || [[$inst getMaster] findMTerm SCD] == "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {$net == "NULL"} {
    continue
  }
  if {![dict exists $checked $net]} {
    dict set checked $net [from_port $net scan_en]
  }
  incr enabled [dict get $checked $net]
}
verdict scan_enable [expr {$enabled == $scan_registers}] "$enabled of $scan_registers scan enables on scan_en"

puts "check_floorplan: $passed passed, $failed failed"
