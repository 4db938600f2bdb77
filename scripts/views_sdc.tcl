# Mode constraints as the chip reads them
source flow/closure.tcl
set mode $::env(VIEWS_MODE)
set views [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "build/views"}]
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$out/final.odb"}]
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$out/final.spef"}]
set sdc [dict get {func FUNC_SDC shift SHIFT_SDC} $mode]

# Read both corners and the routed parasitics
read_kit_corners
read_db $database
set_parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# Read the mode with the tree built
# The committed SDC finds its port references by measuring the tree through the sign-off's helper, so they are
# measured here on the routed block at both corners and written out as plain SDC.
set ::clock_tree_built 1
read_constraints $::env($sdc)
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "clock [get_full_name $clock] is not propagated"
    }
}

# Write them out
file mkdir $views
write_sdc -no_timestamp -digits 2 $views/tcu_$mode.sdc
puts "Wrote $views/tcu_$mode.sdc from $::env($sdc)"
