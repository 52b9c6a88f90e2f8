# Wires held for a metal-only ECO

# Hold a net: its wires become special wires, which the router keeps as they are and routes around,
# since it reroutes neighbours and clock trunks of ordinary nets even where they are fixed
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set shapes 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            # Special wires need an even width and length, so a patch of odd size is held one step of the
            # 5 nm manufacturing grid larger
            set box [$shape getBox]
            set x2 [expr {[$box xMax] + 5 * ([$box dx] % 2)}]
            set y2 [expr {[$box yMax] + 5 * ([$box dy] % 2)}]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] $x2 $y2 NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $shapes
}
