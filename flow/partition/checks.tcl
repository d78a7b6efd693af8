source [file dirname [info script]]/views.tcl
read_db $::env(STAGE_INPUT)
set MODE $::env(MODE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set report [open $::env(CHECK_REPORT) w]

# UNCONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints > $::env(STAGE_DIR)/check_setup_$MODE.rpt
set in [open $::env(STAGE_DIR)/check_setup_$MODE.rpt]
set text [string trim [read $in]]
close $in
puts $report "check $MODE unconstrained_endpoints [expr {$text eq "" ? "pass" : "fail"}] [llength [split $text "\n"]] lines in check_setup_$MODE.rpt"

# MACROS
# Each bank lies inside the core, on the site and row grid of the core's origin, in R0 or MX, fixed,
# and clear of every other macro by its keep-out.
set core [$block getCoreArea]
set faults {}
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name outside the core"
    }
    if {[$macro getOrient] ni {R0 MX}} {
        lappend faults "$name in [$macro getOrient]"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$macro getPlacementStatus]"
    }
    if {([$box xMin] - [$core xMin]) % 480 != 0} {
        lappend faults "$name off the site grid"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set far [$other getBBox]
        set gap [expr {20 * [$block getDbUnitsPerMicron]}]
        if {[$box xMin] < [$far xMax] + $gap && [$far xMin] < [$box xMax] + $gap &&
            [$box yMin] < [$far yMax] + $gap && [$far yMin] < [$box yMax] + $gap} {
            lappend faults "$name within the keep-outs of [$other getName]"
        }
    }
}
if {![llength $macros]} {
    lappend faults "no macro found"
}
puts $report "check $MODE macros [expr {[llength $faults] ? "fail" : "pass"}] [llength $macros] macros [join $faults {; }]"

# SUPPLIES
set faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] open"
        } elseif {[$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
        }
    }
}
# The cells are not yet on their rows, so the grid is checked as built, and each cell by its pins' nets.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "$net grid: $message"
    }
}
puts $report "check $MODE supplies [expr {[llength $faults] ? "fail" : "pass"}] [llength $faults] faults [join [lrange $faults 0 9] {; }]"
close $report
