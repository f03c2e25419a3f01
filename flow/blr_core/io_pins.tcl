set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {$die_ux / 2.0}]
set centre_y [expr {$die_uy / 2.0}]
set pitch 50.0

# Pins on the north and south edges take Metal4, those on the east and west
# edges Metal3, each centred on a routing track.
proc place_edge_pin {name side offset} {
  upvar die_ux die_ux die_uy die_uy
  if {$side == "south" || $side == "north"} {
    set x [expr {round($offset / 0.48) * 0.48}]
    set y [expr {$side == "south" ? 0.0 : $die_uy}]
    place_pin -pin_name $name -layer Metal4 -location [list $x $y] -pin_size {0.30 1.00} \
      -force_to_die_boundary
  } else {
    set x [expr {$side == "west" ? 0.0 : $die_ux}]
    set y [expr {round($offset / 0.42) * 0.42}]
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.00 0.30} \
      -force_to_die_boundary
  }
}

# SOUTH
# TCON inputs and the luminance outputs, with the clock in the middle of the edge
set south {tcon_frame_start tcon_line_start tcon_clk lum_clk lum_valid}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend south "lum_data\[$bit\]"
}
set index 0
foreach name $south {
  place_edge_pin $name south [expr {$centre_x + ($index - 2) * $pitch}]
  incr index
}

# EAST
# Upper luminance bits on the southern part of the edge, bottom to top
for {set bit 10} {$bit < 20} {incr bit} {
  place_edge_pin "lum_data\[$bit\]" east [expr {100.0 + ($bit - 10) * $pitch}]
}

# NORTH
set north {zone_clk zone_valid}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend north "zone_data\[$bit\]"
}
set index 0
foreach name $north {
  place_edge_pin $name north [expr {$centre_x + ($index - 4.5) * $pitch}]
  incr index
}

# WEST
# SPI next to the registers in the north-west corner, test controls mid-edge
set index 0
foreach name {spi_sclk spi_cs_n spi_mosi spi_miso} {
  place_edge_pin $name west [expr {$die_uy - 150.0 - $index * $pitch}]
  incr index
}
set index 0
foreach name {rst_n test_mode scan_en} {
  place_edge_pin $name west [expr {$centre_y + (1 - $index) * $pitch}]
  incr index
}
