# a small picture of a placed design, with IMAGE_ODB and IMAGE_PNG set
read_db $::env(IMAGE_ODB)

# the gui draws only once it is shown, so the view runs as its start script
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 3.0 $::env(IMAGE_PNG)
} false
