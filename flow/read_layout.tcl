# Layout database from a DEF

source [file join [file dirname [info script]] settings.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(INPUT_DEF)
write_db $::env(OUTPUT_DB)
