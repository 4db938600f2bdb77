# Every second LVT cell swapped for its SLVT twin
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [incr count] % 2} continue
    set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
