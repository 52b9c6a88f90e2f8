# Design setup

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS

# Read the kit
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

# Read the design
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

# Read the mode and stop on any warning, such as a pattern that matches nothing
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_warnings [regexp -all -inline -line {^\[WARNING .*$} [utl::teeStringEnd]]
if {[llength $sdc_warnings]} {
    error "$::env(SDC) does not apply cleanly: [join $sdc_warnings {; }]"
}

# Set wire values and cells
source $::env(PLATFORM_DIR)/setRC.tcl
set_cut_resistance
set_dont_use $DONT_USE
