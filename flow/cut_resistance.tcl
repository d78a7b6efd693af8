# CUT RESISTANCE
# The platform's wire settings give every via a tenth of the resistance that the technology LEF gives
# its cut layer (2 ohm a cut on Via1 to Via4, against 20), and the database keeps that figure. Sign-off
# sets each cut layer to the LEF's figure before it extracts, so the flow does the same ahead of every
# extraction of routed wires and of the global-route estimate of the clock tree.
proc lef_cut_resistances {} {
    set file [open $::env(TECH_LEF)]
    set layer ""
    set cut 0
    set cuts {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set cuts $layer $ohms
        } elseif {[regexp "^END\\s+$layer\\s*\$" $line]} {
            set layer ""
        }
    }
    close $file
    if {[dict size $cuts] < 2} {
        error "the technology LEF gave [dict size $cuts] cut resistances"
    }
    return $cuts
}

# The database's cut layers, which extraction reads.
proc kit_cut_resistances {} {
    set set {}
    dict for {layer ohms} [lef_cut_resistances] {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} {
            error "cut layer $layer of the technology LEF is not in the database"
        }
        $tech_layer setResistance $ohms
        lappend set "$layer $ohms"
    }
    puts "cut resistance from the technology LEF, ohm a cut: [join $set {, }]"
}

# The vias between routing layers, which estimates on global routes read, in kilohm.
proc kit_via_estimates {} {
    dict for {layer ohms} [lef_cut_resistances] {
        set below [[[ord::get_db_tech] findLayer $layer] getLowerLayer]
        if {$below eq "NULL" || [$below getType] ne "ROUTING"} continue
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}
