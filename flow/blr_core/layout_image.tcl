read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)

# Batch mode keeps no display settings, so the picture names its own.
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 1000.0}] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE_FILE)
