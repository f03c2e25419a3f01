proc eco_route {block nets} {
  source $::env(FASTROUTE_TCL)
  set touched {}
  foreach net $nets {
    dict set touched $net 1
  }

  # WIRE CHECK
  # extract_parasitics rewrites every wire of the block as ordered trees, with
  # junctions, shorts and pin records and without the patches. The detailed
  # router cannot read such wires back. It joins a point extension to the
  # wrong point and stops (DRT-1010, non-orthogonal wire), and the other
  # wires come back with some 230,000 shorts, spacing and area errors.
  # Extraction for an ECO must therefore run in another session.
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire == "NULL"} {
      continue
    }
    for {set index 0} {$index < [$wire length]} {incr index} {
      if {([$wire getOpcode $index] & 31) in {1 2 9 10}} {
        utl::error FLW 987 "Net [$net getName] has a wire ordered by extraction."
      }
    }
  }

  # GLOBAL ROUTE
  # On a routed block the global router takes only the nets without a wire.
  foreach net $nets {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -verbose

  # NON-DEFAULT RULES
  # The detailed router reads a clock net's wire back without its tapers and
  # holds the pin vias to the rule's double spacing. That gives some 700
  # spacing errors to the supply pins, which check_drc does not report and
  # the router hardly clears. The rules are therefore taken off the untouched
  # nets while routing. Their wires are kept and put back, because the router
  # writes them again without the rule records.
  set rules {}
  set kept {}
  foreach net [$block getNets] {
    if {[dict exists $touched $net] || [$net getNonDefaultRule] == "NULL"} {
      continue
    }
    dict set rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
    if {[$net getWire] != "NULL"} {
      set wire [odb::dbWire_create $block]
      $wire append [$net getWire]
      dict set kept $net $wire
    }
  }

  # DETAILED ROUTE
  # Antennas are repaired as in the flow's routing step, while the rules are
  # still lifted, five rounds at most, since three have left a net over the
  # limit.
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
  set iterations 0
  while {[check_antennas] && $iterations < 5} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
    incr iterations
  }
  set violations [drt::detailed_route_num_drvs]

  # RULES AND KEPT WIRES
  # A kept wire goes back only where the new one has the same records once the
  # rule records (opcode 3) and the default width flag (64) of the points are
  # left out. The rules' widths equal the defaults.
  dict for {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  set rerouted 0
  dict for {net wire} $kept {
    set old {}
    set new {}
    foreach {source records} [list $wire old [$net getWire] new] {
      for {set index 0} {$index < [$source length]} {incr index} {
        set opcode [$source getOpcode $index]
        if {($opcode & 31) in {4 5 6}} {
          set opcode [expr {$opcode & ~64}]
        }
        if {($opcode & 31) != 3} {
          lappend $records "$opcode:[$source getData $index]"
        }
      }
    }
    if {$old eq $new} {
      odb::dbWire_destroy [$net getWire]
      $wire attach $net
    } else {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  utl::info FLW 986 "[llength $nets] nets routed again, [dict size $kept] wires with rules kept, $rerouted of them rerouted."

  if {$violations > 0} {
    utl::error FLW 988 "ECO detailed route left $violations violations."
  }
  if {![design_is_routed]} {
    utl::error FLW 989 "ECO route left nets unrouted."
  }
}
