# Spare cell picture

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Highlight the spares and show cells and macros without wires.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
select -type Inst -name spare_* -highlight 0
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
