# Flow procedures
source flow/settings.tcl
suppress_message STA 1212
set out $::env(FLOW_OUT)
set_thread_count $threads

# Read the kit's views
proc read_kit {{with_lefs 1}} {
    if {$with_lefs} {
        read_lef $::tech_lef
        foreach lef [concat $::cell_lefs $::macro_lefs] {
            read_lef $lef
        }
    }
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
}

# Set wire parasitics for estimates
proc set_parasitics {} {
    source $::platform/setRC.tcl
    # M8 and M9 carry only the supply grid; the platform leaves them without resistance.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Read a stage's database and the functional constraints
proc load_stage {stage} {
    read_kit 0
    read_db $::out/$stage.odb
    set_parasitics
    read_constraints $::env(FUNC_SDC)
}

# Read constraints and stop on any that match nothing
proc read_constraints {sdc} {
    puts "Reading $sdc"
    tee -variable messages -quiet "read_sdc $sdc"
    if {$messages ne ""} {
        puts $messages
    }
    set unmatched [regexp -all -line {not found|no valid objects|STA-03[0-9][0-9]} $messages]
    if {$unmatched} {
        error "$sdc: $unmatched constraint(s) match nothing"
    }
}

# Tell whether a net is driven by a tie cell, directly or through buffers
proc tied {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match TIE* [$master getName]]} {
            return 1
        }
        if {[string match BUF* [$master getName]]} {
            return [tied [[[$iterm getInst] findITerm A] getNet]]
        }
    }
    return 0
}

# Stop on unconstrained endpoints and unclocked registers
# check_setup does not see an output without an output delay, so every output that switches must have a finite slack.
proc check_constrained {} {
    tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_input_delay -generated_clocks -loops}
    set block [ord::get_db_block]
    foreach port [all_outputs] {
        if {[get_property $port slack_max] ne "INF"} continue
        set net [[$block findBTerm [get_full_name $port]] getNet]
        if {$net ne "NULL" && ![tied $net]} {
            append report "untimed output [get_full_name $port]\n"
        }
    }
    if {$report ne ""} {
        puts $report
        error "constraints leave parts of the design untimed (check_setup above)"
    }
    puts "check_setup: every endpoint is constrained"
}

# Count a macro's signal pins whose centre line is not on a track of their layer
proc pins_off_track {inst} {
    set block [ord::get_db_block]
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} continue
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set tracks [$grid getGridY]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set tracks [$grid getGridX]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        if {($centre - [lindex $tracks 0]) % $pitch} {
            incr count
        }
    }
    return $count
}

# Stop on a macro that overlaps another, lies off the grid or outside the core
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set errors {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} {
            lappend errors "$name is not placed"
            continue
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        lassign [$inst getOrigin] origin_x origin_y
        if {$origin_x % $grid || $origin_y % $grid} {
            lappend errors "$name is off the manufacturing grid at ([expr {double($origin_x) / $dbu}], [expr {double($origin_y) / $dbu}])"
        }
        set off_track [pins_off_track $inst]
        if {$off_track} {
            lappend errors "$name has $off_track pins off their layer's routing tracks"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        foreach other $boxes {
            lassign $other other_name a0 b0 a1 b1
            if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                lappend errors "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
    foreach message $errors {
        puts "macro: $message"
    }
    if {[llength $errors]} {
        error "[llength $errors] illegal macro placement(s)"
    }
    puts "check_macros: [llength $boxes] macros inside the core, on grid, without overlap"
}

# Stop on a supply pin without a net, and on a grid that does not reach every instance
# Before legalization only fixed instances (macros, taps) touch the rails, so the grid is checked against those.
proc check_supplies {{grid none}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
                incr open
            }
        }
    }
    if {$open} {
        error "$open unconnected supply pin(s)"
    }
    puts "check_supplies: every supply pin is on its net"
    if {$grid eq "none"} {
        return
    }
    # Lift signal pins tied to a supply (scan inputs before stitching) off it during the check, because they have no
    # rail shape for the grid to reach.
    set tied {}
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend tied [list $iterm $net]
            }
        }
    }
    foreach pair $tied {
        [lindex $pair 0] disconnect
    }
    set options [expr {$grid eq "placed" ? {} : {-floorplanning}}]
    set failure ""
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$options -error_file $::out/reports/grid_$net.rpt} message]} {
            set failure "power grid check failed on $net: $message"
            break
        }
    }
    foreach pair $tied {
        [lindex $pair 0] connect [lindex $pair 1]
    }
    if {$failure ne ""} {
        error $failure
    }
    puts "check_supplies: both grids reach every [expr {$grid eq "placed" ? "instance" : "fixed instance"}]"
}

# Add the measured routing loss to the header pool's paths
# The header pool's wires route longer than their estimate: on the third full pass its endpoints lost 20 to 43 ps
# from global route to the extracted route (up to 38% more load on the offer path's nets), while the rest of the
# block gained. Repairs on estimated wires therefore time the data paths into the pool at 1.10 rather than the
# constraints' 1.05. Sign-off and the ECO, on extracted wires, keep the constraints' derate.
proc derate_header_pool {} {
    set endpoints [get_pins -quiet u_ingest.u_header_pool.*/D]
    if {![llength $endpoints]} {
        error "no header pool registers to derate"
    }
    set cells [get_fanin -to $endpoints -only_cells -flat]
    set nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cells -filter "direction == output"]]
    set_timing_derate -late -data -cell_delay $::header_pool_derate $cells
    set_timing_derate -late -data -net_delay $::header_pool_derate $nets
    puts "Header pool: [llength $cells] cells and [llength $nets] nets in the fan-in of [llength $endpoints] registers derated to $::header_pool_derate"
}
set header_pool_derate 1.10

# Add the measured routing loss to the clock gates' enable paths
# A clock gate's capture clock arrives about 150 ps before its registers', so its enable path has the block's
# least spare time. On the sixth release attempt (commit 6300df0) the enable of port station 0's return gate read
# +32.6 ps at global route and -12.2 ps extracted: a 44.8 ps loss, the largest of any endpoint there (register
# endpoints lost at most 27.5 ps). Its 588 ps of underated data delay grew 47 ps, on a 77-load net whose branch to
# the gate's OR3 ran back 37 um past its driver. Repairs on estimated wires therefore time the data paths into
# every clock gate enable at 1.13, which is 1.05 plus that loss over that delay. Sign-off and the ECO, on extracted
# wires, keep the constraints' derate.
proc derate_gate_enables {} {
    set endpoints [get_pins -quiet -hierarchical */ENA]
    if {![llength $endpoints]} {
        error "no clock gate enables to derate"
    }
    set cells [get_fanin -to $endpoints -only_cells -flat]
    set nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cells -filter "direction == output"]]
    set_timing_derate -late -data -cell_delay $::gate_enable_derate $cells
    set_timing_derate -late -data -net_delay $::gate_enable_derate $nets
    puts "Clock gate enables: [llength $cells] cells and [llength $nets] nets in the fan-in of [llength $endpoints] enables derated to $::gate_enable_derate"
}
set gate_enable_derate 1.13
if {![info exists calibrate_estimates]} {
    set calibrate_estimates 1
}

# Report setup timing of the functional mode
proc timing_report {} {
    report_tns
    report_wns
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format short
    report_checks -path_delay max -fields {slew cap input_pin fanout} -digits 1
}
proc report_setup {stage} {
    tee -file $::out/reports/${stage}_timing.rpt -quiet timing_report
    puts "$stage: WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
}

# Write the stage's database
proc write_stage {stage} {
    write_db $::out/$stage.odb
    puts "Wrote $::out/$stage.odb"
}
