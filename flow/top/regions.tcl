# REGION UTILIZATION
# Cells over the rows of the spine and of the west channel. The channel is reported apart, because the
# spine alone is the top's own region.
proc report_regions {path} {
    set report [open $path w]
    set block [ord::get_db_block]
    set regions {spine channel}
    foreach region $regions {
        set row_area($region) 0.0
        set cell_area($region) 0.0
        set cells($region) 0
        set boxes($region) {}
        set masters($region) {}
    }
    foreach row [$block getRows] {
        set region [lindex [split [$row getName] _] 0]
        set box [$row getBBox]
        set row_area($region) [expr {$row_area($region) + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
        lappend boxes($region) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set outside 0
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        if {[$master isBlock] || ![$instance isPlaced]} continue
        set box [$instance getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set home ""
        foreach region $regions {
            foreach row $boxes($region) {
                lassign $row x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set home $region; break }
            }
            if {$home ne ""} break
        }
        if {$home eq ""} { incr outside; continue }
        incr cells($home)
        set cell_area($home) [expr {$cell_area($home) + $area}]
        dict incr masters($home) [$master getName]
    }
    foreach region $regions {
        puts $report [format "region %-8s cells %6d  cell area %10.0f um2  row area %10.0f um2  utilization %5.1f %%" \
            $region $cells($region) $cell_area($region) $row_area($region) \
            [expr {100.0 * $cell_area($region) / $row_area($region)}]]
    }
    puts $report "channel cells by master: [lsort -stride 2 -index 1 -integer -decreasing $masters(channel)]"
    puts $report "cells outside the spine and channel rows: $outside"
    close $report
    if {$outside} {
        error "$outside placed cells lie outside the spine and channel rows"
    }
}
