# Last-writer way 1 with its VDD pin cut from the grid's net
set block [ord::get_db_block]
[[$block findInst {u_checker.g_way\[1\].u_way.u_macro}] findITerm VDD] disconnect
