source [file dirname [info script]]/views.tcl
read_db $::env(STAGE_INPUT)
set MODE func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set out $::env(STAGE_DIR)

# GLOBAL ROUTE
# The router writes its list of overflowing gcells only where overflow is left.
set_global_routing_layer_adjustment Metal2-TopMetal1 0.05
file delete $out/overflow.rpt
global_route -allow_congestion -verbose -guide_file $out/route.guide -congestion_report_file $out/overflow.rpt

# WEST CHANNEL
set block [ord::get_db_block]
set south_partition [[$block findInst u_partition_sw] getBBox]
set north_partition [[$block findInst u_partition_nw] getBBox]
set west [$south_partition xMin]
set east [$south_partition xMax]
set south [$south_partition yMax]
set north [$north_partition yMin]
set middle [expr {($west + $east) / 2}]
set report [open $out/congestion.rpt w]
puts $report [format "west channel x %.2f to %.2f um, y %.2f to %.2f um" [ord::dbu_to_microns $west] \
    [ord::dbu_to_microns $east] [ord::dbu_to_microns $south] [ord::dbu_to_microns $north]]

# Nets whose guides cross the middle of the channel, on each horizontal layer, against its tracks there.
set crossing {}
set guides [open $out/route.guide]
while {[gets $guides line] >= 0} {
    if {$line eq "(" || $line eq ")"} continue
    if {[llength $line] == 1} {
        set net $line
        continue
    }
    lassign $line x0 y0 x1 y1 layer
    if {$x0 <= $middle && $x1 >= $middle && $y1 > $south && $y0 < $north} {
        dict set crossing $layer $net 1
    }
}
close $guides
foreach layer {Metal3 Metal5} {
    set nets [expr {[dict exists $crossing $layer] ? [dict size [dict get $crossing $layer]] : 0}]
    set tracks 0
    foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY] {
        if {$y > $south && $y < $north} {
            incr tracks
        }
    }
    puts $report [format "%-9s %4d nets cross x = %.2f um on %4d tracks" $layer $nets [ord::dbu_to_microns $middle] $tracks]
}

# Overflowing gcells that touch the channel.
set overflow {}
if {[file exists $out/overflow.rpt]} {
    set file [open $out/overflow.rpt]
    set overflow [read $file]
    close $file
}
set gcells 0
set box {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
foreach {all x0 y0 x1 y1} [regexp -all -inline $box $overflow] {
    if {[ord::microns_to_dbu $x0] < $east && [ord::microns_to_dbu $x1] > $west &&
        [ord::microns_to_dbu $y0] < $north && [ord::microns_to_dbu $y1] > $south} {
        incr gcells
    }
}
puts $report "overflowing gcells in the channel: $gcells of [llength [regexp -all -inline $box $overflow]] in the die"
close $report
