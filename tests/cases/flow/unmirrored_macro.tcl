# Staging entry bank 0, west of the centre, left unmirrored so that its pins face west
set block [ord::get_db_block]
set macro [$block findInst {u_staging.g_bank\[0\].u_entry.u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
