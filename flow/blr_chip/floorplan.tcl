read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_io.lef
read_lef $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
read_lef $::env(CORE_LEF)
read_verilog $::env(CHIP_BUILD)/blr_chip.v
link_design blr_chip

# DIE
# The block's 1,436.4 um plus 40 um of core ring a side plus the pad ring (70 um
# seal ring offset, 70 um bond pad, 180 um pad) gives 2,156.4 um. The die is
# rounded up to 2,180 um, which leaves 24 um for the fan-out wires.
initialize_floorplan -site CoreSite \
  -die_area {0 0 2180 2180} \
  -core_area {360 362.88 1819.68 1818.18}

# TRACKS
# The block's signal pins sit on a 0.48 x 0.42 um grid from its origin, which is
# placed on the same grid here.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -inst_pattern {^u_core$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_core$} -pin_pattern {^VSS$} -ground

# PAD RING
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset 140

# Every pad sits at its centre from the pad ring table, which the block's pin
# placement reads too, so each pad faces its block pin. Rows run west to east
# on the north and south edges and south to north on the east and west edges.
# Every pad gets I/O filler on both sides, because some supply pads break the
# kit's rules where they abut another pad.
set pad_width 80.0
set table [open $::env(PROJECT_DIR)/flow/pad_ring.txt]
foreach line [split [read $table] "\n"] {
  if {[regexp {^(south|east|north|west)\s+(\S+)\s+(\S+)} $line -> side centre instance]} {
    place_pad -row IO_[string toupper $side] -location [expr {$centre - $pad_width / 2.0}] $instance
  }
}
close $table

place_corners sg13g2_Corner

foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*
remove_io_rows
global_connect

# BLOCK
# The block goes on the grid point nearest the centre, (373.92, 371.70) um for its
# 1,432.32 x 1,436.40 um outline. A block larger than the core area inside the
# ring already stops initialize_floorplan (IFP-0002).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster blr_core]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set x [expr {round((2180.0 - $width) / 2.0 / 0.48) * 0.48}]
set y [expr {round((2180.0 - $height) / 2.0 / 0.42) * 0.42}]
place_macro -macro_name u_core -location [list $x $y] -orientation R0 -exact
[$block findInst u_core] setPlacementStatus FIRM

# CORE RING AND STRAPS
# Every TopMetal2 line here is wider than 5 um, so parallel lines keep at least
# 6 um apart (TM2.bR asks 5 um beyond a 50 um run).
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths {12 12} -spacings {6 6} \
  -core_offsets {4 4} -connect_to_pads -connect_to_pad_layers {TopMetal2 TopMetal1}

# The ring reaches the pads' supply rails by TopMetal2 stubs at every pad of the
# east and west edges. A strap of the other net that would meet a stub is cut back
# to the block's outermost pins and never reaches the ring. One strap pair every
# 95 um, on the pad pitch, falls between the stubs.
add_pdn_stripe -grid core -layer TopMetal2 -width 10 -spacing 10 -pitch 95 -offset 32.12 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The block's supply pins are its TopMetal1 straps, joined to the TopMetal2 straps
# above with vias only.
define_pdn_grid -name block -macro -instances u_core -voltage_domains CORE
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}

pdngen

write_db $::env(CHIP_BUILD)/blr_chip_floorplan.odb
