set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# PAD RING
# The chip places the block on the grid point nearest the middle of its die, so
# each pad's centre is known in the block's coordinates.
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
set origin_x [expr {round(($chip_die - $die_ux) / 2.0 / 0.48) * 0.48}]
set origin_y [expr {round(($chip_die - $die_uy) / 2.0 / 0.42) * 0.42}]

# PINS
# Each signal pin faces its pad, so the chip's wire crosses the channel
# straight. Pins near a corner keep 20 um from it. Pins on the north and south
# edges take Metal4, those on the east and west edges Metal3, each centred on
# a routing track.
set corner_margin 20.0
set placed 0
foreach pad $pads {
  lassign $pad side centre net
  if {[$block findBTerm $net] == "NULL"} {
    continue
  }
  if {$side == "south" || $side == "north"} {
    set offset [expr {min(max($centre - $origin_x, $corner_margin), $die_ux - $corner_margin)}]
    set x [expr {round($offset / 0.48) * 0.48}]
    set y [expr {$side == "south" ? 0.0 : $die_uy}]
    place_pin -pin_name $net -layer Metal4 -location [list $x $y] -pin_size {0.30 1.00} \
      -force_to_die_boundary
  } else {
    set offset [expr {min(max($centre - $origin_y, $corner_margin), $die_uy - $corner_margin)}]
    set x [expr {$side == "west" ? 0.0 : $die_ux}]
    set y [expr {round($offset / 0.42) * 0.42}]
    place_pin -pin_name $net -layer Metal3 -location [list $x $y] -pin_size {1.00 0.30} \
      -force_to_die_boundary
  }
  incr placed
}
utl::info FLW 951 "$placed pins placed facing their pads."
