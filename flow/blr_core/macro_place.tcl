set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# FLOORPLAN SIZES
# A halo of 40 um on every side keeps cells out of the channel mouths, where
# narrower halos between stacked SRAMs have overflowed in global routing.
# On the 1,412 um core the stacks must end above the field buffer. Where the
# lowest SRAMs stood beside it, only two 41 um channels joined the lanes to the
# south and global routing overflowed there and over the field buffer.
set halo 40.0
set edge_gap 40.0           ;# stacks to the west and east core edges
set north_band 80.0         ;# zone receiver, SPI and CSR above the top SRAMs
set south_band 60.0         ;# field buffer capture, with the interpolators beside it
set pin_channel 170.0       ;# between a pin-facing pair: two halos and the bank registers
set back_gap [expr {2 * $halo}]

proc find_sram {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${name}?u_macro" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 901 "No SRAM instance $name in the netlist."
}

# Lower-left x on the site grid and top edge on the row grid.
proc place_sram {name x top orient} {
  upvar core_lx core_lx core_ly core_ly site_width site_width row_height row_height dbu dbu
  set inst [find_sram $name]
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {$core_lx + floor(($x - $core_lx) / $site_width + 1e-6) * $site_width}]
  set top [expr {$core_ly + floor(($top - $core_ly) / $row_height + 1e-6) * $row_height}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round(($top - $height) * $dbu)}]
  $inst setPlacementStatus FIRM
  return [expr {$top - $height}]
}

proc sram_size {name} {
  upvar dbu dbu
  set master [[find_sram $name] getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# SRAM STACKS
# Each stack holds two pin-facing pairs (R0 pins down over MX pins up), with the
# bank registers in the channel between the pins of a pair.
lassign [sram_size zone_bank0] bank_width
set west_x [expr {$core_lx + $edge_gap}]
set east_x [expr {$core_ux - $edge_gap - $bank_width}]

foreach {prefix x} [list zone_bank $west_x psum_bank $east_x] {
  set top [expr {$core_uy - $north_band}]
  set bottom [place_sram ${prefix}0 $x $top R0]
  set bottom [place_sram ${prefix}1 $x [expr {$bottom - $pin_channel}] MX]
  set bottom [place_sram ${prefix}2 $x [expr {$bottom - $back_gap}] R0]
  place_sram ${prefix}3 $x [expr {$bottom - $pin_channel}] MX
}

# CENTRE SRAMS
# The tap memory faces the lanes below it, the field buffer faces the output logic.
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
lassign [sram_size tap_mem] tap_width tap_height
place_sram tap_mem [expr {$centre_x - $tap_width / 2.0}] [expr {$core_uy - $north_band}] R0
lassign [sram_size field_buf] field_width field_height
place_sram field_buf [expr {$centre_x - $field_width / 2.0}] \
  [expr {$core_ly + $south_band + $field_height + $row_height}] R0
