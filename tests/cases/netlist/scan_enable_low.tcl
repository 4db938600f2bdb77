# Fortieth flop of chain 7 with its scan enable tied low, so that it captures its data input in shift mode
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

set flop [next_on_chain [[$block findBTerm "scan_in\[7\]"] getNet]]
for {set step 1} {$step < 40} {incr step} {
    set flop [next_on_chain [[$flop findITerm QN] getNet]]
}

# Drive the scan enable from a tie cell of its own
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_scan_enable_tie]
set low [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
puts "[$flop getName] has its scan enable tied low"
