# One flop without a scan twin added next to the clock pin
set block [ord::get_db_block]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQx4_ASAP7_75t_L] plain_flop]
$flop setLocation 10000 10000
$flop setPlacementStatus PLACED
