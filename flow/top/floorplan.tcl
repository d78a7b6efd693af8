source [file dirname [info script]]/views.tcl
read_verilog $::env(NETLIST)
link_design raycast_top
set MODE func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

proc microns {value} {
    ord::dbu_to_microns $value
}

# OUTLINE
# The die is fixed at 2964.00 x 2388.48 um since the RTL freeze, with the partition's fixed outline of
# 1271.52 x 1149.12 um. It holds two columns of partitions beside the spine and the 70 um west channel
# between the western pair. The spine is 793 sites (380.64 um) wide. Its placed cells take 0.30 mm2,
# which at 52% need 0.58 mm2 of rows, and beside the four memories and their keep-outs each um of width
# gives about 2,400 um2 of rows. The margins at the die's edges (20 um west and east, 10 um beyond the
# western pair and 30 um beyond the eastern one) and the 30 um gap between the eastern partitions are
# plain channels.
# Positions are kept on a 0.48 um grid, the site width and the pitch of the partition's pins, so that
# the pins stay on tracks in every orientation.
set block [ord::get_db_block]
set grid 0.48
set row_height 3.78
set die_width 2964.00
set die_height 2388.48
set partition_width 1271.52
set partition_height 1149.12
set partition [[ord::get_db] findMaster raycast_partition]
if {$partition eq "NULL"} {
    error "no LEF view of raycast_partition"
}
set view_size [list [microns [$partition getWidth]] [microns [$partition getHeight]]]
if {abs([lindex $view_size 0] - $partition_width) > 0.001 || abs([lindex $view_size 1] - $partition_height) > 0.001} {
    error "the partition's view is [join $view_size { x }] um, not the fixed $partition_width x $partition_height um"
}
set spine_width [expr {793 * $grid}]
set channel_height [snap 70.0 $grid]
set side_margin [snap 20.0 $grid]
set end_margin [snap 10.0 $grid]
set east_gap [snap 30.0 $grid]
set derived [list [expr {2 * $partition_width + $spine_width + 2 * $side_margin}] [expr {2 * $partition_height + $channel_height + 2 * $end_margin}]]
if {abs([lindex $derived 0] - $die_width) > 0.001 || abs([lindex $derived 1] - $die_height) > 0.001} {
    error "the margins give a die of [join $derived { x }] um, not the fixed $die_width x $die_height um"
}
# The core is the whole die, because rows are made below for the spine and the west channel alone.
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]

# TRACKS
# Metal3 keeps the partition's pin pitch of 0.48 um, so that every partition pin lies on a track.
foreach layer {Metal1 Metal2 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks Metal3 -x_offset 0.24 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.48
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITIONS
# Every partition's ports face the spine and lie at its end nearest the die centre. The positions are
# fixed with the outline: the margins above place the western pair at the west edge and the channel
# between them, and the eastern pair at the spine's east edge, 30 um apart about the die's middle.
set spine_west [expr {$side_margin + $partition_width}]
set spine_east [expr {$spine_west + $spine_width}]
set channel_south [expr {$end_margin + $partition_height}]
set channel_north [expr {$channel_south + $channel_height}]
set placements {
    u_partition_nw MY   20.16   1229.28
    u_partition_sw R180 20.16   10.08
    u_partition_ne R0   1672.32 1209.12
    u_partition_se MX   1672.32 30.24
}
foreach {name orientation x y} $placements {
    set instance [$block findInst $name]
    if {$instance eq "NULL" || [[$instance getMaster] getName] ne "raycast_partition"} {
        error "no raycast_partition instance $name"
    }
    place_macro -macro_name $name -orientation $orientation -exact -location [list $x $y]
    $instance setPlacementStatus FIRM
}

# SPINE MEMORIES
# The memories are turned a quarter, so that the 703 um two-port macro fits across the spine, and each
# pair's pin edges face a shared band of capture flops.
proc find_memory {master wrapper} {
    set found {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] getName] eq $master && [string match "*${wrapper}*u_macro" [$instance getName]]} {
            lappend found $instance
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master in a wrapper named *$wrapper*, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_memory {instance x y orientation} {
    place_macro -macro_name [$instance getName] -orientation $orientation -exact -location [list $x $y]
    $instance setPlacementStatus FIRM
}

# Each memory keeps 10 um from the partitions and 20 um from the die's north or south edge. R90 puts
# the pin edge east, R270 west.
set halo 10.0
set poses [find_memory RM_IHPSG13_1P_256x48_c2_bm_bist pose]
set directions [find_memory RM_IHPSG13_1P_256x32_c2_bm_bist direction]
set ranges [find_memory RM_IHPSG13_1P_256x32_c2_bm_bist range]
set log_weights [find_memory RM_IHPSG13_2P_256x32_c2_bm_bist weight]
place_memory $poses 1301.76 1771.68 R90
place_memory $directions 1543.68 1951.68 R270
place_memory $log_weights 1301.76 20.16 R90
place_memory $ranges 1543.68 20.16 R270

# ROWS
# Cells sit only in the spine and in the west channel, so the other gaps stay plain channels. The rows
# keep the memories' 10 um keep-out, and the channel's rows keep 4 um from the partitions, whose edge
# would leave the outermost rails without a strap to reach.
proc box {instance margin} {
    set outline [$instance getBBox]
    list [expr {[microns [$outline xMin]] - $margin}] [expr {[microns [$outline yMin]] - $margin}] \
         [expr {[microns [$outline xMax]] + $margin}] [expr {[microns [$outline yMax]] + $margin}]
}

proc add_rows {name x0 y0 x1 y1 keepouts} {
    global site grid row_height
    set block [ord::get_db_block]
    set first [expr {int(ceil($y0 / $row_height - 1e-6))}]
    set last [expr {int(floor($y1 / $row_height + 1e-6)) - 1}]
    for {set row $first} {$row <= $last} {incr row} {
        set bottom [expr {$row * $row_height}]
        set top [expr {$bottom + $row_height}]
        set spans [list [list $x0 $x1]]
        foreach keepout $keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$ky1 <= $bottom || $ky0 >= $top} continue
            set cut {}
            foreach span $spans {
                lassign $span sx0 sx1
                if {$kx1 <= $sx0 || $kx0 >= $sx1} { lappend cut $span; continue }
                if {$kx0 > $sx0} { lappend cut [list $sx0 $kx0] }
                if {$kx1 < $sx1} { lappend cut [list $kx1 $sx1] }
            }
            set spans $cut
        }
        foreach span $spans {
            lassign $span sx0 sx1
            set start [expr {ceil($sx0 / $grid - 1e-6) * $grid}]
            set sites [expr {int(floor(($sx1 - $start) / $grid + 1e-6))}]
            if {$sites < 10} continue
            odb::dbRow_create $block ${name}_${row}_[llength [$block getRows]] $site \
                [ord::microns_to_dbu $start] [ord::microns_to_dbu $bottom] \
                [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL $sites [ord::microns_to_dbu $grid]
        }
    }
}

set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
# The spine's rows stop two sites short of the partitions. Their abstract blocks Metal1 up to its edge,
# so a rail or a cell pin at the end of a row would touch it.
set keepouts [lmap memory [list $poses $directions $ranges $log_weights] { box $memory $halo }]
set partition_gap [expr {2 * $grid}]
add_rows spine [expr {$spine_west + $partition_gap}] $end_margin [expr {$spine_east - $partition_gap}] \
    [expr {$die_height - $end_margin}] $keepouts
# The channel's rows run on to meet the spine's, since a gap between their ends leaves the two n-wells
# closer than rule NW.b allows.
add_rows channel $side_margin [expr {$channel_south + 4.0}] [expr {$spine_west + $partition_gap}] \
    [expr {$channel_north - 4.0}] {}

# WEST CHANNEL
# A partial blockage keeps logic out of the channel, which is meant for the port buffers and repeaters that
# repair puts on the long port nets. Placement handles it in two steps.
create_blockage -region [list $side_margin $channel_south $spine_west $channel_north] -max_density 1

source [file dirname [info script]]/../scan_replace.tcl

# PINS
# Every port enters through the mouth of the west channel, on Metal3 and Metal5 at one track apart, and
# the clock in its middle.
set mouth_south [expr {$channel_south + 2.0}]
set mouth_north [expr {$channel_north - 2.0}]
place_pin -pin_name clk -layer Metal5 -location [list 0 [snap [expr {($channel_south + $channel_north) / 2}] 0.42]] \
    -force_to_die_boundary
set ports [lmap port [get_ports *] { get_full_name $port }]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $ports clk] -region left:$mouth_south-$mouth_north
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal4} -min_distance 1 -min_distance_in_tracks

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
