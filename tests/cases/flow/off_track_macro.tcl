# Staging entry bank 2 moved north by 5 nm, off the M4 tracks
set block [ord::get_db_block]
set moved [$block findInst {u_staging.g_bank\[2\].u_entry.u_macro}]
$moved setPlacementStatus PLACED
$moved setLocation [[$moved getBBox] xMin] [expr {[[$moved getBBox] yMin] + 5}]
$moved setPlacementStatus FIRM
