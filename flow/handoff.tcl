read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# One corner a session, slow unless the view names another.
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set corner_upper [string toupper $corner]
set libs [concat $::env(STDCELL_${corner_upper}_LIB) $::env(MACRO_${corner_upper}_LIBS)]
foreach lib $libs {
    read_liberty $lib
}
set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set level [$block getName]
set view_dir $::env(VIEW_DIR)
set view $::env(HANDOFF_VIEW)

# NETLISTS
# Fill cells have supply pins alone and carry no logic, so both netlists leave them out.
if {$view eq "netlist"} {
    set fill {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {$name in $fill} continue
        set signals 0
        foreach term [$master getMTerms] {
            incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend fill $name
        }
    }
    puts "netlists leave out [llength $fill] cells without signal pins: [lsort $fill]"
    write_verilog -remove_cells $fill $view_dir/$level.v
    write_verilog -include_pwr_gnd -remove_cells $fill $view_dir/$level.pg.v
    exit
}

if {$view ni {func shift}} {
    error "HANDOFF_VIEW is $view, not netlist, func or shift"
}

# PARASITICS
# The hand-off's own SPEF of this corner, which is sign-off's extraction of this layout. Every loaded
# net of the database must find its parasitics there, or the file is of another layout.
read_spef -name $corner $view_dir/${level}_$corner.spef
set_mode $view
define_scene ${view}_$corner -mode $view -liberty $libs -spef $corner

# A driver without loads has no net to annotate, so only loaded drivers count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) partially unannotated} $annotation -> partial]} {
    error "unparsed parasitic annotation report: [string trim $annotation]"
}
set bare {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "unannotated driver '$name' is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
if {[llength $bare] || $partial} {
    error "[llength $bare] loaded drivers without parasitics and $partial in part, such as [lrange $bare 0 2]: the SPEF is not of this layout"
}
puts "parasitics: every loaded driver annotated"

# CONSTRAINTS
# The SDC is read with the tree built and one corner loaded, as sign-off reads it, so that its port
# budgets name the register whose clock arrival is nearest the mean at this corner. It is written out
# resolved, without the helper that it sources. With one library loaded, its drivers name their cell
# alone, which resolves at every corner.
set ::clock_tree_built 1
set ::MODE $view
read_sdc -mode $view $::env(SDC_FILE)
write_sdc -mode $view -digits 4 $view_dir/${level}_${view}_$corner.sdc
