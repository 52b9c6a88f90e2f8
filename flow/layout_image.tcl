# Routed layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Hide the fill and the supply nets so that the cells and signal wires show
save_image -width 1000 \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(IMAGE)
