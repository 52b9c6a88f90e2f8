# Routing congestion picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Draw the wire demand by region (RUDY) over the macros, since a DEF carries no global routes
save_image -width 1000 \
    -display_option {{Nets/Signal} false} \
    -display_option {{Instances/StdCells/*} false} \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $::env(IMAGE)
