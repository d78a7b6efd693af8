# The caller sets spare_regions, a list of {name x0 y0 x1 y1} in microns, spare_pitch, the largest
# distance between group centres in microns, and spare_clock, the clock port whose tree the spare flops
# join.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GROUP
set spare_gates {
    inv inv_1 inv inv_1 nand2 nand2_1 nand2 nand2_1 nor2 nor2_1 nor2 nor2_1
    aoi a21oi_1 oai o21ai_1 mux mux2_1 xnor xnor2_1 buf buf_2 delay dlygate4sd3_1
}
set spare_flop sdfrbpq_1
set spare_tie_fanout 8

# GROUP CENTRES
# Each region gets an even grid, with as few columns and rows as keep the centres at most spare_pitch
# apart, and every centre in the middle of its own cell of the grid.
set centres {}
foreach region $spare_regions {
    lassign $region name x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(($x1 - $x0) / $spare_pitch)))}]
    set lines [expr {max(1, int(ceil(($y1 - $y0) / $spare_pitch)))}]
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            lappend centres [list $name \
                [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}] \
                [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $lines}]]
        }
    }
}

# FREE SPANS
# A group takes two abutting rows: its gates and ties in the lower one and its flop in the upper. A
# span is legal where both rows hold it, clear of the macros' keep-outs and of other groups.
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]

proc span_row {x0 x1 y} {
    if {![dict exists $::rows_at $y]} {
        return ""
    }
    foreach row [dict get $::rows_at $y] {
        lassign $row rx0 rx1 orient
        if {$rx0 <= $x0 && $x1 <= $rx1} {
            if {[dict exists $::taken $y]} {
                foreach span [dict get $::taken $y] {
                    lassign $span tx0 tx1
                    if {$x0 < $tx1 && $tx0 < $x1} {
                        return ""
                    }
                }
            }
            return $orient
        }
    }
    return ""
}

proc master_of {name} {
    set master [[ord::get_db] findMaster sg13g2_$name]
    if {$master eq "NULL"} {
        error "spares: no cell sg13g2_$name"
    }
    return $master
}

set low_inputs 0
foreach {kind cell} $spare_gates {
    foreach mterm [[master_of $cell] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr low_inputs
        }
    }
}
incr low_inputs 3
set low_ties [expr {int(ceil(double($low_inputs) / $spare_tie_fanout))}]
set lower_width 0
foreach {kind cell} $spare_gates {
    incr lower_width [[master_of $cell] getWidth]
}
incr lower_width [expr {($low_ties + 1) * [[master_of tielo] getWidth]}]
set upper_width [[master_of $spare_flop] getWidth]

proc tie_low {iterm} {
    set net [lindex $::ties [expr {$::load / $::spare_tie_fanout}] 1]
    $iterm connect $net
    incr ::load
}

# PLACEMENT
# The span nearest each centre is searched row by row outwards, on the site grid.
set clock_bterm [$block findBTerm $spare_clock]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
    error "spares: no net on the clock port $spare_clock"
}
set clock_net [$clock_bterm getNet]
set group 0
set spare_count 0
foreach centre $centres {
    lassign $centre region cx cy
    set cx [expr {round($cx * $dbu)}]
    set cy [expr {round($cy * $dbu)}]
    set best ""
    foreach y [dict keys $rows_at] {
        set rx0 [lindex [dict get $rows_at $y] 0 0]
        set dy [expr {abs($y + $row_height - $cy)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        set x_start [expr {$rx0 + (($cx - $lower_width / 2 - $rx0) / $site_width) * $site_width}]
        foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16 24 -24 32 -32 48 -48 64 -64} {
            set x [expr {$x_start + $step * 20 * $site_width}]
            set distance [expr {hypot($x + $lower_width / 2 - $cx, $y + $row_height - $cy)}]
            if {$best ne "" && $distance >= [lindex $best 0]} continue
            set orient [span_row $x [expr {$x + $lower_width}] $y]
            set upper_orient [span_row $x [expr {$x + $upper_width}] [expr {$y + $row_height}]]
            if {$orient ne "" && $upper_orient ne ""} {
                set best [list $distance $x $y $orient $upper_orient]
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free span for the group at [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] in $region"
    }
    lassign $best distance x y orient upper_orient
    dict lappend taken $y [list $x [expr {$x + $lower_width}]]
    dict lappend taken [expr {$y + $row_height}] [list $x [expr {$x + $upper_width}]]
    set name [format "spare_%02d" $group]

    # Ties, each feeding at most the library's fanout limit of inputs.
    set ties {}
    for {set t 0} {$t < $low_ties} {incr t} {
        set tie [odb::dbInst_create $block [master_of tielo] ${name}_tie_low$t]
        set net [odb::dbNet_create $block ${name}_low$t]
        [$tie findITerm L_LO] connect $net
        lappend ties [list $tie $net]
    }
    set high [odb::dbInst_create $block [master_of tiehi] ${name}_tie_high]
    set high_net [odb::dbNet_create $block ${name}_high]
    [$high findITerm L_HI] connect $high_net
    set load 0

    set cells {}
    foreach {tie net} [concat {*}$ties] {
        lappend cells $tie
    }
    lappend cells $high
    set index [dict create]
    foreach {kind cell} $spare_gates {
        set n [expr {[dict exists $index $kind] ? [dict get $index $kind] : 0}]
        dict set index $kind [expr {$n + 1}]
        set inst [odb::dbInst_create $block [master_of $cell] ${name}_$kind$n]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                tie_low $iterm
            }
        }
        lappend cells $inst
    }

    # The flop joins the tree as a sink, and stays off the scan chains until it is used.
    set flop [odb::dbInst_create $block [master_of $spare_flop] ${name}_flop]
    foreach pin {D SCD SCE} {
        tie_low [$flop findITerm $pin]
    }
    [$flop findITerm RESET_B] connect $high_net
    [$flop findITerm CLK] connect $clock_net

    set at $x
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $at $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr at [[$inst getMaster] getWidth]
    }
    $flop setOrient $upper_orient
    $flop setLocation $x [expr {$y + $row_height}]
    $flop setPlacementStatus FIRM
    incr spare_count [expr {[llength $cells] + 1}]
    puts [format "spares: %s in %s at %.2f %.2f, %.1f um from its centre" $name $region \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}]]
    incr group
}
global_connect
puts "spares: $group groups, $spare_count cells"
