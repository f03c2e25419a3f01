# The flow sources hooks inside a proc, and the procs below read these.
global dbu core row_ys row_height placeable site_width spacing_um taken groups masters

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# PLAN
set mixes [dict create]
set settings [dict create]
set areas {}
set file [open $::env(BLOCK_DIR)/spare_plan.txt]
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] == "#"} {
    continue
  }
  if {[lindex $words 0] == "area"} {
    lappend areas [lrange $words 1 end]
  } elseif {[llength $words] == 3} {
    dict lappend mixes [lindex $words 0] [lindex $words 1] [lindex $words 2]
  } elseif {[llength $words] == 2} {
    dict set settings {*}$words
  } else {
    utl::error FLW 1010 "Spare plan line not understood: $line"
  }
}
close $file
foreach key {tie_fanout reach_um edge_um mouth_um spacing_um} {
  if {![dict exists $settings $key]} {
    utl::error FLW 1011 "Spare plan sets no $key."
  }
  set $key [dict get $settings $key]
}
proc to_dbu {um} {
  return [expr {round($um * $::dbu)}]
}

# BLOCKED AREAS
# Macros with their halos, and the mouths of the channels between two halos of
# one stack, where the bank registers' wires leave the channel.
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set halos [lrange $blocked 0 [expr {[llength [$block getBlockages]] - 1}]]
set mouths {}
set mouth [to_dbu $mouth_um]
set edge_gap [to_dbu 20]
foreach upper $halos {
  foreach lower $halos {
    lassign $upper ux0 uy0 ux1 uy1
    lassign $lower lx0 ly0 lx1 ly1
    set x0 [expr {max($ux0, $lx0)}]
    set x1 [expr {min($ux1, $lx1)}]
    set gap [expr {$uy0 - $ly1}]
    set narrow [expr {min($ux1 - $ux0, $lx1 - $lx0)}]
    if {$x1 - $x0 < $narrow / 2 || $gap <= 0 || $gap > [to_dbu 150]} {
      continue
    }
    if {$x0 > [$core xMin] + $edge_gap} {
      lappend mouths [list [expr {$x0 - $mouth}] $ly1 [expr {$x0 + $mouth}] $uy0]
    }
    if {$x1 < [$core xMax] - $edge_gap} {
      lappend mouths [list [expr {$x1 - $mouth}] $ly1 [expr {$x1 + $mouth}] $uy0]
    }
  }
}
utl::info FLW 1012 "Spare groups avoid [llength $halos] halos and [llength $mouths] channel mouths."

# FREE ROWS
# Segments of every row outside the blocked areas. Cells may be placed on all of
# them, so all are covered by groups. Groups themselves also keep off the core
# edge and the channel mouths.
proc subtract {segments x0 x1} {
  set result {}
  foreach segment $segments {
    lassign $segment a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend result $segment
      continue
    }
    if {$x0 > $a} {
      lappend result [list $a $x0]
    }
    if {$x1 < $b} {
      lappend result [list $x1 $b]
    }
  }
  return $result
}

set site_width 0
set row_height 0
set row_segments [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set free [dict create]
set placeable [dict create]
set edge [to_dbu $edge_um]
foreach y [lsort -integer [dict keys $row_segments]] {
  set segments [dict get $row_segments $y]
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {$y0 < $y + $row_height && $y1 > $y} {
      set segments [subtract $segments $x0 $x1]
    }
  }
  dict set free $y $segments
  if {$y < [$core yMin] + $edge || $y + $row_height > [$core yMax] - $edge} {
    continue
  }
  set segments [subtract $segments [$core xMin] [expr {[$core xMin] + $edge}]]
  set segments [subtract $segments [expr {[$core xMax] - $edge}] [$core xMax]]
  foreach area $mouths {
    lassign $area x0 y0 x1 y1
    if {$y0 < $y + $row_height && $y1 > $y} {
      set segments [subtract $segments $x0 $x1]
    }
  }
  dict set placeable $y $segments
}
set row_ys [lsort -integer [dict keys $placeable]]

# Sample points of the free rows, every fifth row and every 25 um.
set samples {}
set step [to_dbu 25]
set index 0
foreach y [lsort -integer [dict keys $free]] {
  if {[incr index] % 5 != 0} {
    continue
  }
  foreach segment [dict get $free $y] {
    lassign $segment a b
    if {$b - $a < $step} {
      continue
    }
    for {set x $a} {$x < $b} {incr x $step} {
      lappend samples [list $x [expr {$y + $row_height / 2}]]
    }
    lappend samples [list $b [expr {$y + $row_height / 2}]]
  }
}

# GROUP CONTENTS
# Cells in plan order, the flops first, then one tie cell per eight tied pins.
# The tie-high cell takes every reset pin and fills up with gate inputs.
set masters [dict create]
foreach mix [dict keys $mixes] {
  set cells {}
  set pins 0
  set resets 0
  foreach {name count} [dict get $mixes $mix] {
    set master [[ord::get_db] findMaster $name]
    if {$master == "NULL"} {
      utl::error FLW 1013 "No master $name for spare mix $mix."
    }
    for {set k 0} {$k < $count} {incr k} {
      lappend cells $master
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] != "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {[$master findMTerm SCD] != "NULL" && $pin in {CLK SCD SCE}} {
        continue
      }
      incr pins $count
      if {$pin == "RESET_B"} {
        incr resets $count
      }
    }
  }
  set ties [expr {($pins + $tie_fanout - 1) / $tie_fanout}]
  lappend cells [[ord::get_db] findMaster sg13g2_tiehi]
  for {set k 1} {$k < $ties} {incr k} {
    lappend cells [[ord::get_db] findMaster sg13g2_tielo]
  }
  dict set masters $mix $cells
  set width 0
  foreach master $cells {
    incr width [$master getWidth]
  }
  utl::info FLW 1014 "Spare mix $mix: [llength $cells] cells, $pins tied pins, $ties tie cells,\
    [format %.1f [expr {$width / double($dbu)}]] um of row."
}

# Splits a mix into row-long pieces of at most 45 um.
proc group_rows {cells} {
  set rows {}
  set row {}
  set width 0
  foreach master $cells {
    if {$width + [$master getWidth] > [to_dbu 45] && [llength $row] > 0} {
      lappend rows $row
      set row {}
      set width 0
    }
    lappend row $master
    incr width [$master getWidth]
  }
  lappend rows $row
  return $rows
}

# PLACES
set groups {}
set taken {}

proc row_width {row} {
  set width 0
  foreach master $row {
    incr width [$master getWidth]
  }
  return $width
}

proc covered {x0 x1 y} {
  foreach segment [dict get $::placeable $y] {
    lassign $segment a b
    if {$a <= $x0 && $b >= $x1} {
      return 1
    }
  }
  return 0
}

proc clear_of_groups {x0 y0 x1 y1} {
  set space [to_dbu $::spacing_um]
  foreach area $::taken {
    lassign $area a0 b0 a1 b1
    if {$x0 < $a1 + $space && $x1 > $a0 - $space && $y0 < $b1 + $space && $y1 > $b0 - $space} {
      return 0
    }
  }
  return 1
}

# The nearest place to (tx, ty) where every row of the group fits on
# consecutive free rows, clear of other groups.
proc find_place {rows tx ty} {
  set width 0
  foreach row $rows {
    set width [expr {max($width, [row_width $row])}]
  }
  set height [expr {[llength $rows] * $::row_height}]
  set best {}
  set best_distance 1e18
  set order {}
  for {set index 0} {$index + [llength $rows] <= [llength $::row_ys]} {incr index} {
    set y [lindex $::row_ys $index]
    lappend order [list $index [expr {abs($y + $height / 2 - $ty)}]]
  }
  foreach entry [lsort -integer -index 1 $order] {
    lassign $entry index dy
    if {$dy >= $best_distance} {
      break
    }
    set y [lindex $::row_ys $index]
    set top [lindex $::row_ys [expr {$index + [llength $rows] - 1}]]
    if {$top - $y != $height - $::row_height} {
      continue
    }
    foreach segment [dict get $::placeable $y] {
      lassign $segment a b
      if {$b - $a < $width} {
        continue
      }
      set wanted [list [expr {$tx - $width / 2}]]
      foreach area $::taken {
        if {[lindex $area 1] >= $y + $height + [to_dbu $::spacing_um]
            || [lindex $area 3] <= $y - [to_dbu $::spacing_um]} {
          continue
        }
        lappend wanted [expr {[lindex $area 2] + [to_dbu $::spacing_um]}] \
          [expr {[lindex $area 0] - [to_dbu $::spacing_um] - $width}]
      }
      foreach x $wanted {
        set x [expr {min(max($x, $a), $b - $width)}]
        set x [expr {[$::core xMin] + (($x - [$::core xMin] + $::site_width - 1) / $::site_width) * $::site_width}]
        if {$x + $width > $b} {
          continue
        }
        set fits 1
        for {set k 0} {$k < [llength $rows]} {incr k} {
          if {![covered $x [expr {$x + $width}] [lindex $::row_ys [expr {$index + $k}]]]} {
            set fits 0
            break
          }
        }
        if {!$fits || ![clear_of_groups $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
          continue
        }
        set distance [expr {hypot($x + $width / 2 - $tx, $y + $height / 2 - $ty)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $x $y $width $height]
        }
      }
    }
  }
  return $best
}

proc add_group {mix area tx ty} {
  set rows [group_rows [dict get $::masters $mix]]
  set place [find_place $rows $tx $ty]
  if {[llength $place] == 0} {
    utl::error FLW 1015 "No room for a $mix spare group near\
      ([expr {$tx / $::dbu}], [expr {$ty / $::dbu}]) um."
  }
  lassign $place x y width height
  lappend ::taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  lappend ::groups [list $mix $area $rows $x $y [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
}

proc halo_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 1016 "Spare plan names no macro $name."
  }
  set box [$inst getBBox]
  set halo [to_dbu 40]
  return [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Control groups at their macros' edges
set offset [to_dbu 30]
foreach area $areas {
  lassign $area name count place
  set macros [lrange $area 3 end]
  lassign [halo_box [lindex $macros 0]] x0 y0 x1 y1
  switch $place {
    below {set target [list [expr {($x0 + $x1) / 2}] [expr {$y0 - $offset}]]}
    above {set target [list [expr {($x0 + $x1) / 2}] [expr {$y1 + $offset}]]}
    east {set target [list [expr {$x1 + $offset}] [expr {($y0 + $y1) / 2}]]}
    west {set target [list [expr {$x0 - $offset}] [expr {($y0 + $y1) / 2}]]}
    between {
      lassign [halo_box [lindex $macros 1]] a0 b0 a1 b1
      set target [list [expr {($x0 + $x1 + $a0 + $a1) / 4}] [expr {($y0 + $y1 + $b0 + $b1) / 4}]]
    }
    default {utl::error FLW 1017 "Spare area place $place not understood."}
  }
  for {set k 0} {$k < $count} {incr k} {
    add_group control $name {*}$target
  }
}

# Common groups by greedy cover. Each group goes to the candidate place that
# reaches the most samples still out of reach. A point of a row lies within
# 16 um of its nearest sample (half of five rows and of 25 um), so a sample
# counts as reached within 16 um less than the reach, and every point of the
# free rows then lies within the reach of a group's centre.
set reach [to_dbu $reach_um]
set radius [expr {$reach - [to_dbu 16]}]
set candidates {}
foreach sample $samples {
  lassign $sample x y
  set y0 [expr {$y - $row_height / 2}]
  if {[dict exists $placeable $y0] && [covered [expr {$x - [to_dbu 20]}] [expr {$x + [to_dbu 20]}] $y0]} {
    lappend candidates $sample
  }
}
set reaches {}
foreach candidate $candidates {
  lassign $candidate cx cy
  set list {}
  set index 0
  foreach sample $samples {
    lassign $sample x y
    if {abs($y - $cy) <= $radius && hypot($x - $cx, $y - $cy) <= $radius} {
      lappend list $index
    }
    incr index
  }
  lappend reaches $list
}

proc out_of_reach {samples reach} {
  set missed {}
  set index 0
  foreach sample $samples {
    lassign $sample x y
    set near 0
    foreach group $::groups {
      if {hypot($x - [lindex $group 5], $y - [lindex $group 6]) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      dict set missed $index 1
    }
    incr index
  }
  return $missed
}

set missed [out_of_reach $samples $radius]
while {[dict size $missed] > 0} {
  set best -1
  set best_count 0
  set index 0
  foreach list $reaches {
    set count 0
    foreach sample $list {
      if {[dict exists $missed $sample]} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $index
      set best_count $count
    }
    incr index
  }
  if {$best < 0} {
    lassign [lindex $samples [lindex [dict keys $missed] 0]] x y
    utl::error FLW 1020 "No spare group place reaches ([expr {$x / $dbu}], [expr {$y / $dbu}]) um."
  }
  add_group common cover {*}[lindex $candidates $best]
  set missed [out_of_reach $samples $radius]
}

# CELLS
# Every spare is fixed. Gates, ties and their nets are also dont_touch, so that
# no repair, resize, buffering or ECO step changes them. Flops are clocked from
# the tcon_clk root, ahead of every clock gate.
set clock_net [[$block findBTerm tcon_clk] getNet]
set index 0
set cell_count 0
set spares {}
foreach group $groups {
  lassign $group mix area rows x y
  set name [format "spare_g%02d" $index]
  set loads {}
  set resets {}
  set data {}
  set ties {}
  set members {}
  set counts [dict create]
  set row_y $y
  foreach row $rows {
    set orient [dict get $row_orient $row_y]
    set cell_x $x
    foreach master $row {
      regsub {^sg13g2_(.*?)(_[0-9]+)?$} [$master getName] {\1} kind
      dict incr counts $kind
      set inst [odb::dbInst_create $block $master "${name}_${kind}[expr {[dict get $counts $kind] - 1}]"]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      lappend members $inst
      incr cell_x [$master getWidth]
      incr cell_count
      if {[string match sg13g2_tie* [$master getName]]} {
        lappend ties $inst
        continue
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] != "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        if {[$master findMTerm SCD] != "NULL"} {
          if {$pin == "CLK"} {
            $iterm connect $clock_net
            continue
          }
          if {$pin in {SCD SCE}} {
            continue
          }
        }
        if {$pin == "RESET_B"} {
          lappend resets $iterm
        } elseif {$pin == "D"} {
          lappend data $iterm
        } else {
          lappend loads $iterm
        }
      }
    }
    incr row_y $row_height
  }

  # Tie nets, the tie-high first
  set pins [concat $resets $loads $data]
  set tie_index 0
  foreach tie $ties {
    set level [expr {[[$tie getMaster] getName] == "sg13g2_tiehi" ? "hi" : "lo"}]
    set net [odb::dbNet_create $block "${name}_tie_$level$tie_index"]
    [$tie findITerm [expr {$level == "hi" ? "L_HI" : "L_LO"}]] connect $net
    foreach iterm [lrange $pins [expr {$tie_index * $tie_fanout}] [expr {($tie_index + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr tie_index
  }
  lappend spares {*}$members
  utl::info FLW 1018 "$name $mix $area at ([format %.2f [expr {$x / double($dbu)}]],\
    [format %.2f [expr {$y / double($dbu)}]]) um."
  incr index
}
# SUPPLIES
# The grid's global connections come later and skip dont_touch instances, so
# the spares are joined to the supply nets here.
set supplies [dict create]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
  dict set supplies $type $net
}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[dict exists $supplies $type]} {
      $iterm connect [dict get $supplies $type]
    }
  }
}

# DONT TOUCH
# A spare flop's scan input hangs on a register output that the design also
# uses, and the resizer stops (RSZ-3006) rather than buffer a net with a
# dont_touch load. Spare flops therefore keep only their fixed place, and the
# spare check compares their masters at the end.
foreach inst $spares {
  if {[[$inst getMaster] findMTerm SCD] != "NULL"} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [string match "spare_*" [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}
utl::info FLW 1019 "Placed $index spare groups, $cell_count cells."
