# NEAR-LIMIT GATES
# The antenna repair after detailed routing works to the limit itself, and
# its ratio margin found nothing on a routed database with a pin at 197.4,
# with the global routes read back from the guides. The GDS check reads a
# little more on the same wire than check_antennas does (200.6 against 199.6
# on one gate), and more again at an SRAM pin, whose own wire check_antennas
# leaves out. Every standard-cell input that a layer with no diffusion joined
# yet brings above 90% of its limit therefore gets a diode beside it, placed
# by the caller's legalization, so that its net is routed again with the
# diode. SRAM pins above that are only listed, because their halo has no
# room beside them.
proc margin_diodes {block report} {
  check_antennas -verbose -report_file $report
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

  # Pins over 90% of a gate-area limit
  set near {}
  set pin ""
  set cumulative 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*Cumulative area ratio:\s+(\S+)} $line -> value]} {
      set cumulative $value
    } elseif {[regexp {^\s*Required ratio:\s+(\S+)\s+\(Cumulative area\)} $line -> limit]} {
      if {$limit > 0 && $limit <= 1000 && $cumulative > 0.9 * $limit} {
        dict set near $pin $cumulative
      }
    }
  }
  close $file

  # Gates that already have one
  set guarded {}
  set count 0
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst margin_for]
    if {$property != "NULL"} {
      dict set guarded [$property getValue] 1
      incr count
    }
  }

  set added 0
  dict for {pin ratio} $near {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst == "NULL"} {
      utl::error FLW 979 "Antenna report names an unknown pin $pin."
    }
    if {[[$inst getMaster] isBlock]} {
      utl::warn FLW 978 "SRAM pin $pin at $ratio of its antenna limit, left as it is."
      continue
    }
    if {[dict exists $guarded $pin]} {
      continue
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    while {[$block findInst "margin_diode_$count"] != "NULL"} {
      incr count
    }
    set diode [odb::dbInst_create $block $diode_master "margin_diode_$count"]
    odb::dbStringProperty_create $diode margin_for $pin
    [$diode findITerm A] connect $net
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    dict set guarded $pin 1
    incr added
  }
  global_connect
  utl::info FLW 977 "[dict size $near] pins above 90% of their antenna limit, $added diodes added beside them."
}
