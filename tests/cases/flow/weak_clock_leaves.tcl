# Put a weak buffer at ten leaves of the clock tree
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_1?_* [$inst getName]]} {
        $inst swapMaster $weak
    }
}
