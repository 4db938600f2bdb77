# Undo bank 1 moved onto undo bank 0
set block [ord::get_db_block]
set moved [$block findInst {u_undo.g_bank\[1\].u_ram.u_macro}]
set target [$block findInst {u_undo.g_bank\[0\].u_ram.u_macro}]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[[$target getBBox] xMin] + 4000}] [[$target getBBox] yMin]
$moved setPlacementStatus FIRM
