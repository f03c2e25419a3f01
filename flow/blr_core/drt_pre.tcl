# DECAPS
# Decap cells take every gap in the rows that they fit, before detailed
# routing, because placed afterwards as fill they break the Metal1 spacing
# rules. They add Activ and GatPoly where the kit's fill cells have little,
# which the chip needs for its global density (AFil.g, GFil.g). The filler
# placer stops on a gap that decaps alone cannot fill, so the plain fill cells
# go in with them and come out again: the antenna repair after detailed
# routing needs those gaps for its diodes, and the flow's fill step takes them
# back afterwards.
set block [ord::get_db_block]
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_fill_1 sg13g2_fill_2}} {
    odb::dbInst_destroy $inst
  }
}
global_connect
check_placement -verbose
