# Pins of stage groups 2 and 5 exchanged on the north edge
set block [ord::get_db_block]
set moves {}
foreach bterm [$block getBTerms] {
    if {![regexp {^sg([25])_(.*)$} [$bterm getName] -> group field]} continue
    set box [lindex [[lindex [[$block findBTerm sg[expr {7 - $group}]_$field] getBPins] 0] getBoxes] 0]
    lappend moves [list [$bterm getName] [[$box getTechLayer] getName] \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
}
foreach move $moves {
    lassign $move name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
