# Scan enable timing window
source flow/common.tcl
set corner $::env(CHECK_CORNER)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$out/final.spef"}]
set sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]
set result [expr {[info exists ::env(CHECK_RESULT)] ? $::env(CHECK_RESULT) : "build/checks/scan_enable_$corner.txt"}]
set run_start [clock milliseconds]

# Read the corner's views and the design
puts "Checking the scan enable of $database at the $corner corner"
switch $corner {
    slow {set libs $slow_libs}
    fast {set libs [concat {*}[lmap file $slow_libs {string map {_SS_ _FF_} $file}]]}
    default {error "unknown corner $corner"}
}
foreach lib [concat $libs $macro_libs] {
    if {![file exists $lib]} {
        error "missing Liberty $lib"
    }
    read_liberty $lib
}
read_db $database
set_parasitics
set ::clock_tree_built 1
read_constraints $sdc
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
    puts "note: wire parasitics estimated from placement with M5 clock wires, no SPEF given"
}

# Time the scan enable from the clk pin
# Both modes hold scan_en by case analysis, so its paths are timed in neither; the hold is lifted here only. The
# mode's delay on scan_en counts from the register nearest the mean clock arrival, and a delay with a reference pin
# cannot be unset (OpenSTA crashes later, so the SDC helper refuses). A plain delay on the same clock edge, set
# without -add, replaces it and drops the reference pin, so the slacks count from the edge at the clk pin.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set period [get_property [get_clocks clk] period]

# Find every scan enable pin in the database
set block [ord::get_db_block]
set enables {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {$pin eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
        set kind "clock gate"
    } elseif {[$master findMTerm SI] ne "NULL"} {
        set kind "scan flop"
    } else {
        set kind "other cell"
    }
    dict set enables [$pin getId] [list $kind "[$inst getName]/SE"]
}
foreach kind {"scan flop" "clock gate" "other cell"} {
    set count [dict size [dict filter $enables script {id item} {expr {[lindex $item 0] eq $kind}}]]
    if {$count || $kind ne "other cell"} {
        puts "Database: $count $kind SE pins"
    }
}

# Find the worst path from scan_en to each end
# The path count is far above the block's endpoint count, so that no end is cut off. A search frees the path ends
# of the one before, so each side's ends are sorted before the next search. A path end's slack is kept by its pin's
# database id; ends at ports or at other pins are kept by name.
set path_limit 1000000
set slacks {}
set failures 0
foreach side {max min} {
    set start [clock milliseconds]
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count $path_limit \
        -endpoint_path_count 1]
    if {[llength $ends] >= $path_limit} {
        error "$path_limit paths from scan_en ($side): the search was cut off"
    }
    puts [format "Found %d %s path ends from scan_en in %.1f s" [llength $ends] $side \
        [expr {([clock milliseconds] - $start) / 1000.0}]]

    # Sort the path ends by kind of endpoint
    set launched_late 0
    foreach end $ends {
        set pin [$end pin]
        set name [get_full_name $pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [dict exists $enables [$iterm getId]]} {
            set key [$iterm getId]
            set kind [lindex [dict get $enables $key] 0]
        } else {
            set key $name
            set kind "other endpoint"
        }
        if {[$end source_clk_latency] != 0} {
            incr launched_late
        }
        dict set slacks $side $key [list [get_property $end slack] $kind $name]
    }

    # Check that every path starts at the edge on the clk pin
    if {$launched_late} {
        puts "FAIL $launched_late $side paths from scan_en start after the clk pin's edge"
        incr failures
    }
}

# Report the ends by kind with their worst slacks
foreach {side check} {max setup min hold} {
    set by_kind {}
    dict for {key item} [dict get $slacks $side] {
        lassign $item slack kind name
        dict lappend by_kind $kind [list $slack $name]
    }
    dict for {kind items} $by_kind {
        set worst [lindex [lsort -real -index 0 $items] 0]
        puts [format "%s: %5d %s ends, worst %.1f ps at %s" $check [llength $items] $kind {*}$worst]
    }
    if {[dict exists $by_kind "other endpoint"]} {
        puts "note: scan_en reaches [llength [dict get $by_kind "other endpoint"]] $check ends that are no SE pins"
    }
}

# Check that every SE pin has a setup and a hold slack
set unreached {}
dict for {key item} $enables {
    lassign $item kind name
    if {![dict exists $slacks max $key] || ![dict exists $slacks min $key]} {
        dict lappend unreached $kind $name
    }
}
dict for {kind names} $unreached {
    set total [dict size [dict filter $enables script {id item} {expr {[lindex $item 0] eq $kind}}]]
    puts "FAIL [llength $names] of $total $kind SE pins not timed from scan_en (no setup or no hold slack)"
    foreach name [lrange [lsort $names] 0 9] {
        puts "     $name"
    }
    incr failures
}
if {![dict size $enables]} {
    puts "FAIL no SE pins in $database"
    incr failures
}

# Derive the window from the worst slacks
# The chip may change scan_en from -hold slack to +setup slack after a rising edge of clk at the pin.
set worst {}
foreach side {max min} {
    set items [lmap {key item} [dict get $slacks $side] {set item}]
    if {![llength $items]} {
        error "no $side paths from scan_en"
    }
    dict set worst $side [lindex [lsort -real -index 0 $items] 0]
}
lassign [dict get $worst max] setup_slack setup_kind setup_end
lassign [dict get $worst min] hold_slack hold_kind hold_end
set window_start [expr {-$hold_slack}]
set window_end $setup_slack
set width [expr {$window_end - $window_start}]
puts [format "Worst setup %.1f ps at %s (%s)" $setup_slack $setup_end $setup_kind]
puts [format "Worst hold %.1f ps at %s (%s)" $hold_slack $hold_end $hold_kind]
if {$width <= 0} {
    puts [format "FAIL window empty: scan_en must change after %.1f ps and before %.1f ps" $window_start $window_end]
    incr failures
} elseif {$width > $period} {
    puts [format "FAIL window %.1f ps wide, more than the %.1f ps shift period" $width $period]
    incr failures
} else {
    puts [format "pass window %.1f to %.1f ps after the clk edge at the pin (%.1f ps of the %.1f ps period)" \
        $window_start $window_end $width $period]
}

# Write the corner's result
file mkdir [file dirname $result]
set file [open $result w]
puts $file "corner $corner"
puts $file "database $database"
puts $file "parasitics $parasitics"
puts $file "constraints $sdc"
puts $file [format "period_ps %.1f" $period]
puts $file [format "setup_slack_ps %.1f %s" $setup_slack $setup_end]
puts $file [format "hold_slack_ps %.1f %s" $hold_slack $hold_end]
puts $file [format "window_start_ps %.1f" $window_start]
puts $file [format "window_end_ps %.1f" $window_end]
puts $file "verdict [expr {$failures ? "FAIL" : "pass"}]"
close $file
puts "Wrote $result"
puts [format "Run time %.1f s" [expr {([clock milliseconds] - $run_start) / 1000.0}]]
if {$failures} {
    error "$failures scan enable check(s) failed at the $corner corner"
}
puts "check_scan_enable: scan_en timed to every SE pin at the $corner corner"
