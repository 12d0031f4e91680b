# congestion map of a placed block: the block is routed globally with the
# layers and adjustments of the flow (KIT_ROUTE), and the routing congestion
# heat map is drawn over the macros and cells
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
source $::env(KIT_ROUTE)
# routed inside the window, where the heat map takes the router's data
set drawing {
  global_route -allow_congestion
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  save_image -width $::env(PICTURE_WIDTH) $::env(CONGESTION_IMAGE)
}
gui::show $drawing false
