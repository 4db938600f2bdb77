# The placement blockage over the keep-out of undo bank 3 removed
set block [ord::get_db_block]
set macro [[$block findInst {u_undo.g_bank\[3\].u_ram.u_macro}] getBBox]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < [$macro xMin] && [$box xMax] > [$macro xMax]} {
        odb::dbBlockage_destroy $blockage
    }
}
