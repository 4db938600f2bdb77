# Descriptor B moved west across the core edge
set block [ord::get_db_block]
set moved [$block findInst {u_descriptors.u_desc_b.u_macro}]
$moved setPlacementStatus PLACED
$moved setLocation 0 [[$moved getBBox] yMin]
$moved setPlacementStatus FIRM
