# The caller sets LEVEL, the netlists, the SDC, the libraries and one SPEF for each level and corner.
# The top is linked with its partitions as netlists, so every path across a boundary is timed whole.
set level $::env(LEVEL)
set partitions {u_partition_nw u_partition_sw u_partition_ne u_partition_se}
set corners {slow fast}
if {[info exists ::env(FLAT_CORNERS)]} {
    set corners $::env(FLAT_CORNERS)
}
set modes {func shift}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

proc need_file {path what} {
    if {$path eq "" || ![file exists $path]} {
        error "no $what ($path)"
    }
}

# LIBRARIES
# Linked from Liberty alone, so the partition is never a macro here.
foreach corner $corners {
    set corner_upper [string toupper $corner]
    set libs($corner) [concat $::env(STDCELL_${corner_upper}_LIB) $::env(MACRO_${corner_upper}_LIBS)]
    foreach lib $libs($corner) {
        need_file $lib "$corner library"
        read_liberty $lib
    }
}
set_thread_count $::env(THREADS)

# NETLISTS
need_file $::env(PARTITION_NETLIST) "partition netlist"
read_verilog $::env(PARTITION_NETLIST)
if {$level eq "raycast_top"} {
    need_file $::env(TOP_NETLIST) "top netlist"
    read_verilog $::env(TOP_NETLIST)
}
link_design $level

# CONSTRAINTS
# Read once to create the modes and again once the scenes have parasitics, so that the port budgets
# count from the propagated clock arrival at the port registers.
proc read_modes {} {
    foreach mode $::modes {
        set ::MODE $mode
        read_sdc -mode $mode $::env(SDC_FILE)
    }
}
need_file $::env(SDC_FILE) "constraints"
set ::clock_tree_built 0
read_modes

# PARASITICS
# Read for each scene of a corner, the level's own file first and then one a partition instance. Files
# read under one name would replace each other.
foreach mode $modes {
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $libs($corner)
    }
}
foreach corner $corners {
    set corner_upper [string toupper $corner]
    foreach mode $modes {
        if {$level eq "raycast_top"} {
            need_file $::env(TOP_SPEF_${corner_upper}) "$corner top parasitics"
            read_spef -corner ${mode}_$corner $::env(TOP_SPEF_${corner_upper})
            need_file $::env(PARTITION_SPEF_${corner_upper}) "$corner partition parasitics"
            foreach partition $partitions {
                read_spef -corner ${mode}_$corner -path $partition $::env(PARTITION_SPEF_${corner_upper})
            }
        } else {
            need_file $::env(PARTITION_SPEF_${corner_upper}) "$corner partition parasitics"
            read_spef -corner ${mode}_$corner $::env(PARTITION_SPEF_${corner_upper})
        }
    }
}
set ::clock_tree_built 1
read_modes

# Every driver must carry parasitics, or the figures are not extracted ones.
with_output_to_variable annotation report_parasitic_annotation
set annotation_text [string trim $annotation]
if {![regexp -nocase {unannotated[^0-9]*([0-9]+)} $annotation_text -> unannotated]} {
    error "unparsed parasitic annotation report: $annotation_text"
}
