# Pins of stage group 3 drawn 10% closer together towards the group's west end
set block [ord::get_db_block]
set pins {}
foreach bterm [$block getBTerms] {
    if {![string match sg3_* [$bterm getName]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend pins [list [$bterm getName] [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [$box getDX] [$box getDY]]
}
set west [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 2}]]
foreach pin $pins {
    lassign $pin name layer x y width height
    set x [expr {round($west + 0.9 * ($x - $west))}]
    place_pin -pin_name $name -layer $layer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -pin_size [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
}
