# ============================================================================
# layout_image.tcl
# Placement and congestion pictures from a DEF
# ============================================================================

foreach lef $::env(RACON_LEFS) {
  read_lef $lef
}
read_def $::env(RACON_DEF)

# The whole die is named, as the view of a session without a window has
# no size of its own.
set die [[ord::get_db_block] getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set area [list 0 0 $die_width $die_height]
set resolution [expr { $die_width / 1800.0 }]

# Placement
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Layers/TopVia1" visible false
gui::set_display_controls "Layers/TopVia2" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution $resolution $::env(RACON_PNG)

# Estimated routing demand of the placed nets
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -resolution $resolution [file rootname $::env(RACON_PNG)]_congestion.png
exit
