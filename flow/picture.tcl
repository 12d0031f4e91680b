read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Display controls work only inside the window, so the drawing runs there.
# It shows the cells and macros under the M6 straps, which give the scale.
set drawing {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Blockages/*" visible false
  save_image -width 800 $::env(PLACED_IMAGE)
}
gui::show $drawing false
