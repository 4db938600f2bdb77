# Layout check procedures
set failures 0

# Print a verdict and count a failure
proc verdict {name errors {detail ""}} {
    if {[llength $errors]} {
        incr ::failures
        puts "FAIL $name"
        foreach error [lrange $errors 0 9] {
            puts "     $error"
        }
        if {[llength $errors] > 10} {
            puts "     ... [llength $errors] in all"
        }
    } else {
        puts "pass $name $detail"
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc area_of {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Taps, end caps, fillers and decaps
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}}]
}

# Check pin sides, layers and the order of the stage-group ports
# Returns the errors, the pin centres of each group, the west pins and the supply count.
proc pin_sides {block} {
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set errors {}
    set groups {}
    set west {}
    set supplies 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach pin $pins {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $::supply_pin_layer} {
                        lappend errors "$name has a pin on [[$box getTechLayer] getName], expected $::supply_pin_layer"
                    }
                }
            }
            incr supplies
            continue
        }
        if {[llength $pins] != 1} {
            lappend errors "$name has [llength $pins] pins"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[regexp {^sg([0-9])_} $name -> group]} {
            if {[$box yMax] != [$die yMax]} {
                lappend errors "$name is not on the north edge"
            }
            if {$layer ni $::pin_layers_north} {
                lappend errors "$name is on $layer, expected one of $::pin_layers_north"
            }
            set start [expr {[$core xMin] + $group * [$core dx] / 8.0}]
            if {$x < $start || $x > $start + [$core dx] / 8.0} {
                lappend errors [format "%s at x %.2f um lies outside the eighth of group %d" $name [microns $x] $group]
            }
            dict lappend groups $group $x
        } else {
            if {[$box xMin] != [$die xMin]} {
                lappend errors "$name is not on the west edge"
            }
            if {$layer ni $::pin_layers_west} {
                lappend errors "$name is on $layer, expected one of $::pin_layers_west"
            }
            lappend west [list $y $name]
        }
    }
    for {set group 0} {$group < 8} {incr group} {
        if {![dict exists $groups $group]} {
            lappend errors "no pins of group $group"
            continue
        }
        set count [llength [dict get $groups $group]]
        if {$count != 295} {
            lappend errors "group $group has $count pins, expected 295"
        }
        if {$group > 0 && [dict exists $groups [expr {$group - 1}]]} {
            set east_of_previous [tcl::mathfunc::max {*}[dict get $groups [expr {$group - 1}]]]
            if {[tcl::mathfunc::min {*}[dict get $groups $group]] <= $east_of_previous} {
                lappend errors "group $group does not lie east of group [expr {$group - 1}]"
            }
        }
    }
    return [list $errors $groups $west $supplies]
}
