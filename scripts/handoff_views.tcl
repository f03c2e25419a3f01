read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
set out $::env(HANDOFF_OUT)

# NETLISTS
# The netlist for timing and simulation leaves out fill, decap, tap and pad spacer cells, bond pads and supply
# pads. Antenna diodes stay in it, because the SPEF names their pins and their capacitance loads the nets.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins [lsearch -all -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]
    if {![llength $signal_pins] || [regexp {SPACER|COVER|WELLTAP|ENDCAP|FEEDTHROUGH|RING} [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pg.v

# PARASITICS
# adjust_rc scales the extracted values, not the last adjusted ones, so each corner gives its own factor.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach {corner factor} [string map {: " "} $::env(HANDOFF_RC_CORNERS)] {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $out/${design}_$corner.spef
}
