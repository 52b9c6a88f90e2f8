# Flow settings

# Setup
set THREADS 4

# Resistance per cut from the kit's technology LEF, which extraction reads from the database. The
# platform's wire values set a tenth of it (2 ohm for 20), and the LEF itself has Via3's commented out,
# so every script sets these once the platform's values are in.
set CUT_RESISTANCE {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
proc set_cut_resistance {} {
    foreach {layer ohms} $::CUT_RESISTANCE {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}
# Keep the nets between the data ports and their port buffers free of hold cells, so that every port
# stays driven or loaded by its buffer. Hold chains behind the east port buffers made the timing view's
# clock-to-output up to 17 ps off the layout's.
proc keep_port_nets {keep} {
    set nets {}
    foreach port [get_ports *] {
        if {[get_name $port] == $::CLOCK_PORT} continue
        foreach net [get_nets -quiet -of_objects $port] {
            lappend nets $net
        }
    }
    if {$keep} {
        set_dont_touch $nets
    } else {
        unset_dont_touch $nets
    }
}

set SITE CoreSite
set SIGNAL_LAYERS Metal2-Metal5
set CLOCK_LAYERS Metal2-Metal5
set DONT_USE {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_dl* sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set MACRO_MASTERS {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
}

# Floorplan
set SCAN_SWAP {sg13g2_dfrbpq_1}
set SCAN_CELL sg13g2_sdfrbpq_1
set CORE_UTILIZATION 0.52
set CORE_ASPECT 1.5
set CORE_WIDTH 1820.16
set CORE_HEIGHT 1217.16
set CORE_MARGIN_X 4.8
set CORE_MARGIN_Y 3.78
set TRACK_PITCH_X 0.48
set TRACK_PITCH_Y 0.42
set WEST_COLUMN 90
set WALL_WIDTH 800
set WALL_PAIRS {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}
set NORTH_MACRO RM_IHPSG13_1P_256x48_c2_bm_bist
set SOUTH_MACRO RM_IHPSG13_1P_256x32_c2_bm_bist
# Rows between the wall's east face and the array's north and south macros
set ARRAY_MACRO_GAP 0
set CHANNEL 80
set PAIR_GAP 20
set PIN_HALO 10
set CHANNEL_DENSITY 40
set PIN_LAYER Metal3

# Power grid
set RAIL_WIDTH 0.44
set MACRO_STRAP_WIDTH 2.0
set MACRO_STRAP_PITCH 20.0
set TOP_STRAP_WIDTH 4.0
set TOP_STRAP_PITCH 75.6

# Placement
set PLACE_DENSITY 0.60
# Highest share of the core that cells and macros take after placement and routing
set MAX_UTILIZATION 0.60
set MACRO_SIDE_HALO 2.0
set STRIP_DENSITY 20
set WEST_COLUMN_DENSITY 0
set PLACE_SEED 1
set SCAN_CHAINS 8
set RESET_PORT rst_n
set TEST_PORTS {scan_en test_mode}
set PORT_BUFFER sg13g2_buf_4
set SETUP_MARGIN 0.0

# Spare cells
# Four of the groups go to the east port before the rest are shared out, because ECO 2 took most of its
# spares and those of its neighbours, and one to the west port, whose input buffers run the whole west
# edge.
set SPARE_GROUPS 56
set SPARE_MIN_GROUPS 2
set SPARE_EXTRA_GROUPS {east 4 west 1}
# Whole groups added where logic lies beyond the flop distance of every group, at most this many
set SPARE_FLOP_COVER_GROUPS 3
set SPARE_COVER_GROUPS 12
set SPARE_COVER_RADIUS 125
set SPARE_GROUP {
    sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
    sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_nand3_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_dlygate4sd3_1
    sg13g2_sdfrbpq_1
}
set SPARE_COVER_GROUP {
    sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
    sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_nand3_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_dlygate4sd3_1
}
set SPARE_TIE_LOW sg13g2_tielo
set SPARE_TIE_HIGH sg13g2_tiehi
set SPARE_TIE_FANOUT 8
# The east face of the memory wall, where the router's map peaks, and channel C, which carries the
# clock trunk to the west column
set SPARE_KEEPOUT {700 400 1100 700 90 572 700 653}
set SPARE_SEARCH 300
set SPARE_DISTANCE 300
set SPARE_FLOP_DISTANCE 400

# Clock tree
set CLOCK_PORT clk
set CTS_CLUSTER_SIZE 8
set CTS_CLUSTER_DIAMETER 80
set CTS_MAX_SLEW 0.13
set CTS_MAX_SKEW 0.12
set CTS_BUFFERS {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CTS_ROOT_BUFFER sg13g2_buf_16
# Balance the wall-row copies of trunk buffers against the built tree, and delay the early leaves of the
# ungated tree on the estimate; the released block's 7.0 netlist routed better without either
set CTS_COPY_BALANCE 0
set CTS_LEAF_BALANCE 0
# Distance beyond which a clock gate's register groups get a gate copy each; 0 leaves the gates alone
set CTS_GATE_SPLIT 0
# Passes that delay early macro clocks, each with its BIST gate, on the tree's estimate
set CTS_MACRO_PASSES 3
set CLOCK_LIFT 0.05
set CLOCK_LIFT_OVERSHOOT 0.03
set CLOCK_DELAY_CELL sg13g2_buf_2
set CLOCK_ECO_PASSES 3
# Delay the early leaves of the macro clock pins too
set CLOCK_DELAY_MACROS 0
set FREE_IN_FLOW {scan_en}
set HOLD_MARGIN 0.1
set HOLD_CELLS {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set DATA_MAX_SLEW 0.75
set HOLD_BUFFER_LIMIT 40

# Delay a macro's clock by a buffer in front of the leaf that drives A_CLK, and hang the macro's BIST
# gate on the buffer's output, so that A_BIST_CLK moves with A_CLK. A delay on the leaf alone left
# A_BIST_CLK where it was, up to 0.25 ns before A_CLK in the derivative. Returns the nets to route again.
proc clock_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}
proc bist_clock_gate {macro} {
    set net [[$macro findITerm A_BIST_CLK] getNet]
    while {$net ne "NULL"} {
        set driver [clock_driver $net]
        if {$driver eq ""} break
        if {[string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
            return $driver
        }
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    error "[$macro getName]/A_BIST_CLK: no clock gate found"
}
proc delay_macro_clock {macro cell name} {
    set leaf [clock_driver [[$macro findITerm A_CLK] getNet]]
    set input [$leaf findITerm A]
    set gate [[bist_clock_gate $macro] findITerm CLK]
    set changed [list [$input getNet] [$gate getNet]]
    set loads [get_pins [$leaf getName]/A]
    if {[$gate getNet] eq [$input getNet]} {
        lappend loads [get_pins [[$gate getInst] getName]/CLK]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$leaf getBBox]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name $name \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]]
    set net [[$buffer findITerm X] getNet]
    if {[$gate getNet] ne $net} {
        $gate disconnect
        $gate connect $net
    }
    lappend changed $net
    return [lsort -unique $changed]
}

# Routing
set LAYER_ADJUSTMENT {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set ANTENNA_DIODE sg13g2_antennanp
set ANTENNA_MARGIN 10
set FILL_CELLS {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set GROUTE_SETUP_MARGIN 0.15
# Recovery works on global-route estimates, from which detailed routing took up to 0.5 ns on the
# crossbar stage in trials; the timing ECO on the routed wires repairs the paths that fall under its
# margin
set RECOVER_SETUP_MARGIN 0.5
set RC_MARGIN 15

# Timing ECO
# Sign-off read the routed setup up to 0.05 ns below the flow's extraction, and must keep 0.2 ns
set ECO_SETUP_MARGIN 0.35
set ECO_HOLD_MARGIN 0.05
# Sign-off's least setup slack in func at the slow corner at the layout's period (6.66 ns here), which
# the clock report also holds the memory test's reads to
set SETUP_BAR 0.15

# SRAM input hold ECO
set SRAM_HOLD_TARGET 0.15
set SRAM_HOLD_CELL sg13g2_dlygate4sd1_1

# Derivative outline
# A derivative's design file replaces some of the values above, which make writes to LAYOUT_SETTINGS.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
}
