# Final layout targets
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set final_db [expr {[info exists ::env(CHECK_FINAL_DB)] ? $::env(CHECK_FINAL_DB) : "$out/final.odb"}]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
source $settings
source [file join [file dirname [info script]] check_common.tcl]

# Load the design
puts "Checking $final_db"
if {![file exists $final_db]} {
    puts "FAIL database: missing $final_db"
    exit 1
}
read_db $final_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Sort the instances
set cells {}
set macros {}
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [area_of $master]}]
    } elseif {[physical_only $master]} {
        lappend cells $inst
        set physical_area [expr {$physical_area + [area_of $master]}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + [area_of $master]}]
    }
}

# Utilization and outline
set errors {}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - $aspect_ratio) > 0.05} {
    lappend errors [format "core is %.2f times as wide as tall, target %.1f" $ratio $aspect_ratio]
}
verdict utilization $errors [format "(%.1f%% of %.0f um2 with cells %.0f um2 and macros %.0f um2, %.0f%% at the floorplan, core %.2f x %.2f um)" \
    $percent $core_area $cell_area $macro_area [expr {100.0 * $utilization}] [microns [$core dx]] [microns [$core dy]]]

# Density on the rows
set errors {}
set row_area 0.0
set row_height 0
set row_origins {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
    set row_height [$box dy]
    dict set row_origins [$box yMin] 1
}
set density [expr {$row_area > 0 ? 100.0 * ($cell_area + $physical_area) / $row_area : 0.0}]
if {$row_area == 0} {
    lappend errors "no rows"
} elseif {$density > 100.0} {
    lappend errors [format "standard cells take %.1f%% of the row area" $density]
}

# Collect each row's occupants, macros included
puts "Sweeping [llength $cells] cells and [llength $macros] macros over [dict size $row_origins] row positions"
set occupants {}
foreach inst $cells {
    if {![$inst isPlaced]} {
        lappend errors "[$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $row_origins [$box yMin]]} {
        lappend errors [format "%s at y %.3f um is off the rows" [$inst getName] [microns [$box yMin]]]
        continue
    }
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupants $y [list [$box xMin] [$box xMax] [$inst getName]]
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    foreach y [dict keys $row_origins] {
        if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
            dict lappend occupants $y [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
}

# Find overlaps along each row
set overlaps 0
dict for {y row} $occupants {
    set reach ""
    foreach occupant [lsort -integer -index 0 $row] {
        lassign $occupant x0 x1 name
        if {$reach ne "" && $x0 < [lindex $reach 0]} {
            incr overlaps
            lappend errors [format "%s overlaps %s at x %.3f um, y %.3f um" $name [lindex $reach 1] [microns $x0] [microns $y]]
        }
        if {$reach eq "" || $x1 > [lindex $reach 0]} {
            set reach [list $x1 $name]
        }
    }
}
verdict density $errors [format "(%.1f%% of %.0f um2 of rows, taps and fillers included, no overlaps)" $density $row_area]

# SLVT share of the logic cells
# Taps, fillers and decaps are physical-only and not counted.
set errors {}
set logic 0
set slvt 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[physical_only $master]} continue
    incr logic
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
if {$logic == 0} {
    lappend errors "no logic cells"
} elseif {$share > 35.0} {
    lappend errors [format "%d of %d logic cells (%.1f%%) are SLVT, limit 35%%" $slvt $logic $share]
}
verdict slvt_share $errors [format "(%d of %d logic cells, %.1f%%, limit 35%%)" $slvt $logic $share]

# Stage-group pins and their spacing
# Pins snap to M5 and M7 tracks (0.064 um at most), so a group's centre moves by
# a track and two centres by about 0.13 um. Two percent of the pitch allows for
# that and still catches a group that is shifted by a few pin positions.
lassign [pin_sides $block] errors groups west supplies
set pitch [expr {[$core dx] / 8.0}]
set tolerance [expr {0.02 * $pitch}]
set spacings {}
set previous ""
for {set group 0} {$group < 8} {incr group} {
    if {![dict exists $groups $group]} {
        set previous ""
        continue
    }
    set pins [dict get $groups $group]
    set centre [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2.0}]
    if {$previous ne ""} {
        set spacing [expr {$centre - $previous}]
        lappend spacings [microns $spacing]
        if {abs($spacing - $pitch) > $tolerance} {
            lappend errors [format "groups %d and %d are %.2f um apart, pitch %.2f um within %.2f um" \
                [expr {$group - 1}] $group [microns $spacing] [microns $pitch] [microns $tolerance]]
        }
    }
    set previous $centre
}
if {[llength $spacings]} {
    set range [format "%.2f to %.2f um" [tcl::mathfunc::min {*}$spacings] [tcl::mathfunc::max {*}$spacings]]
} else {
    set range "none"
}
verdict pins $errors [format "(groups 0 to 7 west to east, each in its eighth, centres %s apart for a pitch of %.2f um within %.2f um)" \
    $range [microns $pitch] [microns $tolerance]]

if {$failures} {
    puts "check_final: $failures check(s) failed"
    exit 1
}
puts "check_final: all checks passed"
