# SRAM DIODES
# check_antennas takes an SRAM pin as the gate or diffusion area that the
# macro's LEF gives there, and does not see the gates and wire inside the
# macro on the GDS. The LEF puts up to 70 of the limit of 200 into that wire
# alone (ANTENNAMAXAREACAR of A_ADDR[5]), and an SRAM output joins its driver
# only through the macro's own metal. So every SRAM input on a signal or
# clock net gets a diode in a row next to the macro's pin edge, inside the
# halo and straight across from its pin where the row is free, and every
# gate that an SRAM output drives gets one beside it. The router can still
# join a diode only through a higher metal, which leaves the net unguarded.
#
# Pins closer together than a diode's width take the next rows out, three
# rows at most. The halo has no fill, and the NWell of a diode reaches 0.24 um
# past its sides, so two diodes in rows that share an NWell stand either
# within one site of each other or at least three sites apart.
#
# The halo is a placement blockage, in which the detailed placer counts a
# cell as off its rows. Within those three rows the blockage is therefore
# cut into pieces that leave out only the diodes, which are FIRM, so that no
# other cell can enter the halo.
#
# A repair that puts a buffer at an SRAM pin leaves the diode on the far side
# of the buffer, so every stage that repairs after this one calls the
# procedure again. It joins each input diode back to its pin's net and each
# load diode back to its gate's net, gives a new gate its own diode, and
# removes a diode whose net has gone.
proc cut_halo {block macro row_ys diodes diode_width} {
  set halo ""
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] == $macro && ![$blockage isSoft]} {
      set halo $blockage
    }
  }
  if {$halo == ""} {
    utl::error FLW 989 "No halo found around [$macro getName]."
  }
  set box [$halo getBBox]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band_low [tcl::mathfunc::min {*}$row_ys]
  set band_high [expr {[tcl::mathfunc::max {*}$row_ys] + $height}]
  if {$band_low < [$box yMin] || $band_high > [$box yMax]} {
    utl::error FLW 990 "The diode rows of [$macro getName] leave its halo."
  }
  set pieces {}
  if {$band_low > [$box yMin]} {
    lappend pieces [list $x1 [$box yMin] $x2 $band_low]
  }
  if {$band_high < [$box yMax]} {
    lappend pieces [list $x1 $band_high $x2 [$box yMax]]
  }
  foreach y $row_ys {
    set x $x1
    foreach diode [lsort -integer -index 1 [lsearch -all -inline -index 0 -exact $diodes $y]] {
      set left [lindex $diode 1]
      if {$left > $x} {
        lappend pieces [list $x $y $left [expr {$y + $height}]]
      }
      set x [expr {$left + $diode_width}]
    }
    if {$x < $x2} {
      lappend pieces [list $x $y $x2 [expr {$y + $height}]]
    }
  }
  odb::dbBlockage_destroy $halo
  foreach piece $pieces {
    odb::dbBlockage_create $block {*}$piece $macro
  }
}

# The row that shares an NWell with row y
proc pair_row {rows y height} {
  if {[lindex [dict get $rows $y] 0 2] == "R0"} {
    return [expr {$y + $height}]
  }
  return [expr {$y - $height}]
}

# The first site at or right of want where a diode fits in row y and leaves
# no two-site gap to a cell in that row or in the paired one
proc free_place {spans y pair want width site origin} {
  set same {}
  if {[dict exists $spans $y]} {
    set same [dict get $spans $y]
  }
  set other {}
  if {[dict exists $spans $pair]} {
    set other [dict get $spans $pair]
  }
  set gap [expr {2 * $site}]
  set x $want
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [concat $same $other] {
      lassign $span low high
      set high [expr {$origin + (($high - $origin + $site - 1) / $site) * $site}]
      if {$span in $same && $low < $x + $width && $high > $x} {
        set x $high
        set moved 1
      } elseif {$low - ($x + $width) == $gap || $x - $high == $gap} {
        set x [expr {$x + $site}]
        set moved 1
      }
    }
  }
  return $x
}

proc sram_diodes {block} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode_width [$diode_master getWidth]
  set pin_offset 720
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]

  # Rows by their lower edge, and what stands in each. A row cut by a macro
  # has several segments.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set spans {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $rows [$box yMin]] && [$box yMax] - [$box yMin] <= $row_height} {
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  # Load diodes already placed
  set added 0
  set joined 0
  set removed 0
  set loads 0
  set guarded {}
  set count 0
  foreach diode [$block getInsts] {
    set gate_pin [odb::dbStringProperty_find $diode sram_load]
    if {$gate_pin == "NULL"} {
      continue
    }
    incr count
    lassign [$gate_pin getValue] gate_name pin_name
    set gate [$block findInst $gate_name]
    set net NULL
    if {$gate != "NULL"} {
      set net [[$gate findITerm $pin_name] getNet]
    }
    if {$net == "NULL"} {
      odb::dbInst_destroy $diode
      incr removed
      continue
    }
    set pin [$diode findITerm A]
    if {[$pin getNet] != $net} {
      $pin disconnect
      $pin connect $net
      incr joined
    }
    dict set guarded [list $gate_name $pin_name] 1
  }

  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set mbox [$macro getBBox]
    set mid [expr {([$mbox yMin] + [$mbox yMax]) / 2}]

    # The three rows next to each edge, nearest first, that run the macro's
    # whole width
    set near(below) {}
    set near(above) {}
    foreach y [lsort -integer [dict keys $rows]] {
      set whole 0
      foreach segment [dict get $rows $y] {
        lassign $segment low high
        if {$low <= [$mbox xMin] && $high >= [$mbox xMax]} {
          set whole 1
        }
      }
      if {!$whole} {
        continue
      }
      if {$y + $row_height <= [$mbox yMin]} {
        set near(below) [linsert $near(below) 0 $y]
      } elseif {$y >= [$mbox yMax]} {
        lappend near(above) $y
      }
    }
    set near(below) [lrange $near(below) 0 2]
    set near(above) [lrange $near(above) 0 2]
    set placed {}

    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set name "sram_diode_[string map {/ _ [ _ ] {}} [$macro getName]_[[$iterm getMTerm] getName]]"
      set diode [$block findInst $name]
      if {$diode != "NULL"} {
        set pin [$diode findITerm A]
        if {[$pin getNet] != $net} {
          $pin disconnect
          $pin connect $net
          incr joined
        }
        continue
      }

      # The free place nearest straight across from the pin
      set box [$iterm getBBox]
      set side [expr {([$box yMin] + [$box yMax]) / 2 < $mid ? "below" : "above"}]
      set xc [expr {([$box xMin] + [$box xMax]) / 2}]
      set want [expr {[$core xMin] + round(double($xc - $pin_offset - [$core xMin]) / $site_width) * $site_width}]
      set best {}
      foreach y $near($side) {
        set x [free_place $spans $y [pair_row $rows $y $row_height] $want $diode_width $site_width [$core xMin]]
        if {$x + $diode_width <= [$core xMax]
            && ([llength $best] == 0 || $x - $want < [lindex $best 1] - $want)} {
          set best [list $y $x]
        }
      }
      if {[llength $best] == 0} {
        utl::error FLW 987 "No room for a diode at [$macro getName]/[[$iterm getMTerm] getName]."
      }
      lassign $best y x
      set diode [odb::dbInst_create $block $diode_master $name]
      [$diode findITerm A] connect $net
      $diode setOrient [lindex [dict get $rows $y] 0 2]
      $diode setLocation $x $y
      $diode setPlacementStatus FIRM
      dict lappend spans $y [list $x [expr {$x + $diode_width}]]
      dict lappend placed $side [list $y $x]
      incr added
    }
    dict for {side diodes} $placed {
      cut_halo $block $macro $near($side) $diodes $diode_width
    }

    # A diode beside each gate that the macro drives, placed by the caller's
    # legalization
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] != "OUTPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        set gate [$load getInst]
        set key [list [$gate getName] [[$load getMTerm] getName]]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock]
            || [[$gate getMaster] getName] == "sg13g2_antennanp" || [dict exists $guarded $key]} {
          continue
        }
        while {[$block findInst "sram_load_diode_$count"] != "NULL"} {
          incr count
        }
        set diode [odb::dbInst_create $block $diode_master "sram_load_diode_$count"]
        odb::dbStringProperty_create $diode sram_load $key
        [$diode findITerm A] connect $net
        $diode setLocation {*}[$gate getLocation]
        $diode setPlacementStatus PLACED
        dict set guarded $key 1
        incr loads
      }
    }
  }
  global_connect
  utl::info FLW 988 "SRAM diodes: $added at inputs and $loads beside gates placed, $joined joined back, $removed removed."
}
