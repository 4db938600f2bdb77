# Abstract view of the block
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set views [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "build/views"}]
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$out/final.odb"}]
read_db $database
set block [ord::get_db_block]

# Add the M8 straps to the supply pins
# pdngen makes supply pins on M9 alone, and the chip grid connects on M8 as well. The pins are added in this
# session only.
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "$database has no $name pin"
    }
    set added 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            $pin setPlacementStatus FIRM
            incr added
        }
    }
    if {!$added} {
        error "no M8 straps on $name"
    }
    puts "$name: $added M8 straps added to the pins of the grid"
}

# Report the chip-grid straps
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach layer {M8 M9} {
    foreach name {VDD VSS} {
        set edges {}
        set widths {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
                set horizontal [expr {[$wire getDX] > [$wire getDY]}]
                lappend edges [expr {$horizontal ? [$wire yMin] - [$die yMin] : [$wire xMin] - [$die xMin]}]
                lappend widths [expr {$horizontal ? [$wire getDY] : [$wire getDX]}]
            }
        }
        set edges [lsort -integer $edges]
        set pitches [lsort -unique [lmap a [lrange $edges 0 end-1] b [lrange $edges 1 end] {expr {$b - $a}}]]
        puts [format "grid %s %s: %d %s straps, width %s um, pitch %s um, first strap begins %.3f um from the block's %s edge" \
            $layer $name [llength $edges] [expr {$horizontal ? "horizontal" : "vertical"}] \
            [join [lmap w [lsort -unique $widths] {format %.3f [expr {double($w) / $dbu}]}] /] \
            [join [lmap p $pitches {format %.3f [expr {double($p) / $dbu}]}] /] \
            [expr {double([lindex $edges 0]) / $dbu}] [expr {$horizontal ? "south" : "west"}]]
    }
}

# Write the abstract
# Every layer that holds a shape is obstructed over the whole extent of the shapes, M8 and M9 too, so the chip routes
# no signal across the block.
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/tcu.lef
puts "Wrote $views/tcu.lef"
