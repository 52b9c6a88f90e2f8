# Netlist of the placed layout

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)
write_verilog $::env(NETLIST)
