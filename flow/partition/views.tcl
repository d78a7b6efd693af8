read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# One corner a session, slow unless the stage names another.
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set corner_upper [string toupper $corner]
read_liberty $::env(STDCELL_${corner_upper}_LIB)
foreach lib $::env(MACRO_${corner_upper}_LIBS) {
    read_liberty $lib
}

set_thread_count $::env(THREADS)
source $::env(LAYOUT_HOOKS)
