# usage: QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit scripts/layout_picture.tcl
#   with PICTURE_DB and PICTURE_PNG set
read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# about 900 pixels along the longer side
set resolution [expr { max($width, $height) / 900.0 }]
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [list 0 0 $width $height] -resolution $resolution $::env(PICTURE_PNG)
