set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follows a net back through buffers to the register that drives it.
proc driving_register {net} {
  while {$net != "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm SCD] != "NULL"} {
      return $inst
    }
    if {![string match "sg13g2_buf_*" [$master getName]]} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# The net behind a port's input buffer, where the port has one.
proc buffered_input {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm == "NULL"} {
    utl::error FLW 920 "No port $port_name."
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Traces a clock pin back to its port through buffers, inverters, clock gates
# and the functional side of the clock muxes. Returns the port and the number
# of inversions on the way.
proc clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      switch -glob $master {
        sg13g2_buf_* {set next [[$inst findITerm A] getNet]}
        sg13g2_inv_* {set next [[$inst findITerm A] getNet]; incr inversions}
        sg13g2_slgcp_* {set next [[$inst findITerm CLK] getNet]}
        sg13g2_mux2_* {set next [[$inst findITerm A0] getNet]}
      }
    }
    set net $next
  }
  return [list none $inversions]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders registers in bands of 30 um from north to south, alternating in x.
proc serpentine {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {-($y / $band)}]
    lappend keyed [list $entry $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

# SCAN REGISTERS
set chain_count $::env(SCAN_CHAINS)
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "lum_data\[$chain\]"]
  set tail [driving_register [$port getNet]]
  if {$tail == "NULL"} {
    utl::error FLW 921 "No scan register drives lum_data\[$chain\]."
  }
  lappend tails $tail
}

set zone_pool {}
set pool {}
set domains [dict create]
set falling [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] == "NULL" || [lsearch -exact $tails $inst] >= 0} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] port inversions
  dict set domains $inst $port
  dict set falling $inst [expr {$inversions % 2}]
  set entry [list $inst {*}[centre $inst]]
  if {$port == "zone_clk"} {
    lappend zone_pool $entry
  } else {
    lappend pool $entry
  }
}
set total [expr {[llength $zone_pool] + [llength $pool] + $chain_count}]
utl::info FLW 922 "Stitching $total scan registers into $chain_count chains,\
  [llength $zone_pool] of them in the zone clock domain."
if {[llength $zone_pool] < $chain_count} {
  utl::error FLW 925 "Too few zone clock registers to start $chain_count chains."
}

# CHAIN ORDER
# The scan inputs are zone port pins, so every chain starts in the zone clock
# domain and then enters the core domain, which the functional constraints
# relate to both other domains. Chain i then takes the i-th of equal vertical
# strips of the other registers, west to east, and ends on its output register.
# SPI registers stay together, behind at least one core register so that no
# zone to SPI path is made, with the falling-edge ones first.
set band [expr {round(30.0 * $dbu)}]
set zone_pool [lsort -integer -index 1 $zone_pool]
set pool [lsort -integer -index 1 $pool]
set chains {}
set zone_taken 0
set pool_taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set zone_end [expr {($chain + 1) * [llength $zone_pool] / $chain_count}]
  set zone_part [serpentine [lrange $zone_pool $zone_taken [expr {$zone_end - 1}]] $band]
  set zone_taken $zone_end
  set length [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
  set pool_end [expr {$pool_taken + $length - [llength $zone_part] - 1}]
  set strip [serpentine [lrange $pool $pool_taken [expr {$pool_end - 1}]] $band]
  set pool_taken $pool_end

  # A synchronizer's first stage never heads a chain.
  set heads {}
  set rest {}
  foreach entry $zone_part {
    if {[llength $heads] == 0 && ![string match "*stage1*" [[lindex $entry 0] getName]]} {
      lappend heads [lindex $entry 0]
    } else {
      lappend rest [lindex $entry 0]
    }
  }
  set order [concat $heads $rest]

  set spi_falling {}
  set spi_rising {}
  set spi_at -1
  foreach entry $strip {
    set inst [lindex $entry 0]
    if {[dict get $domains $inst] == "spi_sclk"} {
      if {$spi_at < 0} {
        set spi_at [llength $order]
      }
      if {[dict get $falling $inst]} {
        lappend spi_falling $inst
      } else {
        lappend spi_rising $inst
      }
    } else {
      lappend order $inst
    }
  }
  if {$spi_at >= 0} {
    set spi_at [expr {max($spi_at, [llength $heads] + [llength $rest] + 1)}]
    set order [linsert $order $spi_at {*}$spi_falling {*}$spi_rising]
  }
  lappend chains [concat $order [list [lindex $tails $chain]]]
}
if {$pool_taken != [llength $pool]} {
  utl::error FLW 926 "Chain split left [expr {[llength $pool] - $pool_taken}] registers out."
}

# STITCHING
set enable [buffered_input scan_en]
set wire_length 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set source [buffered_input "zone_data\[$chain\]"]
  set previous "NULL"
  set index 0
  foreach inst [lindex $chains $chain] {
    foreach pin {SCD SCE} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] != "NULL"} {
        $iterm disconnect
      }
    }
    [$inst findITerm SCD] connect $source
    [$inst findITerm SCE] connect $enable
    if {$previous != "NULL"} {
      lassign [centre $previous] x0 y0
      lassign [centre $inst] x1 y1
      set wire_length [expr {$wire_length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set output [$inst findITerm Q]
    set source [$output getNet]
    if {$source == "NULL"} {
      set source [odb::dbNet_create $block "scan_chain${chain}_$index"]
      $output connect $source
    }
    set previous $inst
    incr index
  }
  utl::info FLW 923 "Chain $chain: [llength [lindex $chains $chain]] registers from\
    [[lindex [lindex $chains $chain] 0] getName] to [$previous getName]."
}
utl::info FLW 924 "Scan wiring by Manhattan distance: [format %.0f [expr {$wire_length / double($dbu)}]] um."

# Buffers from timing-driven placement come without supply connections.
global_connect
