# ============================================================================
# save_image.tcl           Picture of a placed or routed database
# ============================================================================

# The display controls work only inside the viewer, which runs off screen
# (QT_QPA_PLATFORM=offscreen). Power, signal wires and fill are hidden, so
# that the blocks, the SRAMs, the standard cells and the clock nets show.
read_db $::env(CHECK_ODB)

set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
}
# um per pixel
set resolution [expr { [info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.2 }]
append view "save_image -resolution $resolution $::env(IMAGE_FILE)"
gui::show $view false
