# A flop moved into the keep-out on the east side of undo bank 3
set block [ord::get_db_block]
set macro [$block findInst {u_undo.g_bank\[3\].u_ram.u_macro}]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[[$macro getBBox] xMax] + 540}] [expr {[[$macro getBBox] yMin] + 27000}]
        break
    }
}
