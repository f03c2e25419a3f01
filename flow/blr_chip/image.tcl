read_db $::env(IMAGE_ODB)

gui::show {
  gui::set_display_controls "Misc/Instances/names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
} false
