# usage: QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit scripts/congestion_picture.tcl
#   with PICTURE_DB, PICTURE_PNG and the level's MIN_ROUTING_LAYER, MAX_ROUTING_LAYER and
#   ROUTING_ADJUSTMENT set, and ROUTING_LAYER_ADJUSTMENTS where the level gives one
read_db $::env(PICTURE_DB)

# the database keeps no routing grid, so global routing runs again, with the ten rounds that
# the run records quote
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers $::env(ROUTING_ADJUSTMENT)
if { [info exists ::env(ROUTING_LAYER_ADJUSTMENTS)] } {
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_iterations 10 -allow_congestion

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# about 500 pixels along the longer side
set resolution [expr { max($width, $height) / 500.0 }]
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
save_image -area [list 0 0 $width $height] -resolution $resolution $::env(PICTURE_PNG)
