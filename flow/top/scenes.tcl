read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Setup binds at slow and hold at fast, in both modes. Each scene takes its own corner's views of the
# cells, the memories and the partition.
set slow_libs [concat $::env(STDCELL_SLOW_LIB) $::env(MACRO_SLOW_LIBS)]
set fast_libs [concat $::env(STDCELL_FAST_LIB) $::env(MACRO_FAST_LIBS)]
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
set_thread_count $::env(THREADS)
source $::env(LAYOUT_HOOKS)
read_db $::env(STAGE_INPUT)

proc read_modes {} {
    foreach mode {func shift} {
        set ::MODE $mode
        read_sdc -mode $mode $::env(SDC_FILE)
    }
}
read_modes
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_opt_config -keep_port_buffers 1
set_dont_use {sg13g2_sdfbbp_* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Signals route up to TopMetal1 outside the partitions. Metal1 is left to the cells' pins and rails.
# The clock layers hold for the trunk, the nets that reach no clock pin.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set block [ord::get_db_block]
