# Floorplan
source flow/common.tcl

# Read the netlist
read_kit
read_verilog $out/synth.v
link_design $::env(RTL_TOP)
set_parasitics
read_constraints $::env(FUNC_SDC)
check_constrained

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}
proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Count cell area after scan replacement, and macro area
# Each DFFHQN flop is counted at the area of its SDFH twin, so the core is sized for the scan netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[regsub {^DFFHQN(x[0-9])_} $name {SDFH\1_} twin]} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Size the core for the target utilization at three times as wide as tall
# The west and east margins are three times the south and north ones, so the die keeps the aspect too.
set row_height 0.270
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {ceil($aspect_ratio * $core_height / $site_width) * $site_width}]
set side_margin [expr {$aspect_ratio * $core_margin}]
set die_width [expr {$core_width + 2 * $side_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Cell area %.1f um2 (scan flops), macro area %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $side_margin $core_margin [expr {$side_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Find macros by master and instance name
# A unit's macros are told apart by the first number in their instance name (bank or way), after the macro's own
# size (256x128) is taken out; names without a number are taken in name order.
proc find_macros {master pattern count {exclude ""}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![string match -nocase $pattern [$inst getName]]} continue
        if {$exclude ne "" && [string match -nocase $exclude [$inst getName]]} continue
        lappend found $inst
    }
    if {[llength $found] != $count} {
        error "expected $count $master instances matching $pattern, found [llength $found]"
    }
    set keyed {}
    foreach inst $found {
        regsub -all {[0-9]+x[0-9]+} [$inst getName] {} name
        set index [expr {[regexp {[0-9]+} $name index] ? $index : ""}]
        lappend keyed [list $index [$inst getName] $inst]
    }
    set indices [lsort -unique [lmap entry $keyed {lindex $entry 0}]]
    if {[llength $indices] == $count && [lsearch $indices ""] < 0} {
        set keyed [lsort -integer -index 0 $keyed]
    } else {
        set keyed [lsort -dictionary -index 1 $keyed]
    }
    set ordered {}
    foreach entry $keyed {
        puts "  $pattern ($master): [lindex $entry 1]"
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

puts "Macros found:"
set undo [find_macros fakeram_256x128 *undo* 4]
set entries [find_macros fakeram_256x128 * 4 *undo*]
set headers [find_macros fakeram_256x64 * 4]
set ways [find_macros fakeregfile_128x64 * 2]
set descriptors [find_macros fakeram7_64x28 * 2]

# Place macros in one row on the south edge, in data-flow order
# Pins are on each macro's left edge, so the staging and undo macros west of the centre channel are mirrored (MY)
# to face it. The descriptor and last-writer column stays unmirrored, facing ingest and the checker west of it.
set core_x0 $side_margin
set core_y0 $core_margin
set centre_x [expr {$core_x0 + $core_width / 2}]
set stack_gap 1.08
proc width_of {inst} {
    return [microns [[$inst getMaster] getWidth]]
}
proc height_of {inst} {
    return [microns [[$inst getMaster] getHeight]]
}
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
proc place_column {insts x orientation} {
    set y $::core_y0
    foreach inst $insts {
        place_macro -macro_name [$inst getName] -location [list [snap $x $::site_width] [snap $y $::row_height]] \
            -orientation $orientation
        set y [expr {$y + [height_of $inst] + $::stack_gap}]
    }
}

# Columns from the centre channel outwards: west side east to west, east side west to east
set west_columns [list [list [lindex $entries 1]] [lrange $headers 0 1] [list [lindex $entries 0]] \
    [list [lindex $undo 1]] [list [lindex $undo 0]] [concat $ways $descriptors]]
set east_columns [list [list [lindex $entries 2]] [lrange $headers 2 3] [list [lindex $entries 3]] \
    [list [lindex $undo 2]] [list [lindex $undo 3]]]
set x [expr {$centre_x - $centre_channel / 2}]
foreach column $west_columns {
    set width [tcl::mathfunc::max {*}[lmap inst $column {width_of $inst}]]
    set x [expr {$x - $width}]
    set orientation [expr {[[[lindex $column 0] getMaster] getName] in $west_facing_masters ? "R0" : "MY"}]
    place_column $column $x $orientation
    set x [expr {$x - $macro_channel}]
}
set west_end [expr {$x + $macro_channel}]
set x [expr {$centre_x + $centre_channel / 2}]
foreach column [lrange $east_columns 0 2] {
    set width [tcl::mathfunc::max {*}[lmap inst $column {width_of $inst}]]
    place_column $column $x R0
    set x [expr {$x + $width + $macro_channel}]
}

# Spread the east undo banks to the core's east edge
# Nothing east of the staging cluster needs the cell area there, so the two undo banks share that width and the
# channels in front of their pins widen to hold the logic that serves them. The last bank is flush with the core edge.
set east_undo [lrange $east_columns 3 end]
set undo_width 0.0
foreach column $east_undo {
    set undo_width [expr {$undo_width + [width_of [lindex $column 0]]}]
}
set x [expr {$x - $macro_channel}]
set undo_channel [expr {floor(($core_x0 + $core_width - $x - $undo_width) / [llength $east_undo] / $site_width) * $site_width}]
foreach column $east_undo {
    set x [expr {$x + $undo_channel}]
    if {$column eq [lindex $east_undo end]} {
        set x [expr {$core_x0 + $core_width - [width_of [lindex $column 0]]}]
    }
    place_column $column $x R0
    set x [expr {$x + [width_of [lindex $column 0]]}]
}
set east_end $x
puts [format "Macro row from %.2f to %.2f um, centre channel at %.2f um, east undo channels %.2f um" \
    $west_end $east_end $centre_x $undo_channel]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
check_macros

# Keep cells off the macro edges
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Cut rows at the keep-outs and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins along an edge, alternating between two layers on their own tracks
proc track_grid {layer direction} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$direction eq "x"} {
        return [list [microns [lindex [$grid getGridX] 0]] [microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]]
    }
    return [list [microns [lindex [$grid getGridY] 0]] [microns [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]]
}
proc place_edge_pins {names edge start end layers} {
    set count [llength $names]
    set step [expr {($end - $start) / $count}]
    set depth 0.192
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % 2}]]
        set direction [expr {$edge eq "north" ? "x" : "y"}]
        lassign [track_grid $layer $direction] offset pitch
        set position [expr {$offset + round(($start + ($index + 0.5) * $step - $offset) / $pitch) * $pitch}]
        set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        if {$edge eq "north"} {
            place_pin -pin_name $name -layer $layer -location [list $position [expr {$::die_height - $depth / 2}]] \
                -pin_size [list $width $depth]
        } else {
            place_pin -pin_name $name -layer $layer -location [list [expr {$depth / 2}] $position] \
                -pin_size [list $depth $width]
        }
        incr index
    }
}
proc port_bits {pattern} {
    set names [lmap port [get_ports $pattern] {get_full_name $port}]
    return [lsort -dictionary $names]
}

# North pins: stage groups 0 to 7 west to east, each over its eighth of the core width
for {set group 0} {$group < 8} {incr group} {
    set names {}
    foreach field {wr_op wr_ver wr_table wr_index wr_mask wr_data rtn_ok rtn_data version} {
        lappend names {*}[port_bits sg${group}_$field*]
    }
    set start [expr {$core_x0 + $group * $core_width / 8}]
    place_edge_pins $names north $start [expr {$start + $core_width / 8}] $pin_layers_north
}

# West pins: clock at the south end, then reset, scan, status, AXI4-Lite and the update stream
set names {clk rst_n scan_en scan_mode}
lappend names {*}[port_bits scan_in*] {*}[port_bits scan_out*] stat_irq stat_busy axi_phase s_axi_aresetn
foreach channel {aw w b ar r} {
    foreach port [port_bits s_axi_${channel}*] {
        if {$port ne "s_axi_aresetn"} {
            lappend names $port
        }
    }
}
lappend names upd_valid upd_ready {*}[port_bits upd_data*]
place_edge_pins $names west $core_y0 [expr {$core_y0 + $core_height}] $pin_layers_west
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE" && [$bterm getFirstPinPlacementStatus] ne "UNPLACED"} {
        incr placed
    }
}
if {$placed != [llength [$block getBTerms]]} {
    error "$placed of [llength [$block getBTerms]] pins placed"
}
puts "Placed $placed pins"

write_stage floorplan
