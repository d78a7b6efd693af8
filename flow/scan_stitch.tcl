# The caller sets scan_chains, a list of {clock port, scan input, scan output}, and may name
# synchronizer first stages in scan_sync_first_stages (glob patterns).
set block [ord::get_db_block]
if {![info exists scan_sync_first_stages]} {
    set scan_sync_first_stages {}
}
if {![info exists scan_column_width]} {
    set scan_column_width 40.0
}
set dbu [$block getDbUnitsPerMicron]

proc clock_port_of {iterm} {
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

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Orders one slab of {inst x y} by columns, east or west, snaking in y within each column.
proc snake {flops eastward column_width} {
    set columns [dict create]
    foreach flop $flops {
        set column [expr {int(floor([lindex $flop 1] / $column_width))}]
        dict lappend columns $column $flop
    }
    set order {}
    set upward 1
    set keys [lsort -integer [dict keys $columns]]
    if {!$eastward} {
        set keys [lreverse $keys]
    }
    foreach key $keys {
        set column [lsort -real -index 2 [dict get $columns $key]]
        if {!$upward} {
            set column [lreverse $column]
        }
        lappend order {*}$column
        set upward [expr {!$upward}]
    }
    return $order
}

# SCAN FLOPS BY CLOCK
set flops_of [dict create]
foreach inst [$block getInsts] {
    if {![string match "*sdf*" [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port_of [$inst findITerm CLK]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend flops_of $clock [list $inst $x $y]
}
set chains_of [dict create]
foreach chain $scan_chains {
    dict lappend chains_of [lindex $chain 0] $chain
}
foreach clock [dict keys $flops_of] {
    if {![dict exists $chains_of $clock]} {
        error "scan: [llength [dict get $flops_of $clock]] scan flops on clock '$clock', which has no chain"
    }
}

# STITCH
# A clock's flops are cut into its chains from south to north. Each chain runs east through the
# southern half of its slab and back west through the northern half, so that it starts and ends near
# the ports on the west edge.
set scan_enable [port_net $block scan_en]
foreach clock [dict keys $chains_of] {
    set chains [dict get $chains_of $clock]
    set flops [lsort -real -index 2 [dict get $flops_of $clock]]
    set count [llength $flops]
    set chain_count [llength $chains]
    for {set c 0} {$c < $chain_count} {incr c} {
        lassign [lindex $chains $c] clock_port in_port out_port
        set slab [lrange $flops [expr {$c * $count / $chain_count}] [expr {($c + 1) * $count / $chain_count - 1}]]
        set half [expr {[llength $slab] / 2}]
        set order [concat \
            [snake [lrange $slab 0 [expr {$half - 1}]] 1 $scan_column_width] \
            [snake [lrange $slab $half end] 0 $scan_column_width]]
        set order [lmap flop $order { lindex $flop 0 }]

        # A synchronizer's first stage may go metastable, so it never drives a scan output.
        set last [expr {[llength $order] - 1}]
        while {$last >= 0} {
            set name [[lindex $order $last] getName]
            set is_first_stage 0
            foreach pattern $scan_sync_first_stages {
                if {[string match $pattern $name]} {
                    set is_first_stage 1
                }
            }
            if {!$is_first_stage} {
                break
            }
            incr last -1
        }
        if {$last < 0} {
            error "scan: chain $in_port holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        set previous [port_net $block $in_port]
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $scan_enable
            set previous [output_net $block [$inst findITerm Q]]
        }

        # The RTL ties the scan output low; the chain's last flop drives it instead.
        set out_bterm [$block findBTerm $out_port]
        set tied [$out_bterm getNet]
        if {$tied ne "NULL"} {
            $out_bterm disconnect
            foreach iterm [$tied getITerms] {
                set driver [$iterm getInst]
                $iterm disconnect
                if {[string match "*tie*" [[$driver getMaster] getName]] && ![llength [lmap other [$driver getITerms] {
                        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
                        set other }]]} {
                    odb::dbInst_destroy $driver
                }
            }
            if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
                odb::dbNet_destroy $tied
            }
        }
        $out_bterm connect $previous
        puts "scan: chain $in_port -> $out_port on $clock, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
}
