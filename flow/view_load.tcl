# Load that a timer gives a view's output

# Build a top with the block as its one instance, the clock and the port's bus at top ports
set port $::env(PORT)
set bus [regsub {\[\d+\]$} $port {}]
set top [open $::env(WORK)/view_top.v w]
puts $top "module view_top (input clk, output \[255:0\] data);"
puts $top "  vpa u_block (.clk(clk), .$bus\(data\));"
puts $top "endmodule"
close $top

# Read the cells, the view and the top
foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
}
read_liberty $::env(LIBERTY)
read_verilog $::env(WORK)/view_top.v
link_design view_top

# Time the port's bit with the hand-off load
set bit [regsub {^.*\[(\d+)\]$} $port {\1}]
create_clock -name clk -period 10 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_transition $::env(SLEW) [get_ports clk]
set_output_delay 0 -clock clk [get_ports "data\[$bit\]"]
set_load $::env(LOAD) [get_ports "data\[$bit\]"]
with_output_to_variable text {report_checks -to [get_ports "data\[$bit\]"] -path_delay max -fields {cap} -digits 5}
if {![regexp -line {^\s+([\d.]+)\s+[\d.]+\s+[\d.]+ [\^v] u_block/\S+ \(vpa\)} $text -> load]} {
    error "view load: no load found on u_block/$port in the report"
}
set pin [get_property [get_lib_pins "vpa/$port"] capacitance]
puts [format "view load: %s timed at %.5f pF, the set load %.5f pF and the pin's capacitance %.5f pF" $port $load \
    $::env(LOAD) $pin]
