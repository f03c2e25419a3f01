# The block's floorplan has its final outline, pins and TopMetal1 straps, which is
# all the chip needs until the routed views exist.
read_db $::env(CHIP_BUILD)/abstract/blr_core_floorplan.odb
write_abstract_lef -bloat_occupied_layers $::env(CHIP_BUILD)/abstract/blr_core.lef
