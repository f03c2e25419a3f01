# Run as: openroad -exit scripts/check_signal_layers.tcl with LAYERS_ODB set, and LAYERS_BAD=1 to plant
# a TopMetal1 wire first, which the check must then report.
read_db $::env(LAYERS_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set passed 0
set failed 0

proc verdict {ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "signal_layers: PASS $text"
  } else {
    incr failed
    puts "signal_layers: FAIL $text"
  }
}

# PLANTED FAULT
if {[info exists ::env(LAYERS_BAD)] && $::env(LAYERS_BAD)} {
  set net [odb::dbNet_create $block planted_top_metal]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer TopMetal1] ROUTED
  $encoder addPoint 1000000 1000000
  $encoder addPoint 1100000 1000000
  $encoder end
}

# SIGNAL WIRES
# Every segment and via of every signal net, decoded from the stored wire.
set decoder [odb::dbWireDecoder]
set nets 0
set high_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL"} {
    continue
  }
  incr nets
  set highest ""
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      set highest [$layer getName]
    }
  }
  if {$highest != ""} {
    verdict 0 "net [$net getName] has wiring on $highest"
    incr high_nets
  }
}
verdict [expr {$nets > 0}] "$nets signal nets with wiring read"
verdict [expr {$high_nets == 0}] "$high_nets signal nets with wiring above Metal5"

# PORTS
# A port above Metal5 must be a bond pad: its pin lies inside a bond pad cell.
set pads {}
foreach inst [$block getInsts] {
  if {[string match bondpad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getBBox]
  }
}
set high_ports 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] <= $top_level} {
        continue
      }
      incr high_ports
      set inside 0
      foreach pad $pads {
        if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] && [$box yMin] >= [$pad yMin]
            && [$box yMax] <= [$pad yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        verdict 0 "port [$bterm getName] has a pin on [[$box getTechLayer] getName] outside every bond pad"
      }
    }
  }
}
puts "signal_layers: $high_ports port pins above Metal5, [llength $pads] bond pads"
puts "signal_layers: $passed passed, $failed failed"
