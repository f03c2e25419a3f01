read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

# CELL COUNT
# Logic cells are all cells but buffers and ties.
set counts [dict create all 0 logic 0 buffers 0 ties 0 registers 0 clock_gates 0 macros 0]
set areas [dict create all 0.0 logic 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  dict incr counts all
  dict set areas all [expr {[dict get $areas all] + $area}]
  switch -glob $name {
    sg13g2_buf_* {dict incr counts buffers; continue}
    sg13g2_tie* {dict incr counts ties; continue}
    sg13g2_*df* {dict incr counts registers}
    sg13g2_*lgcp* {dict incr counts clock_gates}
  }
  dict incr counts logic
  dict set areas logic [expr {[dict get $areas logic] + $area}]
}
puts [format "cell_count: %s: %d cells (%.0f um2), %d without buffers and ties (%.0f um2)" \
  $::env(CHECK_ODB) [dict get $counts all] [dict get $areas all] [dict get $counts logic] [dict get $areas logic]]
puts [format "cell_count: %d buffers, %d ties, %d registers, %d clock gates, %d SRAMs" \
  [dict get $counts buffers] [dict get $counts ties] [dict get $counts registers] \
  [dict get $counts clock_gates] [dict get $counts macros]]
