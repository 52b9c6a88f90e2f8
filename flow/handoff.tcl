# Block abstract and netlist

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS

# Read the kit and the final layout
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_db $::env(INPUT_DB)

# Write the abstract with every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF)/vpa.lef
puts "abstract written to $::env(HANDOFF)/vpa.lef"

# Write the netlist without the fill cells, which carry no logic
write_verilog -remove_cells $FILL_CELLS $::env(HANDOFF)/vpa.v
puts "netlist written to $::env(HANDOFF)/vpa.v"
