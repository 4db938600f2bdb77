# Abstract view of the block
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set views [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "build/views"}]
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$out/final.odb"}]
read_db $database
set block [ord::get_db_block]

# Add the M8 straps to the supply pins
# pdngen makes supply pins on M9 alone, and the chip grid connects on M8 as well. The pins are added in this
# session only. write_abstract_lef also keeps the straps in the M8 and M9 obstructions, so no signal of the chip
# crosses them.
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

file mkdir $views
write_abstract_lef $views/tcu.lef
puts "Wrote $views/tcu.lef"
