read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_INPUT)

# The grid is hidden, so that the banks and the placed cells show.
set hidden {}
foreach control {Layers/TopMetal1 Layers/Metal5 Nets/Power Nets/Ground} {
    lappend hidden -display_option [list $control false]
}
save_image -width 640 {*}$hidden $::env(PICTURE)
