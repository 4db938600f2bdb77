# Floorplan and scan targets
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set scan_db [expr {[info exists ::env(CHECK_SCAN_DB)] ? $::env(CHECK_SCAN_DB) : "$out/scan.odb"}]
set placed_db [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : "$out/placed.odb"}]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
source $settings

source [file join [file dirname [info script]] check_common.tcl]

# Utilization after scan replacement, before placement
puts "Checking $scan_db"
set scan_database [odb::dbDatabase_create]
odb::read_db $scan_database $scan_db
set block [[$scan_database getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    if {![physical_only [$inst getMaster]]} {
        set used [expr {$used + [area_of [$inst getMaster]]}]
    }
}
set percent [expr {100.0 * $used / $core_area}]
set errors {}
if {abs($percent - 100.0 * $utilization) > 2.0} {
    lappend errors [format "utilization %.1f%%, target %.0f%% within 2 points" $percent [expr {100.0 * $utilization}]]
}
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - $aspect_ratio) > 0.05} {
    lappend errors [format "core is %.2f times as wide as tall, target %.1f" $ratio $aspect_ratio]
}
verdict utilization $errors [format "(%.1f%% of %.0f um2, %.2f x %.2f um)" $percent $core_area [microns [$core dx]] [microns [$core dy]]]

# Load the placed design
puts "Checking $placed_db"
read_db $placed_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]

# Scan flop share
set errors {}
set scan 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[string match ICG* [$master getName]]} continue
    incr flops
    if {[string match SDFH* [$master getName]]} {
        incr scan
    } else {
        lappend errors "[$inst getName] is [$master getName], not a scan flop"
    }
}
if {$flops == 0} {
    lappend errors "no flops found"
}
verdict scan_flops $errors "($scan of $flops flops are SDFH scan flops)"

# Macro orientation, south edge and keep-outs
set errors {}
set macros {}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set west_of_centre [expr {([$box xMin] + [$box xMax]) / 2 < $centre}]
    set expected [expr {$west_of_centre && [[$inst getMaster] getName] ni $west_facing_masters ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        lappend errors "[$inst getName] is [$inst getOrient], expected $expected"
    }
}
verdict macro_orientation $errors "([llength $macros] macros, staging and undo pins facing the centre channel)"

set errors {}
set columns {}
foreach inst $macros {
    set box [$inst getBBox]
    set x [$box xMin]
    if {![dict exists $columns $x] || [$box yMin] < [dict get $columns $x]} {
        dict set columns $x [$box yMin]
    }
}
dict for {x bottom} $columns {
    if {$bottom != [$core yMin]} {
        lappend errors [format "macro column at x %.2f um starts %.2f um above the core's south edge" [microns $x] [microns [expr {$bottom - [$core yMin]}]]]
    }
}
if {[dict size $columns] != 11} {
    lappend errors "[dict size $columns] macro columns, expected 11 in one row"
}
verdict macro_row $errors "([dict size $columns] columns flush with the south edge)"

set errors {}
set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= $x0 && [$area yMin] <= [expr {max($y0, [$core yMin])}] && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend errors "[$inst getName] has no placement blockage over its keep-out"
    }
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
            lappend errors "row [$row getName] enters the keep-out of [$inst getName]"
        }
    }
    lappend keep_outs [list [$inst getName] $x0 $y0 $x1 $y1]
}

# Cells are held out of the keep-outs once they are legalized on rows; global placement may still overlap them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED" && ([lindex [$inst getOrigin] 1] - [$core yMin]) % $row_height} {
        set legal 0
        break
    }
}
if {$legal} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach keep_out $keep_outs {
            lassign $keep_out name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend errors "[$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
verdict keep_outs $errors [format "(%.2f um around every macro, blockages and rows%s)" $macro_halo \
    [expr {$legal ? ", legalized cells" : "; cells not legalized yet"}]]

# Pin sides and order
lassign [pin_sides $block] errors groups west supplies
if {[lindex [lsort -real -index 0 $west] 0 1] ne "clk"} {
    lappend errors "clk is not the southmost pin of the west edge"
}
verdict pins $errors "(north: groups 0 to 7 west to east, [llength $west] pins west with clk at the south end, $supplies supplies on $supply_pin_layer)"

# Routing layers in the flow settings
set errors {}
set technology [ord::get_db_tech]
set top_signal [[$technology findLayer M7] getRoutingLevel]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    set top [lindex [split $range -] end]
    set layer [$technology findLayer $top]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_signal} {
        lappend errors "$kind routing reaches $top, above M7"
    }
}
foreach layers [list $pin_layers_north $pin_layers_west] {
    foreach name $layers {
        if {[[$technology findLayer $name] getRoutingLevel] > $top_signal} {
            lappend errors "pins on $name, above M7"
        }
    }
}
verdict routing_layers $errors "(signal $signal_layers, clock $clock_layers)"

if {$failures} {
    puts "check_floorplan: $failures check(s) failed"
    exit 1
}
puts "check_floorplan: all checks passed"
