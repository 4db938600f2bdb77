# The flop behind upd_ready fed from its own output, so that it keeps its power-on value through reset
set block [ord::get_db_block]
set net [[$block findBTerm upd_ready] getNet]
set flop ""
while {$flop eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        set flop $inst
    } else {
        set net [[$inst findITerm A] getNet]
    }
}
set data [$flop findITerm D]
$data disconnect
$data connect [[$flop findITerm QN] getNet]
