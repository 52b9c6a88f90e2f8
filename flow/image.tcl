# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
save_image -width 1600 $::env(IMAGE)
