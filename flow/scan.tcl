# Scan replacement
source flow/common.tcl
read_kit 0
read_db $out/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_low [$block findNet VSS]

# Collect flops with a scan twin
set flops {}
foreach inst [$block getInsts] {
    if {[regsub {^DFFHQN(x[0-9])_} [[$inst getMaster] getName] {SDFH\1_} twin]} {
        lappend flops [list $inst [$db findMaster $twin]]
    }
}

# Swap each flop for its twin, keeping its name and connections
# The scan input is tied low on the VSS net until the chains are stitched by location after placement. Stitching
# must come before global routing, which stalls on a supply net with thousands of signal pins.
foreach flop $flops {
    lassign $flop inst master
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $tie_low
}
global_connect

# Count flops by type
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential]} {
        dict incr counts [$master getName]
    }
}
dict for {master count} $counts {
    puts [format "%8d %s" $count $master]
}
puts "Replaced [llength $flops] flops by scan flops"

write_stage scan
