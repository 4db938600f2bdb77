# Power grid
source flow/common.tcl
read_kit 0
read_db $out/floorplan.odb
set_parasitics

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and core straps
# The M5 pitch is below the width of the narrowest SRAM (8.36 um), so every macro has straps of both nets over it.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {2 * $strap_pitch}] -offset 0.513

# Chip grid on M8 and M9
add_pdn_stripe -grid core -layer M8 -width $chip_grid_width -spacing $chip_grid_width -pitch $chip_grid_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $chip_grid_width -spacing $chip_grid_width -pitch $chip_grid_pitch -offset 2.0

# Vias between layers
# M7 is left to signals, and M6 runs parallel to M8, so the M5 straps join M8 through stacked vias. Cuts from V5 up
# are spread to the spacing that the DRC deck wants, wider than pdngen's default arrays.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4 to the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo [lrepeat 4 $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies floorplan

write_stage pdn
