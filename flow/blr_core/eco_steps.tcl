# LEGALIZATION
# Cells that kept their master are locked, so only new and resized cells move.
proc legalize {block masters} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName]
        && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# CONNECTIONS AND PLACES
# Each net's pins, and each instance's master and location, so that the nets
# that a repair touched can be found afterwards.
proc block_state {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [list $nets $insts]
}

# A net is touched when it is new, its pins changed, or one of its cells
# moved, turned or changed master.
proc touched_nets {block before} {
  lassign $before nets insts
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts $name] || [dict get $insts $name] !=
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set changed $name 1
    }
  }
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    set name [$net getName]
    set moved 0
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set moved 1
        break
      }
    }
    if {$moved || ![dict exists $nets $name] || [dict get $nets $name] != $pins} {
      lappend touched $net
    }
  }
  return $touched
}

# FILLER CELLS
# Fill and decap cells are taken out so that new cells find room, and the
# decaps go back afterwards wherever nothing else now stands. Decaps cannot be
# placed anew after routing, because their Metal1 then breaks the spacing
# rules.
proc remove_filler_cells {block} {
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] == "CORE_SPACER"} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  return $fillers
}

proc restore_filler_cells {block fillers} {
  set rows {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set decaps 0
  foreach filler $fillers {
    lassign $filler name master location orient
    if {![string match sg13g2_decap_* $master]} {
      continue
    }
    incr decaps
    set master [[ord::get_db] findMaster $master]
    lassign $location x y
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        lassign $span low high
        if {$low < $right && $high > $x} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  global_connect
  utl::info FLW 981 "$restored of $decaps decap cells restored."
}

# LUMINANCE BUS
# Each output must trail lum_clk at the fast corner by the bound (ns), and
# every bit of trail beyond it costs about 2.6 times as much setup slack at
# the slow corner. The tree step's sg13g2_dlygate4sd3_1 cells are 0.25 ns
# apiece at the fast corner, so some outputs overshoot by 0.2 ns. Here an
# output short of the bound gets sg13g2_dlygate4sd1_1 cells in front of its
# port buffer, three at most. An output past the bound then takes, one at a
# time, whichever smaller delay cell or larger port buffer leaves it least
# above the bound, until none keeps it there.
# Every port buffer is at least a sg13g2_buf_2. The pad's delay grows with
# the slew at its input, which the block's port load does not model. In the
# first build of release 2.1, with the chip's loads and no such floor, the
# outputs behind a sg13g2_buf_1 lost 0.06 to 0.08 ns more setup from the
# block to flat chip timing at the slow corner than the others, and the
# chip's worst setup fell from +1.087 to +0.915 ns.
proc lum_trail {block name clock_pin} {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_pin [get_pins "[[$iterm getInst] getName]/X"]
    }
  }
  set arrival [expr {min([get_property $output_pin arrival_min_rise], [get_property $output_pin arrival_min_fall])}]
  return [expr {$arrival - [get_property $clock_pin arrival_min_rise]}]
}

# The delay cells between an output's register and its port buffer, nearest
# the buffer first.
proc lum_delay_cells {block name} {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  set cells {}
  while 1 {
    set driver "NULL"
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL" || ![string match sg13g2_dlygate4sd* [[$driver getMaster] getName]]} {
      return $cells
    }
    lappend cells $driver
    set inst $driver
  }
}

proc trail_lum_bus {block bound} {
  set clock_pin ""
  foreach iterm [[[$block findBTerm lum_clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set clock_pin [get_pins "[[$iterm getInst] getName]/X"]
    }
  }
  set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
  set smaller {sg13g2_dlygate4sd3_1 {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1} sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
  set larger {sg13g2_buf_2 sg13g2_buf_4}
  set added 0
  set swapped 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match "lum_data*" $name] && $name != "lum_valid"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }

    # Port buffer
    if {[[$driver getMaster] getName] == "sg13g2_buf_1"} {
      replace_cell [$driver getName] sg13g2_buf_2
      incr swapped
    }

    # Short outputs
    for {set count 0} {$count < 3} {incr count} {
      set trail [lum_trail $block $name $clock_pin]
      if {$trail >= $bound} {
        break
      }
      set index 0
      while {[$block findInst "lum_trim$index"] != "NULL"} {
        incr index
      }
      set buffer_input [$driver findITerm A]
      set cell [odb::dbInst_create $block $delay_master "lum_trim$index"]
      set net [odb::dbNet_create $block "lum_trim_net$index"]
      [$cell findITerm A] connect [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $net
      [$cell findITerm X] connect $net
      $cell setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
      $cell setPlacementStatus PLACED
      utl::info FLW 960 [format "%s trailed lum_clk by %.3f ns at the fast corner, one delay cell added." $name $trail]
      incr added
    }

    # Long outputs
    set start [lum_trail $block $name $clock_pin]
    while 1 {
      set moves {}
      foreach cell [concat [list $driver] [lum_delay_cells $block $name]] {
        set master [[$cell getMaster] getName]
        foreach table [list $smaller $larger] {
          if {[dict exists $table $master]} {
            foreach other [dict get $table $master] {
              lappend moves [list $cell $master $other]
            }
          }
        }
      }
      set best ""
      set best_trail 1e9
      foreach move $moves {
        lassign $move cell master other
        replace_cell [$cell getName] $other
        set trail [lum_trail $block $name $clock_pin]
        replace_cell [$cell getName] $master
        if {$trail >= $bound && $trail < $best_trail} {
          set best $move
          set best_trail $trail
        }
      }
      if {$best == ""} {
        break
      }
      lassign $best cell master other
      replace_cell [$cell getName] $other
      incr swapped
    }
    set trail [lum_trail $block $name $clock_pin]
    utl::info FLW 962 [format "%s trails lum_clk by %.3f ns at the fast corner (%.3f before the swaps)." \
      $name $trail $start]
  }
  utl::info FLW 961 "$added delay cells added and $swapped cells swapped on the luminance bus."
}

# The bus cells keep their masters, and the bus nets their cells, through
# the later repairs on placement estimates. In the third small-buffer build
# those repairs upsized a port buffer after the trail was set, and in the
# first tuned build they put a sg13g2_buf_8 between the port buffer of
# lum_data[17] and its port, the one output of that build that was traced.
proc hold_lum_bus {block flag} {
  set names {}
  set nets {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match "lum_data*" $name] && $name != "lum_valid" && $name != "lum_clk"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    lappend names [$buffer getName]
    lappend nets [get_nets -of_objects [get_pins "[$buffer getName]/X"]]
    if {$name == "lum_clk"} {
      continue
    }
    lappend nets [get_nets -of_objects [get_pins "[$buffer getName]/A"]]
    foreach cell [lum_delay_cells $block $name] {
      lappend names [$cell getName]
      lappend nets [get_nets -of_objects [get_pins "[$cell getName]/A"]]
    }
  }
  if {$flag} {
    set_dont_touch [get_cells $names]
    set_dont_touch $nets
  } else {
    unset_dont_touch [get_cells $names]
    unset_dont_touch $nets
  }
  return [llength $names]
}

# Every gap left in the rows takes plain fill cells, two sites wide where it
# can. The filler placer cannot do this, because it takes the restored fill
# cells for free space.
proc fill_gaps {block} {
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set boxes {}
  foreach inst [$block getInsts] {
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  set row_ys [lsort -integer -unique [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
  set spans {}
  foreach box $boxes {
    if {[$box yMax] - [$box yMin] <= $row_height} {
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
      continue
    }
    foreach y $row_ys {
      if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
        dict lappend spans $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set fill_1 [[ord::get_db] findMaster sg13g2_fill_1]
  set fill_2 [[ord::get_db] findMaster sg13g2_fill_2]
  set site [$fill_1 getWidth]
  set added 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_end [expr {$row_x + [$row getSiteCount] * $site}]
    set occupied {}
    if {[dict exists $spans $row_y]} {
      set occupied [lsort -integer -index 0 [dict get $spans $row_y]]
    }
    lappend occupied [list $row_end $row_end]
    set x $row_x
    foreach span $occupied {
      lassign $span low high
      set low [expr {min($low, $row_end)}]
      while {$x + $site <= $low} {
        set master [expr {$x + 2 * $site <= $low ? $fill_2 : $fill_1}]
        set inst [odb::dbInst_create $block $master "eco_fill_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        incr added
      }
      set x [expr {max($x, $row_x + (($high - $row_x + $site - 1) / $site) * $site)}]
      if {$x >= $row_end} {
        break
      }
    }
  }
  global_connect
  utl::info FLW 984 "$added fill cells added in the gaps."
}
