set passed 0
set failed 0
set tally [dict create]
proc verdict {item ok detail} {
  global passed failed tally
  if {![dict exists $tally $item]} {
    dict set tally $item {0 0}
  }
  lassign [dict get $tally $item] item_passed item_failed
  if {$ok} {
    incr passed
    incr item_passed
  } else {
    incr failed
    incr item_failed
    puts "check_spares: FAIL $item $detail"
  }
  dict set tally $item [list $item_passed $item_failed]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Master name without the kit prefix and the drive suffix
proc kind_of {master_name} {
  regsub {^sg13g2_(.*?)(_[0-9]+)?$} $master_name {\1} kind
  return $kind
}

proc is_flop {master} {
  return [expr {[$master findMTerm SCD] != "NULL"}]
}

proc is_tie {master} {
  return [string match "sg13g2_tie*" [$master getName]]
}

# Inputs that the floorplan ties, in the order of the master's pins
proc tied_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] != "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[is_flop $master] && [$mterm getName] in {CLK SCD SCE}} {
      continue
    }
    lappend pins [$mterm getName]
  }
  return $pins
}

# Follows a net back to its source through cells whose masters match one of
# the patterns. Returns {port NAME}, {cell INST} for the first other driver,
# or {none NET} where a net has no driver.
proc source_of {net patterns} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net == "NULL"} {
      return [list none NULL]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
          return [list port [$bterm getName]]
        }
      }
      return [list none $net]
    }
    set inst [$driver getInst]
    set passes 0
    foreach pattern $patterns {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set passes 1
      }
    }
    if {!$passes} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none $net]
}

proc describe {source} {
  lassign $source type object
  switch $type {
    port {return "port $object"}
    cell {return "[$object getName] ([[$object getMaster] getName])"}
    default {return [expr {$object == "NULL" ? "an unconnected pin" : "undriven net [$object getName]"}]}
  }
}

# Expected cell names and masters of a group of one mix, in the floorplan's order
proc expected_cells {group mix} {
  set cells {}
  set counts [dict create]
  set pins 0
  foreach {master_name count} [dict get $::mixes $mix] {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells $master_name
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master == "NULL"} {
      error "the plan names master $master_name, which the database lacks"
    }
    incr pins [expr {$count * [llength [tied_pins $master]]}]
  }
  set ties [expr {($pins + $::tie_fanout - 1) / $::tie_fanout}]
  lappend cells sg13g2_tiehi
  for {set k 1} {$k < $ties} {incr k} {
    lappend cells sg13g2_tielo
  }
  set expected [dict create]
  foreach master_name $cells {
    set kind [kind_of $master_name]
    dict incr counts $kind
    dict set expected "${group}_$kind[expr {[dict get $counts $kind] - 1}]" $master_name
  }
  return $expected
}

# A missing input or a tool error still ends with the count, as a failure.
set status [catch {
  foreach name {SPARE_ODB SPARE_PLAN} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
      error "$name names no file"
    }
  }

  # PLAN
  set mixes [dict create]
  set settings [dict create]
  set control_groups 0
  set file [open $::env(SPARE_PLAN)]
  foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] == "#"} {
      continue
    }
    if {[lindex $words 0] == "area"} {
      incr control_groups [lindex $words 2]
    } elseif {[llength $words] == 3} {
      dict lappend mixes [lindex $words 0] [lindex $words 1] [lindex $words 2]
    } elseif {[llength $words] == 2} {
      dict set settings {*}$words
    } else {
      error "plan line not understood: $line"
    }
  }
  close $file
  foreach mix {common control} {
    if {![dict exists $mixes $mix]} {
      error "the plan has no $mix mix"
    }
  }
  foreach key {tie_fanout reach_um} {
    if {![dict exists $settings $key]} {
      error "the plan sets no $key"
    }
    set $key [dict get $settings $key]
  }

  # The floorplan's places are read before the database under check.
  set start_places [dict create]
  if {[info exists ::env(SPARE_START_ODB)] && $::env(SPARE_START_ODB) != ""} {
    if {![file isfile $::env(SPARE_START_ODB)]} {
      error "SPARE_START_ODB names no file"
    }
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $::env(SPARE_START_ODB)
    foreach inst [[[$start_db getChip] getBlock] getInsts] {
      if {[string match "spare_*" [$inst getName]]} {
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
      }
    }
    odb::dbDatabase_destroy $start_db
    if {[dict size $start_places] == 0} {
      error "no spare cell in $::env(SPARE_START_ODB)"
    }
  }

  read_db $::env(SPARE_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  puts "check_spares: [file tail $::env(SPARE_ODB)], plan [file tail $::env(SPARE_PLAN)]"

  # SPARES BY GROUP
  set groups [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "spare_*" $name]} {
      continue
    }
    if {![regexp {^(spare_g[0-9][0-9])_(.*)$} $name -> group rest]} {
      verdict name 0 "$name is in no group spare_gNN"
      continue
    }
    set kind [kind_of [[$inst getMaster] getName]]
    set ok [expr {[string first $kind $rest] == 0
                  && [regexp {^(0|[1-9][0-9]*)$} [string range $rest [string length $kind] end]]}]
    verdict name $ok "$name does not name its master [[$inst getMaster] getName] as ${group}_${kind}<k>"
    dict lappend groups $group $inst
  }
  if {[dict size $groups] == 0} {
    error "no spare cell in $::env(SPARE_ODB)"
  }
  set group_names [lsort [dict keys $groups]]
  set numbered {}
  for {set index 0} {$index < [llength $group_names]} {incr index} {
    lappend numbered [format "spare_g%02d" $index]
  }
  verdict groups [expr {$group_names == $numbered}] "groups [join $group_names] are not numbered from spare_g00 on"

  # MIXES
  # A group takes the mix whose cells it matches best, so that a missing or
  # extra cell is named.
  set group_mix [dict create]
  set controls 0
  foreach group $group_names {
    set actual [dict create]
    foreach inst [dict get $groups $group] {
      dict set actual [$inst getName] [[$inst getMaster] getName]
    }
    set best {}
    foreach mix [lsort [dict keys $mixes]] {
      set expected [expected_cells $group $mix]
      set differences {}
      dict for {name master_name} $expected {
        if {![dict exists $actual $name]} {
          lappend differences "missing $name ($master_name)"
        } elseif {[dict get $actual $name] != $master_name} {
          lappend differences "$name is [dict get $actual $name], not $master_name"
        }
      }
      dict for {name master_name} $actual {
        if {![dict exists $expected $name]} {
          lappend differences "extra $name ($master_name)"
        }
      }
      if {[llength $best] == 0 || [llength $differences] < [llength [lindex $best 1]]} {
        set best [list $mix $differences]
      }
    }
    lassign $best mix differences
    dict set group_mix $group $mix
    if {$mix == "control"} {
      incr controls
    }
    verdict mix [expr {[llength $differences] == 0}] "$group against the $mix mix: [join $differences {, }]"
  }
  verdict control_groups [expr {$controls == $control_groups}] \
    "$controls groups hold the control mix, the plan's areas ask for $control_groups"

  # PLACE AND DONT_TOUCH
  set spares {}
  dict for {group members} $groups {
    lappend spares {*}$members
  }
  foreach inst $spares {
    set name [$inst getName]
    verdict firm [expr {[$inst getPlacementStatus] == "FIRM"}] "$name is [$inst getPlacementStatus], not FIRM"
    # Spare flops are left without dont_touch on purpose, since their scan inputs share nets with the design.
    if {[[$inst getMaster] findMTerm SCD] == "NULL"} {
      verdict dont_touch [$inst isDoNotTouch] "$name is not dont_touch"
    }
  }
  if {[dict size $start_places] == 0} {
    puts "check_spares: SKIP place, no floorplan database given in SPARE_START_ODB"
  } else {
    foreach inst $spares {
      set name [$inst getName]
      set place [list {*}[$inst getLocation] [$inst getOrient]]
      if {![dict exists $start_places $name]} {
        verdict place 0 "$name is not in the floorplan database"
        continue
      }
      lassign [dict get $start_places $name] x y orient
      verdict place [expr {$place == [dict get $start_places $name]}] [format \
        "%s at (%.3f, %.3f) %s, at the floorplan (%.3f, %.3f) %s" $name [um [lindex $place 0]] \
        [um [lindex $place 1]] [lindex $place 2] [um $x] [um $y] $orient]
    }
    dict for {name place} $start_places {
      if {[$block findInst $name] == "NULL"} {
        verdict place 0 "$name of the floorplan database is missing"
      }
    }
  }

  # TIE NETS
  # The tie-high net takes the reset pins first and is then filled up with
  # gate inputs, so gate inputs may be tied either way, but a flop's D is low.
  foreach group $group_names {
    set ties {}
    set tie_nets [dict create]
    set tied [dict create]
    foreach inst [dict get $groups $group] {
      set master [$inst getMaster]
      if {[is_tie $master]} {
        lappend ties $inst
        continue
      }
      foreach pin [tied_pins $master] {
        dict set tied "[$inst getName]/$pin" $inst
      }
    }
    set indexes {}
    foreach tie $ties {
      set level [expr {[[$tie getMaster] getName] == "sg13g2_tiehi" ? "hi" : "lo"}]
      set output [$tie findITerm [expr {$level == "hi" ? "L_HI" : "L_LO"}]]
      set net [$output getNet]
      if {$net == "NULL"} {
        verdict tie_net 0 "[$tie getName] drives no net"
        continue
      }
      set problems {}
      if {[regexp "^${group}_tie_$level\(\[0-9\]+\)\$" [$net getName] -> index]} {
        lappend indexes [list $index $level]
      } else {
        lappend problems "named [$net getName], not ${group}_tie_$level<n>"
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {$iterm == $output} {
          continue
        }
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $tied $pin]} {
          lappend problems "load $pin is no tied pin of $group"
        }
        lappend loads $pin
        dict set tie_nets $pin [list [$net getName] $level]
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend problems "reaches a port"
      }
      if {[llength $loads] == 0 || [llength $loads] > $tie_fanout} {
        lappend problems "[llength $loads] loads, 1 to $tie_fanout allowed"
      }
      if {$level == "hi"} {
        set want [expr {min($tie_fanout, [dict size $tied])}]
        if {[llength $loads] != $want} {
          lappend problems "[llength $loads] loads where the tie-high net fills up to $want"
        }
      }
      verdict tie_net [expr {[llength $problems] == 0}] "[$net getName] of [$tie getName]: [join $problems {, }]"
    }
    set wanted {}
    for {set index 0} {$index < [llength $ties]} {incr index} {
      lappend wanted [list $index [expr {$index == 0 ? "hi" : "lo"}]]
    }
    verdict tie_names [expr {[lsort -index 0 -integer $indexes] == $wanted}] \
      "$group tie nets are numbered [lsort -index 0 -integer $indexes], not [join $wanted]"

    foreach inst [dict get $groups $group] {
      set master [$inst getMaster]
      if {[is_tie $master]} {
        continue
      }
      set problems {}
      foreach pin [tied_pins $master] {
        set key "[$inst getName]/$pin"
        if {![dict exists $tie_nets $key]} {
          set net [[$inst findITerm $pin] getNet]
          lappend problems "$pin on [expr {$net == "NULL" ? "no net" : [$net getName]}]"
          continue
        }
        lassign [dict get $tie_nets $key] net_name level
        if {$pin == "RESET_B" && $level != "hi"} {
          lappend problems "RESET_B tied low on $net_name"
        }
        if {[is_flop $master] && $pin == "D" && $level != "lo"} {
          lappend problems "D tied high on $net_name"
        }
      }
      verdict tied [expr {[llength $problems] == 0}] "[$inst getName]: [join $problems {, }]"
    }
  }

  # OPEN OUTPUTS
  foreach inst $spares {
    set master [$inst getMaster]
    if {[is_flop $master] || [is_tie $master]} {
      continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {$load != $iterm} {
          lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads "port [$bterm getName]"
      }
    }
    verdict open_output [expr {[llength $loads] == 0}] "[$inst getName] drives [join $loads {, }]"
  }

  # FLOP CLOCKS
  set flops {}
  foreach inst $spares {
    if {[is_flop [$inst getMaster]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set source [source_of [[$inst findITerm CLK] getNet] {sg13g2_buf_* sg13g2_inv_*}]
    verdict clock [expr {$source == {port tcon_clk}}] \
      "[$inst getName] CLK traces back through buffers and inverters to [describe $source], not port tcon_clk"
  }

  # SCAN CHAINS
  # Each scan input is traced back through buffers and delay cells to the
  # register or port that feeds it, and the chains are walked from the ports.
  # Hold repair puts delay cells on the scan enable too.
  set hold_cells {sg13g2_buf_* sg13g2_dlygate*}
  set heads [dict create]
  set next [dict create]
  set chain_count 0
  foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} {
      continue
    }
    set source [source_of [[$inst findITerm SCD] getNet] $hold_cells]
    lassign $source type object
    if {$type == "port" && [regexp {^zone_data\[([0-9]+)\]$} $object -> chain]} {
      dict lappend heads $chain $inst
    } elseif {$type == "cell" && [is_flop [$object getMaster]]} {
      dict lappend next $object $inst
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match "zone_data\\\[*\\\]" [$bterm getName]]} {
      incr chain_count
    }
  }
  if {$chain_count == 0} {
    error "the block has no zone_data port to start a chain"
  }
  set position [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set tail [source_of [[$block findBTerm "lum_data\[$chain\]"] getNet] $hold_cells]
    set problems {}
    set length 0
    if {![dict exists $heads $chain]} {
      lappend problems "no scan input is fed from zone_data\[$chain\]"
    } elseif {[llength [dict get $heads $chain]] > 1} {
      lappend problems "zone_data\[$chain\] feeds [llength [dict get $heads $chain]] scan inputs"
    } else {
      set inst [lindex [dict get $heads $chain] 0]
      set last $inst
      set seen [dict create]
      while {$inst != "" && ![dict exists $seen $inst]} {
        dict set seen $inst 1
        dict set position $inst [list $chain $length]
        incr length
        set last $inst
        set followers [expr {[dict exists $next $inst] ? [dict get $next $inst] : {}}]
        if {[llength $followers] > 1} {
          lappend problems "[$inst getName] feeds [llength $followers] scan inputs"
        }
        set inst [lindex $followers 0]
      }
      if {$inst != ""} {
        lappend problems "the chain loops at [$inst getName]"
      }
      if {$tail != [list cell $last]} {
        lappend problems "it ends at [$last getName], while lum_data\[$chain\] is driven by [describe $tail]"
      }
    }
    verdict chain [expr {[llength $problems] == 0}] "chain $chain: [join $problems {, }]"
  }
  foreach inst $flops {
    set problems {}
    if {![dict exists $position $inst]} {
      lappend problems "in no chain, SCD fed from [describe [source_of [[$inst findITerm SCD] getNet] $hold_cells]]"
    }
    set enable [source_of [[$inst findITerm SCE] getNet] $hold_cells]
    if {$enable != {port scan_en}} {
      lappend problems "SCE traces back to [describe $enable], not port scan_en"
    }
    verdict scan [expr {[llength $problems] == 0}] "[$inst getName] [join $problems {, }]"
  }

  # SPREAD
  # Fill and decap cells are left out, the SRAMs and unplaced cells too.
  # Antenna diodes carry no function for a fix to change, and the SRAM
  # diodes stand in the halos, outside the rows that the cover reaches.
  set centres [dict create]
  foreach group $group_names {
    set x0 1e18
    set y0 1e18
    set x1 -1e18
    set y1 -1e18
    foreach inst [dict get $groups $group] {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    dict set centres $group [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  set reach [expr {$reach_um * $dbu}]
  set judged 0
  set farthest 0.0
  set farthest_cell ""
  set spread_failed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] == "CORE_ANTENNACELL" || ![$inst isPlaced]
        || [string match "spare_*" [$inst getName]] || [string match "sg13g2_decap_*" [$master getName]]
        || [string match "sg13g2_fill_*" [$master getName]]} {
      continue
    }
    incr judged
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e18
    set nearest_group ""
    dict for {group centre} $centres {
      set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
    }
    if {$nearest > $reach} {
      incr spread_failed
      verdict spread 0 [format "%s at (%.1f, %.1f) um is %.1f um from the nearest group centre, %s" \
        [$inst getName] [um $x] [um $y] [um $nearest] $nearest_group]
    }
  }
  if {$judged == 0} {
    puts "check_spares: SKIP spread, no placed standard cell besides the spares"
  } elseif {$spread_failed == 0} {
    verdict spread 1 ""
  }
  if {$judged > 0} {
    puts [format "check_spares: spread over %d placed cells, farthest %.1f um from a group centre (%s), reach %s um" \
      $judged [um $farthest] $farthest_cell $reach_um]
  }

  # FIGURES
  set area 0.0
  foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  puts [format "check_spares: %d groups (%d control), %d cells, %d flops, %.1f um2 of cells" \
    [llength $group_names] $controls [llength $spares] [llength $flops] $area]

  # SPARE LIST
  # Chain positions count from 0 at the scan input.
  if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) != ""} {
    set file [open $::env(SPARE_LIST) w]
    puts $file [join {name master group mix x_um y_um orient tie_nets chain position} "\t"]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
      regexp {^(spare_g[0-9][0-9])_} [$inst getName] -> group
      set nets {}
      foreach pin [tied_pins [$inst getMaster]] {
        set net [[$inst findITerm $pin] getNet]
        lappend nets "$pin=[expr {$net == "NULL" ? "-" : [$net getName]}]"
      }
      lassign [$inst getLocation] x y
      lassign [expr {[dict exists $position $inst] ? [dict get $position $inst] : {- -}}] chain index
      puts $file [join [list [$inst getName] [[$inst getMaster] getName] $group [dict get $group_mix $group] \
        [format %.3f [um $x]] [format %.3f [um $y]] [$inst getOrient] \
        [expr {[llength $nets] ? [join $nets ,] : "-"}] $chain $index] "\t"]
    }
    close $file
    puts "check_spares: wrote [llength $spares] spares to $::env(SPARE_LIST)"
  }
} message]
if {$status} {
  verdict run 0 $message
}

dict for {item counts} $tally {
  puts [format "check_spares: %-15s %6d passed %4d failed" $item {*}$counts]
}
puts "check_spares: $passed passed, $failed failed"
if {$failed || !$passed} {
  exit 1
}
