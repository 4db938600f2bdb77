# One scan flop moved onto another
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        if {[llength $flops] == 2} break
    }
}
lassign $flops moved target
$moved setOrient [$target getOrient]
$moved setLocation {*}[$target getOrigin]
