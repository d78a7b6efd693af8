read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_INPUT)

# The upper straps are hidden, so that the partitions, memories and cells show. Below 1000 pixels across
# the die, the spine's cells are too small to be drawn.
set hidden {}
foreach control {Layers/TopMetal2 Layers/TopMetal1 Nets/Power Nets/Ground} {
    lappend hidden -display_option [list $control false]
}
save_image -width 1000 {*}$hidden $::env(PICTURE)
