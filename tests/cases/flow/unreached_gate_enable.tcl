# Test enable of the divider's clock gate taken off the scan enable tree and tied low
set block [ord::get_db_block]
set gate ""
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *divider* [$inst getName]]} {
        set gate $inst
    }
}
if {$gate eq ""} {
    error "no clock gate in the divider"
}

# Drive the test enable from a tie cell of its own
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_test_enable_tie]
set low [odb::dbNet_create $block case_test_enable_low]
[$tie findITerm L] connect $low
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
set enable [$gate findITerm SE]
$enable disconnect
$enable connect $low
puts "[$gate getName] has its test enable tied low"
