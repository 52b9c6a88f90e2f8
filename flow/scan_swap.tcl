# Scan flop swap

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_master [$db findMaster $SCAN_CELL]

# Refuse flops that have no scan twin of the same pins
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match {sg13g2_*df*} $name] && $name ni $SCAN_SWAP && $name ne $SCAN_CELL} {
        error "flop [$inst getName] is a $name, which has no scan twin"
    }
}

# Replace each flop by the scan cell under the same name, with SCE on scan_en
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $SCAN_SWAP} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops for $SCAN_CELL"
