# Routed layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Hide the fill and the supply straps so that the cells and signal wires show
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 1000 $::env(IMAGE)
