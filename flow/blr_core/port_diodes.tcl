# INPUT PORT DIODES
# The block's antenna repair sees only its own wires, and the chip adds up to
# 600 um of route from the pad to each input pin. Every input port therefore
# gets one diode at the core edge next to its pin, so that the route from the
# pin reaches it on the pin's own layer, and the abstract then reports that
# diode's area at the pin. A port that already has one is left.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0
      || "sg13g2_antennanp" in [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]} {
    continue
  }
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 1440)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 3780)}]
  set diode [odb::dbInst_create $block $diode_master "port_diode_[string map {[ _ ] {}} [$bterm getName]]"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend added $diode
}
global_connect

# Only the diodes move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 985 "[llength $added] input ports got a diode."
