# Scan enable window over the corners
set latest_start ""
set earliest_end ""
foreach result $argv {
    # Read one corner's window
    if {![file exists $result]} {
        puts "FAIL missing $result"
        exit 1
    }
    set file [open $result]
    set figures {}
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s+(\S+)} $line -> key value]} {
            dict set figures $key $value
        }
    }
    close $file
    foreach key {corner verdict window_start_ps window_end_ps} {
        if {![dict exists $figures $key]} {
            puts "FAIL $result has no $key"
            exit 1
        }
    }
    set corner [dict get $figures corner]
    if {[dict get $figures verdict] ne "pass"} {
        puts "FAIL the $corner corner's check failed ($result)"
        exit 1
    }
    set start [dict get $figures window_start_ps]
    set end [dict get $figures window_end_ps]
    if {![string is double -strict $start] || ![string is double -strict $end]} {
        puts "FAIL $result: unreadable window $start to $end"
        exit 1
    }
    puts [format "%-5s %8.1f to %8.1f ps" $corner $start $end]

    # Keep the later start and the earlier end
    if {$latest_start eq "" || $start > $latest_start} {
        set latest_start $start
    }
    if {$earliest_end eq "" || $end < $earliest_end} {
        set earliest_end $end
    }
}
if {$latest_start eq ""} {
    puts "FAIL no corner results given"
    exit 1
}

# Report the common window
if {$earliest_end <= $latest_start} {
    puts [format "FAIL no common window: scan_en must change after %.1f ps and before %.1f ps" $latest_start \
        $earliest_end]
    exit 1
}
puts [format "pass scan_en may change from %.1f to %.1f ps after a rising edge of clk at the pin (%.1f ps wide)" \
    $latest_start $earliest_end [expr {$earliest_end - $latest_start}]]
