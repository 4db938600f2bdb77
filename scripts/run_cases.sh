#!/bin/bash
# Flow and floorplan checks against their bad inputs
set -uo pipefail
out=${FLOW_OUT:-build/flow}
cases=tests/cases/flow
work=$out/cases
passed=0
failed=0

# Run a command that must fail with the expected message
expect_rejection() {
    local name=$1 message=$2
    shift 2
    echo "case $name"
    if "$@" > "$work/$name.log" 2>&1; then
        echo "  FAIL: accepted"
        failed=$((failed + 1))
    elif grep -q "$message" "$work/$name.log"; then
        echo "  rejected: $(grep -m1 "$message" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "  FAIL: stopped without '$message', see $work/$name.log"
        failed=$((failed + 1))
    fi
}

# Apply a case script to a database
edit_database() {
    local input=$1 output=$2 script=$3
    mkdir -p "$(dirname "$output")"
    openroad -no_init -exit <(printf 'read_db %s\nsource %s\nwrite_db %s\n' "$input" "$script" "$output") > "$output.log" 2>&1 ||
        { echo "cannot apply $script, see $output.log"; exit 1; }
}

# Start global placement from a case's scan database
global_place_from() {
    local directory=$1 sdc=$2
    FLOW_OUT=$directory FUNC_SDC=$sdc openroad -no_init -exit flow/global_place.tcl
}

rm -rf "$work"
mkdir -p "$work"
for database in scan.odb global_place.odb; do
    [ -f "$out/$database" ] || { echo "missing $out/$database: run make global_place first"; exit 1; }
done

# Constraints at the start of global placement
for case in unmatched_port:"match nothing" unconstrained_output:"untimed"; do
    name=${case%%:*}
    mkdir -p "$work/$name/reports"
    ln -s "$(realpath "$out/scan.odb")" "$work/$name/scan.odb"
    expect_rejection "$name" "${case#*:}" global_place_from "$work/$name" "$cases/$name.sdc"
done

# Macros and supplies at the start of global placement
for case in overlapping_macro:"overlaps" off_track_macro:"off their layer's routing tracks" \
    outside_core_macro:"outside the core" floating_supply:"unconnected supply"; do
    name=${case%%:*}
    mkdir -p "$work/$name/reports"
    edit_database "$out/scan.odb" "$work/$name/scan.odb" "$cases/$name.tcl"
    expect_rejection "$name" "${case#*:}" global_place_from "$work/$name" constraints/func.sdc
done

# Floorplan and scan targets on the placed design
for case in swapped_pin_order:"FAIL pins" unmirrored_macro:"FAIL macro_orientation" \
    missing_keep_out:"FAIL keep_outs" plain_flop:"FAIL scan_flops"; do
    name=${case%%:*}
    edit_database "$out/global_place.odb" "$work/$name/global_place.odb" "$cases/$name.tcl"
    expect_rejection "$name" "${case#*:}" env CHECK_PLACED_DB="$work/$name/global_place.odb" \
        openroad -no_init -exit scripts/check_floorplan.tcl
done
for case in settings_signal_m8:"FAIL routing_layers" settings_utilization:"FAIL utilization"; do
    name=${case%%:*}
    expect_rejection "$name" "${case#*:}" env CHECK_PLACED_DB="$out/global_place.odb" CHECK_SETTINGS="$cases/$name.tcl" \
        openroad -no_init -exit scripts/check_floorplan.tcl
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
