read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_INPUT)

# Only the clock nets are drawn, over the banks and the outlines of the cells.
set hidden {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Reset Layers/TopMetal1} {
    lappend hidden -display_option [list $control false]
}
save_image -width 800 {*}$hidden $::env(PICTURE)
