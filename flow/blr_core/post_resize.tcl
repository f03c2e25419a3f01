# TEST MODE NET
# Repair leaves nets under case analysis alone, so the test_mode fanout is
# buffered here, at most eight loads to a buffer, each buffer at its loads.
# insert_buffer crashed on this net, so the buffers are made in the database.
set block [ord::get_db_block]
set net [[$block findBTerm test_mode] getNet]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set loads {}
foreach iterm [$net getITerms] {
  set box [[$iterm getInst] getBBox]
  lappend loads [list $iterm [$box xMin] [$box yMin]]
}
set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
set index 0
for {set first 0} {$first < [llength $loads]} {incr first 8} {
  set group [lrange $loads $first [expr {$first + 7}]]
  set buffer [odb::dbInst_create $block $master "test_mode_buffer$index"]
  set fanout [odb::dbNet_create $block "test_mode_fanout$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $fanout
  set x 0
  set y 0
  foreach load $group {
    lassign $load iterm load_x load_y
    $iterm disconnect
    $iterm connect $fanout
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  incr index
}
utl::info FLW 930 "Buffered [llength $loads] test_mode loads with $index buffers."

# Buffers from repair come without supply connections.
global_connect
