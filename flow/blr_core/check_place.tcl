set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_place: PASS $name $detail"
  } else {
    incr failed
    puts "check_place: FAIL $name $detail"
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Every STA warning while the SDC is read counts as an error, so an object
# query that matches nothing fails the check.
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_logged
proc ::sta::sta_warn {id msg} {
  lappend ::sdc_warnings "STA-$id $msg"
  ::sta::sta_warn_logged $id $msg
}
set mode $::env(CHECK_MODE)
set sdc_file $::env([string toupper $mode]_SDC_FILE)
set read_ok [expr {![catch {read_sdc $sdc_file} read_error]}]
if {!$read_ok} {
  lappend ::sdc_warnings $read_error
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_logged ::sta::sta_warn
verdict sdc_$mode [expr {[llength $::sdc_warnings] == 0}] \
  "[file tail $sdc_file]: [llength $::sdc_warnings] warnings [join $::sdc_warnings {; }]"

# Unclocked registers, unconstrained endpoints and loops fail. The other
# categories of check_setup are printed for the record.
set lines {}
set problems [sta::check_timing_cmd 0 0 0 1 1 1 0]
foreach problem $problems {
  lappend lines "[lindex $problem 0] [lrange $problem 1 5]"
}
verdict constrained_$mode [expr {[llength $problems] == 0}] [join $lines {; }]
foreach problem [sta::check_timing_cmd 1 1 1 0 0 0 1] {
  puts "check_place: NOTE $mode [lindex $problem 0] [lrange $problem 1 5]"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] == 10}] "[llength $macros] SRAMs"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set placed [$inst isPlaced]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  set orient [$inst getOrient]
  verdict macro_legal [expr {$placed && $inside && $grid && ($orient == "R0" || $orient == "MX")}] \
    "$name: placed $placed ([$inst getPlacementStatus]), inside core $inside, on grid $grid, $orient"
}
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}
verdict macro_overlap [expr {[llength $overlaps] == 0}] [join $overlaps {; }]

# SUPPLIES
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type != "POWER" && $type != "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $open_pins] == 0}] \
  "$supply_pins supply pins, [llength $open_pins] open [lrange $open_pins 0 9]"
foreach inst $macros {
  set pins {}
  foreach pin {VDD! VDDARRAY! VSS!} {
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm == "NULL" ? "NULL" : [$iterm getNet]}]
    lappend pins "$pin=[expr {$net == "NULL" ? "open" : [$net getName]}]"
  }
  verdict sram_supply [expr {[string first open $pins] < 0}] "[$inst getName] $pins"
}

# Each supply bar of an SRAM (upright Metal4) must carry a via up to the
# Metal5 straps of its own net.
set supply_vias [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via == "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] == "Metal4"} {
        dict lappend supply_vias $net_name [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
          [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      }
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  set mirrored [expr {[$inst getOrient] == "MX"}]
  set counts {}
  set ok 1
  foreach pin {VDD! VDDARRAY! VSS!} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set bars 0
    set joined 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] != "Metal4"} {
          continue
        }
        incr bars
        set x1 [expr {[$box xMin] + [$shape xMin]}]
        set x2 [expr {[$box xMin] + [$shape xMax]}]
        if {$mirrored} {
          set y1 [expr {[$box yMin] + $height - [$shape yMax]}]
          set y2 [expr {[$box yMin] + $height - [$shape yMin]}]
        } else {
          set y1 [expr {[$box yMin] + [$shape yMin]}]
          set y2 [expr {[$box yMin] + [$shape yMax]}]
        }
        set vias [expr {$net == "NULL" || ![dict exists $supply_vias [$net getName]] ? {} : [dict get $supply_vias [$net getName]]}]
        foreach point $vias {
          lassign $point x y
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            incr joined
            break
          }
        }
      }
    }
    lappend counts "$pin $joined/$bars"
    set ok [expr {$ok && $bars > 0 && $joined == $bars}]
  }
  verdict sram_grid $ok "[$inst getName] bars with a via: [join $counts {, }]"
}

# Cells from global placement are not on rows yet, and the grid check then
# covers the straps and the SRAMs only.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set off_row 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ([[$inst getBBox] yMin] - [$core yMin]) % $row_height != 0} {
    incr off_row
  }
}
set grid_args [expr {$off_row > 0 ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net {*}$grid_args} grid_error]}]
  verdict power_grid_$net $grid_ok "$off_row cells off the rows $grid_args [expr {$grid_ok ? "" : $grid_error}]"
}

puts "check_place: $passed passed, $failed failed"
