set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "utilization: PASS $name $detail"
  } else {
    incr failed
    puts "utilization: FAIL $name $detail"
  }
}

# A missing input or a tool error still ends with the count, as a failure.
set status [catch {
  set odb $::env(UTILIZATION_ODB)
  set bound $::env(UTILIZATION_BOUND)
  if {![file isfile $odb]} {
    error "no database $odb"
  }
  read_db $odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set square_um [expr {double($dbu) * $dbu}]

  # CELL AREA
  # Fill and decap cells are spacers in the kit's LEF. Taps and end caps are left out too, and
  # antenna diodes count as cells.
  set cell_area 0.0
  set sram_area 0.0
  set left_out_area 0.0
  set cells 0
  set srams 0
  set spare_area 0.0
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $square_um}]
    set type [$master getType]
    if {[$master isBlock]} {
      set sram_area [expr {$sram_area + $area}]
      incr srams
    } elseif {[$master isFiller] || $type == "CORE_WELLTAP" || [string match "ENDCAP*" $type]
              || [string match "sg13g2_decap_*" [$master getName]]} {
      set left_out_area [expr {$left_out_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match "spare_*" [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spares
      }
    }
  }

  # UTILIZATION
  set core [$block getCoreArea]
  set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $square_um}]
  set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
  puts "utilization: [file tail $odb]"
  puts [format "utilization: %-22s %8d %12.0f um2" "standard cells" $cells $cell_area]
  puts [format "utilization: %-22s %8d %12.0f um2" "SRAMs" $srams $sram_area]
  puts [format "utilization: %-22s %8s %12.0f um2" "fill, decap and taps" "" $left_out_area]
  puts [format "utilization: %-22s %8s %12.0f um2" "core" "" $core_area]
  puts [format "utilization: %-22s %8d %12.0f um2, %.2f%% without them" "spares among the cells" $spares $spare_area \
    [expr {100.0 * ($cell_area - $spare_area + $sram_area) / $core_area}]]
  verdict utilization [expr {$cells > 0 && $utilization <= $bound}] \
    [format "%.2f%% of the core, bound %.2f%%" $utilization $bound]
} message]
if {$status} {
  verdict run 0 $message
}

puts "utilization: $passed passed, $failed failed"
if {$failed || !$passed} {
  exit 1
}
