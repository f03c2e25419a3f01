set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo 40.0

# HALOS
# Hard placement blockages, clipped to the core, serve as the halos. They are
# made after the macro placer, which counts an SRAM inside its own blockage
# twice and then finds no room for the cells on the 1,412 um core (MPL-0065).
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  set x1 [expr {max([$box xMin] - $margin, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $margin, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $margin, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $margin, [$core yMax])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2 $inst
  utl::info FLW 902 "[$inst getName] [$inst getOrient] at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])"
}
