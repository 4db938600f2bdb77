# Chain 3 cut at its tenth flop, whose scan input moves to a flop of chain 12
set block [ord::get_db_block]

# Return the scan flop that a chain net leads to, through buffers and inverters
proc next_on_chain {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set following [next_on_chain [[$inst findITerm Y] getNet]]
            if {$following ne ""} {
                return $following
            }
        }
    }
    return ""
}

proc chain_flop {block chain position} {
    set flop [next_on_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    for {set step 1} {$step < $position} {incr step} {
        set flop [next_on_chain [[$flop findITerm QN] getNet]]
    }
    return $flop
}

set victim [chain_flop $block 3 10]
set donor [chain_flop $block 12 20]
set scan_input [$victim findITerm SI]
$scan_input disconnect
$scan_input connect [[$donor findITerm QN] getNet]
puts "[$victim getName] now shifts from [$donor getName]"
