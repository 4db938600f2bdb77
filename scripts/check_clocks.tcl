# Clock insertion and skew
# Run once for each corner, because with several corners loaded a divided clock takes the slow corner's latency
# up to its divider at the fast corner too.
source flow/common.tcl
set corner $::env(CHECK_CORNER)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set routed_estimate [expr {[info exists ::env(CHECK_GLOBAL_ROUTE)] && $::env(CHECK_GLOBAL_ROUTE)}]
set limits {clk 350 clk_axi 420}
set skew_limit 80

# Read the corner's views and the design
puts "Checking clocks of $database at the $corner corner"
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
read_constraints $::env(FUNC_SDC)
if {$spef ne ""} {
    read_spef $spef
} elseif {$routed_estimate} {
    # The database's routing guides give each wire its layer and length
    if {![llength [[[ord::get_db_block] findNet clk] getGuides]]} {
        error "CHECK_GLOBAL_ROUTE set, but $database holds no global routes"
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -global_routing
    puts "note: wire parasitics estimated from the database's global routes"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "note: wire parasitics estimated from placement with M5 clock wires, no SPEF given"
}

# Collect the arrival at every register and macro clock pin
set arrivals {}
set macro_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    if {[string match ICG* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {CLK clk}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[$mterm getName] has no clock net"
        }
        set pin [get_pins "[$inst getName]/[$mterm getName]"]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            error "[$inst getName]/[$mterm getName] is reached by [llength $clocks] clocks"
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e6} {
            error "[$inst getName]/[$mterm getName] has no clock arrival"
        }
        dict lappend arrivals [get_full_name $clocks] [list $arrival [get_full_name $pin]]
        if {[$master isBlock]} {
            lappend macro_pins [list $arrival [get_full_name $pin]]
        }
    }
}

# Compare insertion and skew with their limits
set failures 0
set all {}
dict for {clock limit} $limits {
    if {![dict exists $arrivals $clock]} {
        puts "FAIL $clock: no clock pins found"
        incr failures
        continue
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
    lappend all {*}$sorted
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set verdict [expr {$latest <= $limit ? "pass" : "FAIL"}]
    puts [format "%s %s insertion %.1f to %.1f ps over %d pins, limit %d ps" $verdict $clock $earliest $latest \
        [llength $sorted] $limit]
    puts "     earliest $earliest_pin"
    puts "     latest   $latest_pin"
    if {$verdict ne "pass"} {
        incr failures
    }
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
    puts [format "%s %s skew %.1f ps, limit %d ps" $verdict $clock $skew $skew_limit]
    if {$verdict ne "pass"} {
        incr failures
    }
}
set sorted [lsort -real -index 0 $all]
set skew [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]
set verdict [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
puts [format "%s skew over both clocks %.1f ps, limit %d ps" $verdict $skew $skew_limit]
if {$verdict ne "pass"} {
    incr failures
}

# Report the macro clock pins
foreach pair [lsort -real -index 0 $macro_pins] {
    puts [format "     macro %-50s %6.1f ps" [lindex $pair 1] [lindex $pair 0]]
}
if {$failures} {
    error "$failures clock figure(s) over their limits at the $corner corner"
}
puts "check_clocks: every clock figure within its limit at the $corner corner"
