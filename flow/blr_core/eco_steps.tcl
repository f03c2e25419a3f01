# LEGALIZATION
# Cells that kept their master are locked, so only new and resized cells move.
proc legalize {block masters} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName]
        && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# REROUTE
# Every signal wire is removed and the block is routed again from a fresh
# global route. Placement estimates miss detours, so slew, capacitance and
# fanout are repaired once more on the global routes, with the given margins,
# and the block is then routed globally again.
proc reroute {block masters slew_margin cap_margin} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30 -verbose

  estimate_parasitics -global_routing
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  legalize $block $masters
  global_route -congestion_iterations 30 -verbose
}
