# SCAN FLOPS
# Flops are replaced by scan flops here, ahead of the power grid, because
# scan_replace crashes once the grid is built. The chains are stitched after
# global placement.
proc count_flops {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set plain_flops [count_flops "sg13g2_df*"]
scan_replace
set scan_flops [count_flops "sg13g2_sdf*"]
set left_plain [count_flops "sg13g2_df*"]
utl::info FLW 910 "Scan replacement: $plain_flops flops before, $scan_flops scan flops and $left_plain plain flops after."
if {$left_plain > 0} {
  utl::error FLW 911 "$left_plain flops have no scan equivalent."
}
