read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Display controls work only inside the window, so the drawing runs there.
# It shows the cells and macros under the layers named in PICTURE_LAYERS (the
# M6 straps by default, which give the scale).
set layers M6
if {[info exists ::env(PICTURE_LAYERS)]} {
  set layers $::env(PICTURE_LAYERS)
}
set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set drawing {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  foreach layer $layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Blockages/*" visible false
  save_image -width $width $::env(PLACED_IMAGE)
}
gui::show $drawing false
