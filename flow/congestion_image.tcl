# Routing congestion picture

source [file join [file dirname [info script]] settings.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Route on gcells with the flow's adjustments, since a DEF carries no global routes
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
foreach {layer share} $LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion

# Draw the heat map over the placement
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 1000 $::env(IMAGE)
