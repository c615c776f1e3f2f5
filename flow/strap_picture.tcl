# Strap track picture

read_db $::env(VENC_DB)
set area $::env(VENC_AREA)

# Draw M7 and its vias alone, supplies included, over a few strap pairs
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/M7" visible true
    gui::set_display_controls "Layers/V6" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -area $area -width 500 $::env(VENC_PICTURE)
} false
puts "venc strap picture: $::env(VENC_PICTURE)"
