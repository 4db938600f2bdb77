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
# M5 and M6 straps come in VDD and VSS pairs. The M5 pitch is below the width of the narrowest SRAM (8.36 um), so
# every macro has straps of both nets over it, and the M6 pitch is below the height of the shortest (6 um).
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# Risers on M7 from the M6 straps to the chip grid
add_pdn_stripe -grid core -layer M7 -width $riser_width -spacing 0.096 -pitch $riser_pitch -offset 1.0

# Chip grid on M8 and M9, the two nets evenly interleaved
set chip_grid_spacing [expr {$chip_grid_pitch / 2 - $chip_grid_width}]
add_pdn_stripe -grid core -layer M8 -width $chip_grid_width -spacing $chip_grid_spacing -pitch $chip_grid_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $chip_grid_width -spacing $chip_grid_spacing -pitch $chip_grid_pitch -offset 2.0

# Vias between adjacent layers
# Cuts from V6 up are spread to the spacing that the DRC deck wants, wider than pdngen's default arrays. Only the
# rails reach M5 through a stack, one cut wide.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4
# The large SRAMs and the last-writer ways take their pins to the core's M5 straps over them. The descriptor macros
# draw about eight times the current per area of a 256x128, and the IR analysis draws it from the middle of each pin,
# so they get wide M5 straps every 1.08 um and M6 straps over every second pin pair. Cuts from M4 stay two to a
# crossing, because a wider array leaves an M4 shape as tall as the pin (96 nm), which the deck's M4.W.3 forbids.
define_pdn_grid -name small_macros -voltage_domains CORE -macro -cells fakeram7_64x28 -grid_over_pg_pins \
    -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid small_macros -layer M5 -width 0.312 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.3
add_pdn_stripe -grid small_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 1.536 -offset 0.288
add_pdn_connect -grid small_macros -layers {M4 M5} -max_columns 2
add_pdn_connect -grid small_macros -layers {M5 M6}
add_pdn_connect -grid small_macros -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo [lrepeat 4 $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies floorplan

write_stage pdn
