source [file dirname [info script]]/views.tcl
read_db $::env(STAGE_INPUT)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins, so the top feeds them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The rails join TopMetal1 where it crosses them. Metal5 straps run only over the banks: along the
# rails they would need vias over the whole width of the core, which wall off Metal2 to Metal4.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 50.4 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MAP BANKS
# The banks' VDD! pins reach only 39 um into the periphery and VDDARRAY! covers the array, so the
# Metal5 straps over a bank repeat every 20 um to cross both with each net.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE \
    -halo {10 10 10 10} -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width 1.8 -spacing 3.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_DIR)/pdn.odb
write_def $::env(STAGE_DIR)/pdn.def
