# CLOCK ROUTE PROBE
# Reads one stage of the partition and writes, for every register and bank clock pin, its clock
# arrival at slow and fast in functional mode with the parasitics that PROBE_PARASITICS names:
#   estimate  the placement estimate that the tree builder and the clock tree stage use
#   flow      the flow's extraction of routed wires, as the route and final stages run it
#   lef_cuts  the same extraction with each cut layer at its technology LEF resistance
#   spef      sign-off's extraction, from PROBE_SPEF_SLOW and PROBE_SPEF_FAST
# With PROBE_NETS set it also writes each clock net's routed length, its pins' half perimeter and the
# regions that its pins lie in. Each line names its region: the logic strip west of the banks, or one of
# the three channels between them. scripts/clock_probe.py reads the files.
source [file dirname [info script]]/../partition/scenes.tcl
source [file dirname [info script]]/../partition/reports.tcl
set ::clock_tree_built 1
read_modes
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set banks [lsort -integer -index 0 [lmap bank [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$bank getMaster] getName]]} continue
    list [[$bank getBBox] yMin] [$bank getBBox]
}]]
if {[llength $banks] != 4} {
    error "probe: [llength $banks] banks, not 4"
}
set west [expr {[[lindex $banks 0 1] xMin] - 10 * $dbu}]
proc region {x y} {
    if {$x < $::west} {
        return strip
    }
    foreach index {0 1 2} name {band_south lane_rows band_north} {
        if {$y > [[lindex $::banks $index 1] yMax] && $y < [[lindex $::banks [expr {$index + 1}] 1] yMin]} {
            return $name
        }
    }
    return bank_column
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cut layers at the resistance that their LAYER block in the technology LEF gives.
proc lef_cut_resistances {} {
    set file [open $::env(TECH_LEF)]
    set layer ""
    set cut 0
    set set {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            lappend set "$layer [$tech_layer getResistance] $ohms"
            $tech_layer setResistance $ohms
        } elseif {[regexp "^END\\s+$layer\\s*\$" $line]} {
            set layer ""
        }
    }
    close $file
    if {[llength $set] < 2} {
        error "probe: the technology LEF gave [llength $set] cut resistances"
    }
    return $set
}

set out [open $::env(PROBE_OUT) w]
set kind $::env(PROBE_PARASITICS)
set slow func_slow
set fast func_fast
switch -- $kind {
    estimate {
        estimate_parasitics -placement
    }
    flow {
        foreach layer {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
            puts $out "cut $layer [[[ord::get_db_tech] findLayer $layer] getResistance]"
        }
        extract_routed_wires
        write_spef $::env(PROBE_OUT).spef
    }
    lef_cuts {
        foreach entry [lef_cut_resistances] {
            puts $out "cut_from_lef $entry"
        }
        extract_routed_wires
        write_spef $::env(PROBE_OUT).spef
    }
    spef {
        read_spef -name probe_slow $::env(PROBE_SPEF_SLOW)
        read_spef -name probe_fast $::env(PROBE_SPEF_FAST)
        define_scene probe_slow -mode func -liberty $slow_libs -spef probe_slow
        define_scene probe_fast -mode func -liberty $fast_libs -spef probe_fast
        set slow probe_slow
        set fast probe_fast
    }
    default {
        error "probe: PROBE_PARASITICS is '$kind'"
    }
}

set pins [concat [all_registers -clock clk -clock_pins -edge_triggered]]
set count 0
foreach pin $pins {
    set inst [$block findInst [get_full_name [$pin instance]]]
    lassign [centre $inst] x y
    set master [[$inst getMaster] getName]
    puts $out [format "arrival %s %.4f %.4f %.1f %.1f %s %s" [get_full_name $pin] [clock_arrival $pin $slow] \
        [clock_arrival $pin $fast] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [region $x $y] $master]
    incr count
}
if {$count < 1000} {
    error "probe: $count clock pins"
}

if {[info exists ::env(PROBE_NETS)]} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set xs {}
        set ys {}
        set regions {}
        set driver ""
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
            lappend regions [region $x $y]
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            set driver [$bterm getName]
        }
        if {[llength $xs] < 2} continue
        set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
            - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        puts $out [format "net %s %s %.1f %.1f %d %s" [$net getName] $driver [expr {[$wire getLength] / double($dbu)}] \
            $hpwl [expr {[$net getNonDefaultRule] ne "NULL"}] [join [lsort -unique $regions] ,]]
    }
}
close $out
puts "probe: $kind, $count clock pins, [file tail $::env(PROBE_OUT)]"
