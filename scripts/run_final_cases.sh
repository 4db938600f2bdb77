#!/bin/bash
# Final layout and four-state checks against their bad inputs
set -uo pipefail
out=${FLOW_OUT:-build/flow}
database=${CHECK_FINAL_DB:-$out/final.odb}
cases=tests/cases/flow
work=build/checks/cases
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

# Apply a case script to the database, then write a database or a netlist
edit_database() {
    local output=$1 script=$2 writer=write_db
    [[ $output == *.v ]] && writer=write_verilog
    mkdir -p "$(dirname "$output")"
    openroad -no_init -exit <(printf 'read_db %s\nsource %s\n%s %s\n' "$database" "$script" $writer "$output") > "$output.log" 2>&1 ||
        { echo "cannot apply $script, see $output.log"; exit 1; }
}

rm -rf "$work"
mkdir -p "$work"
[ -f "$database" ] || { echo "missing $database: run the flow to the final database first"; exit 1; }
echo "cases on $database"

# Layout targets on edited databases
for case in overlapping_cell:"FAIL density" slvt_swap:"FAIL slvt_share" \
    crowded_group_pins:"FAIL pins" swapped_pin_order:"FAIL pins"; do
    name=${case%%:*}
    edit_database "$work/$name/final.odb" "$cases/$name.tcl"
    expect_rejection "$name" "${case#*:}" env CHECK_FINAL_DB="$work/$name/final.odb" \
        openroad -no_init -exit scripts/check_final.tcl
done
expect_rejection settings_aspect "FAIL utilization" env CHECK_FINAL_DB="$database" CHECK_SETTINGS="$cases/settings_aspect.tcl" \
    openroad -no_init -exit scripts/check_final.tcl

# Clock skew with ten leaves of the tree weakened, at the fast corner where the final tree passes
edit_database "$work/weak_clock_leaves/final.odb" "$cases/weak_clock_leaves.tcl"
expect_rejection weak_clock_leaves "FAIL clk skew" env CHECK_DB="$work/weak_clock_leaves/final.odb" CHECK_CORNER=fast \
    FLOW_OUT="$out" FUNC_SDC=constraints/func.sdc openroad -no_init -exit scripts/check_clocks.tcl

# Clock figures on global routes, from a database whose clock net has none
edit_database "$work/unrouted_clock/final.odb" "$cases/unrouted_clock.tcl"
expect_rejection unrouted_clock "holds no global routes" env CHECK_DB="$work/unrouted_clock/final.odb" CHECK_CORNER=fast \
    CHECK_GLOBAL_ROUTE=1 FLOW_OUT="$out" FUNC_SDC=constraints/func.sdc openroad -no_init -exit scripts/check_clocks.tcl

# Scan enable timing with the divider gate's test enable tied low, and with a shift clock too short for any window
# Placement estimates serve here, because neither fault depends on the wires.
edit_database "$work/unreached_gate_enable/final.odb" "$cases/unreached_gate_enable.tcl"
expect_rejection unreached_gate_enable "clock gate SE pins not timed from scan_en" \
    env CHECK_DB="$work/unreached_gate_enable/final.odb" CHECK_SPEF= CHECK_CORNER=fast \
    CHECK_RESULT="$work/unreached_gate_enable/scan_enable.txt" FLOW_OUT="$out" SHIFT_SDC=constraints/shift.sdc \
    openroad -no_init -exit scripts/check_scan_enable.tcl
expect_rejection short_shift_clock "FAIL window empty" env CHECK_DB="$database" CHECK_SPEF= CHECK_CORNER=fast \
    CHECK_RESULT="$work/short_shift_clock/scan_enable.txt" FLOW_OUT="$out" SHIFT_SDC="$cases/short_shift_clock.sdc" \
    openroad -no_init -exit scripts/check_scan_enable.tcl

# Bump points against a table with one point moved
BUMPS_DB="$database" BUMPS_OUT="$work/bumps.toml" openroad -no_init -exit scripts/bumps.tcl > "$work/bumps.log" 2>&1 ||
    { echo "cannot find the bump points, see $work/bumps.log"; exit 1; }
expect_rejection bumps_moved "differ" scripts/compare_bumps.sh "$work/bumps.toml" "$cases/bumps_moved.toml"

# Control outputs of a netlist with one flop left out of reset
edit_database "$work/unreset_ready_flop/final.v" "$cases/unreset_ready_flop.tcl"
expect_rejection unreset_ready_flop "upd_ready is unknown" env XCHECK_OUT="$work/unreset_ready_flop" \
    scripts/xcheck.sh "$work/unreset_ready_flop/final.v"

# Scan chains and trunk latency on netlists with one fault each
for case in broken_chain:"chain 3: broken after" scan_enable_low:"bits differ from scan_in"; do
    name=${case%%:*}
    edit_database "$work/$name/final.v" "tests/cases/netlist/$name.tcl"
    expect_rejection "$name" "${case#*:}" python3 scripts/scan_shift.py "$work/$name/final.v" --out "$work/$name"
done
for case in extra_version_stage:"the ports see the flip in different cycles" extra_index_stage:"sg5_wr_index: 7 cycles"; do
    name=${case%%:*}
    edit_database "$work/$name/final.v" "tests/cases/netlist/$name.tcl"
    expect_rejection "$name" "${case#*:}" python3 scripts/check_latency.py "$work/$name/final.v" --out "$work/$name"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
