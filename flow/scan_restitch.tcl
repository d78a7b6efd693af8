# The caller sets scan_chains as for the first stitch, scan_sync_first_stages, scan_arrival_scene (a
# hold scene) and scan_skew_limit in ns. The tree must stand and the modes be read.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![info exists scan_sync_first_stages]} {
    set scan_sync_first_stages {}
}

proc restitch_clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "*lgcp*" $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match "*buf*" $master] || [string match "*inv*" $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc restitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc restitch_is_repeater {inst} {
    regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]
}

proc restitch_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# MEMBERS
# A chain holds every scan flop of its clock, as the first stitch made it, except the spares.
set members_of [dict create]
foreach inst [$block getInsts] {
    if {![string match "*sdf*" [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    dict lappend members_of [restitch_clock_port [$inst findITerm CLK]] $inst
}

proc restitch_place {item} {
    lassign $item kind name
    if {$kind eq "flop"} {
        return [lrange [dict get $::flop_at $name] 0 1]
    }
    if {![dict exists $::centre_of $name]} {
        set sx 0.0
        set sy 0.0
        set count 0
        foreach child [dict get $::children $name] {
            lassign [restitch_place $child] cx cy
            set sx [expr {$sx + $cx}]
            set sy [expr {$sy + $cy}]
            incr count
        }
        dict set ::centre_of $name [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
    return [dict get $::centre_of $name]
}

proc restitch_walk {node x y} {
    set items [dict get $::children $node]
    while {[llength $items]} {
        set best -1
        set best_distance 0.0
        for {set i 0} {$i < [llength $items]} {incr i} {
            lassign [restitch_place [lindex $items $i]] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        lassign [lindex $items $best] kind name
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend ::order $name
            lassign [restitch_place [list flop $name]] x y
        } else {
            lassign [restitch_walk $name $x $y] x y
        }
    }
    return [list $x $y]
}

set chains_of [dict create]
foreach chain $scan_chains {
    dict lappend chains_of [lindex $chain 0] $chain
}
set scan_moved 0
foreach clock_port [dict keys $chains_of] {
    if {![dict exists $members_of $clock_port]} {
        error "scan: no flops on $clock_port to restitch"
    }
    set members [dict get $members_of $clock_port]
    set member_set [dict create]
    foreach inst $members {
        dict set member_set [$inst getName] 1
    }

    # HEADS AND TAILS
    # A head is the net that reaches the first flop's scan input from the scan input port, through the
    # port buffer. A tail is the repeater input or port that the last flop's output reaches.
    set ends {}
    foreach chain [dict get $chains_of $clock_port] {
        lassign $chain clock_port in_port out_port
        set head [[$block findBTerm $in_port] getNet]
        for {set depth 0} {$depth < 8} {incr depth} {
            set next ""
            set found 0
            foreach iterm [$head getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD" && [dict exists $member_set [[$iterm getInst] getName]]} {
                    set found 1
                } elseif {[$iterm isInputSignal] && [restitch_is_repeater [$iterm getInst]]} {
                    set next [[[$iterm getInst] findITerm X] getNet]
                }
            }
            if {$found} break
            if {$next eq ""} {
                error "scan: no flop behind $in_port"
            }
            set head $next
        }
        set tail_net [[$block findBTerm $out_port] getNet]
        set tail_iterm ""
        for {set depth 0} {$depth < 8} {incr depth} {
            set driver [restitch_driver $tail_net]
            if {$driver eq ""} {
                error "scan: nothing drives $out_port"
            }
            set inst [$driver getInst]
            if {[dict exists $member_set [$inst getName]]} break
            if {![restitch_is_repeater $inst]} {
                error "scan: $out_port is driven by [$inst getName], neither a repeater nor a flop of its chain"
            }
            set tail_iterm [$inst findITerm A]
            set tail_net [$tail_iterm getNet]
        }
        if {$tail_iterm eq ""} {
            error "scan: $out_port has no port buffer"
        }
        set head_driver [restitch_driver $head]
        if {$head_driver ne ""} {
            set start [restitch_centre [$head_driver getInst]]
        } else {
            set pin_box [[lindex [[$block findBTerm $in_port] getBPins] 0] getBBox]
            set start [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
        }
        lappend ends [list $in_port $head $tail_iterm $start]
    }

    # ORDER
    # The clock paths carry a 5 % derate each way, which only the part that two flops share gives back
    # on a hold check. The flops are therefore taken depth first along the tree, so that neighbours
    # share their leaf or the nearest branch point, with the branches below each point nearest first,
    # so that the chain stays short. The walk is cut into the clock's chains in turn.
    set children [dict create]
    set flop_at [dict create]
    foreach inst $members {
        set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
        lassign [restitch_centre $inst] x y
        dict set flop_at [$inst getName] [list $x $y [clock_arrival $pin $scan_arrival_scene $clock_port]]
        set node [restitch_driver [[$inst findITerm CLK] getNet]]
        set node [expr {$node eq "" ? "root" : [[$node getInst] getName]}]
        dict lappend children $node [list flop [$inst getName]]
        while {$node ne "root" && ![dict exists $children ${node}.up]} {
            dict set children ${node}.up 1
            set cell [$block findInst $node]
            set input [expr {[string match "*lgcp*" [[$cell getMaster] getName]] ? "CLK" : "A"}]
            set parent [restitch_driver [[$cell findITerm $input] getNet]]
            set parent [expr {$parent eq "" ? "root" : [[$parent getInst] getName]}]
            dict lappend children $parent [list node $node]
            set node $parent
        }
    }
    set centre_of [dict create]
    set order {}
    restitch_walk root {*}[lindex $ends 0 3]
    if {[llength $order] != [llength $members]} {
        error "scan: the walk of the tree reached [llength $order] of [llength $members] flops on $clock_port"
    }
    set walk [lmap name $order { $block findInst $name }]

    set count [llength $ends]
    for {set c 0} {$c < $count} {incr c} {
        lassign [lindex $ends $c] in_port head tail_iterm start
        set order [lrange $walk [expr {$c * [llength $walk] / $count}] [expr {($c + 1) * [llength $walk] / $count - 1}]]

        # Steps whose capture clock arrives more than scan_skew_limit after the launch, at their midpoints.
        set over_limit 0
        for {set i 1} {$i < [llength $order]} {incr i} {
            set launch [lindex [dict get $flop_at [[lindex $order [expr {$i - 1}]] getName]] 2]
            set capture [lindex [dict get $flop_at [[lindex $order $i] getName]] 2]
            if {$capture > $launch + $scan_skew_limit} {
                incr over_limit
            }
        }

        # A synchronizer's first stage never drives the scan output.
        set last [expr {[llength $order] - 1}]
        while {$last >= 0} {
            set first_stage 0
            foreach pattern $scan_sync_first_stages {
                if {[string match $pattern [[lindex $order $last] getName]]} {
                    set first_stage 1
                }
            }
            if {!$first_stage} break
            incr last -1
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        # STITCH
        set previous $head
        set wire 0.0
        lassign $start px py
        foreach inst $order {
            set scd [$inst findITerm SCD]
            if {[$scd getNet] ne $previous} {
                $scd disconnect
                $scd connect $previous
                incr scan_moved
            }
            set q [$inst findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $q connect $previous
            }
            lassign [restitch_centre $inst] cx cy
            set wire [expr {$wire + abs($cx - $px) + abs($cy - $py)}]
            set px $cx
            set py $cy
        }
        # The partition holds its port buffers dont_touch, which also bars reconnecting them.
        set port_buffer [$tail_iterm getInst]
        set held [$port_buffer isDoNotTouch]
        $port_buffer setDoNotTouch 0
        $tail_iterm disconnect
        $tail_iterm connect $previous
        $port_buffer setDoNotTouch $held
        puts [format "scan: chain %s restitched along the clock tree, %d flops, %d steps over %.3f ns of skew, %.0f um from flop to flop" \
            $in_port [llength $order] $over_limit $scan_skew_limit $wire]
    }
}

# REPEATERS LEFT BEHIND
# Repeaters that fed only scan inputs of the old order now drive nothing.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![restitch_is_repeater $inst] || [$inst isDoNotTouch]} continue
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && ([$out getSigType] eq "CLOCK" || [llength [$out getBTerms]])} continue
        if {$out ne "NULL" && [llength [$out getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        incr removed
        set again 1
    }
}
puts "scan: $scan_moved scan inputs moved, $removed repeaters removed"
