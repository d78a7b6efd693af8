# SCAN FLOP SWAP
# Every plain flop becomes its scan twin of the same drive, with the same name and wiring. The scan data
# and enable pins are left open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $plain]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set replacement [odb::dbInst_create $block $twin "${name}__scan"]
    $replacement setLocation {*}[$inst getLocation]
    $replacement setOrient [$inst getOrient]
    odb::dbInst_destroy $inst
    $replacement rename $name
    foreach {pin net} $connections {
        [$replacement findITerm $pin] connect $net
    }
    incr swapped
}

set remaining {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match "*sdf*" [$master getName]] && ![string match "*lgcp*" [$master getName]]} {
        lappend remaining "[$inst getName] ([$master getName])"
    }
}
if {[llength $remaining]} {
    error "flops without a scan twin: [join [lrange $remaining 0 9] {, }]"
}
puts "scan: $swapped flops swapped for their scan twins"
