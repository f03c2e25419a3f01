source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) 2_floorplan.sdc
estimate_parasitics -placement
set stage [file rootname $::env(REPORT_ODB)]
set report $::env(REPORTS_DIR)/${stage}_timing.rpt

# TIMING AT THE SLOW CORNER
tee -file $report {report_tns -max}
tee -append -file $report {report_wns -max}
tee -append -file $report {report_worst_slack -max}
tee -append -file $report {report_worst_slack -min}
tee -append -file $report {report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_design_area}

# PICTURES
# Batch mode keeps no display settings, so each picture names its own.
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 1200.0}]
save_image -resolution $resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(REPORTS_DIR)/${stage}_layout.png
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(REPORTS_DIR)/${stage}_rudy.png
