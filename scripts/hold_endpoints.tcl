source [file dirname [info script]]/flat_setup.tcl
file delete $report_dir/endpoints.txt

# HOLD SLACK BY ENDPOINT
# The worst hold slack of every endpoint in the functional mode, at fast and slow.
set rows {}
foreach scene {func_fast func_slow} {
    with_output_to_variable text [list report_checks -path_delay min -scenes $scene -format end \
        -group_path_count 1000000 -endpoint_path_count 1 -digits 4]
    set count 0
    foreach line [split $text "\n"] {
        if {[string trim $line] eq "" || [regexp {^(min_delay/hold group|\s+Required|Endpoint\s|-+$|No paths)} $line]} continue
        if {![regexp {^(\S+)(?:\s+\([^)]*\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> endpoint slack]} {
            error "unparsed endpoint line '$line'"
        }
        lappend rows "$scene $endpoint $slack"
        incr count
    }
    if {!$count} {
        error "no hold endpoints in $scene"
    }
}
set handle [open $report_dir/endpoints.txt w]
puts $handle [join $rows "\n"]
close $handle
