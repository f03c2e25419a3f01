source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)

# The views take the functional constraints without a driver on the clock
# ports, because the model would add that driver's delay to every arc.
set ::clock_tree_built 1
set ::timing_view 1
source $::env(FUNC_SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
