# ============================================================================
# picture.tcl
# Layout picture of a database, without a display
# ============================================================================

# PICTURE_ODB names the database and PICTURE_PNG the picture to write.

read_db $::env(PICTURE_ODB)

proc save_picture {path} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 1600 $path
}

gui::show "save_picture $::env(PICTURE_PNG)" false
