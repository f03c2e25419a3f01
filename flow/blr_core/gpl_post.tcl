set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# OUTPUT REGISTERS
# The luminance bus leaves its registers with less than half a cycle to the
# pins, while the registers' own inputs have the whole cycle. The placer
# pulled eight of the east edge's output registers to the interpolators, up to
# 800 um short of their pins, and the bus kept 0.76 ns of setup slack at
# slow. Each output register therefore starts next to its pin, and the
# detailed placer legalizes it there. So do the buffers that the timing-driven
# placer put between the register and the pin at the register's old place,
# which otherwise leave a detour of twice that distance.
set margin [expr {round(5.0 * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match "lum_data*" [$bterm getName]] && [$bterm getName] != "lum_valid"} {
    continue
  }
  set net [$bterm getNet]
  set register "NULL"
  set buffers {}
  while {$register == "NULL" && $net != "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      break
    }
    if {[[$driver getMaster] findMTerm SCD] != "NULL"} {
      set register $driver
    } elseif {[string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
      lappend buffers $driver
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$register == "NULL"} {
    utl::error FLW 952 "No output register found for [$bterm getName]."
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  foreach inst [concat $register $buffers] {
    $inst setLocation $x $y
  }
  incr moved
}
utl::info FLW 953 "$moved output registers moved next to their pins."

source $::env(BLOCK_DIR)/scan_stitch.tcl
