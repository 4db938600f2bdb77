#!/bin/bash
# Views check against its bad inputs
set -uo pipefail
views=${VIEWS_OUT:-build/views}
out=${FLOW_OUT:-build/flow}
cases=tests/cases/views
work=build/checks/views_cases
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

# Copy the views into a case folder, each file linked unless the case replaces it
copy_views() {
    local folder=$work/$1
    mkdir -p "$folder"
    for file in "$views"/tcu*; do
        ln -sf "$(realpath "$file")" "$folder/$(basename "$file")"
    done
    echo "$folder"
}

rm -rf "$work"
mkdir -p "$work"
for file in tcu.lef tcu.v tcu.spef tcu_ff.lib tcu_ff_min.lib; do
    [ -f "$views/$file" ] || { echo "missing $views/$file: run make views first"; exit 1; }
done
echo "cases on $views"

# Two north pins of group 2 swapped in the LEF
folder=$(copy_views swapped_north_pins)
rm "$folder/tcu.lef"
sed -f "$cases/swapped_north_pins.sed" "$views/tcu.lef" > "$folder/tcu.lef"
expect_rejection swapped_north_pins "FAIL lef_north_order" \
    python3 scripts/check_views.py --only lef --views "$folder" --def "$out/final.def" --out "$folder/check"

# The model's latest clock-to-output delays taken for hold as well
folder=$(copy_views unmoved_minimum_model)
rm "$folder/tcu_ff_min.lib"
cp "$views/tcu_ff.lib" "$folder/tcu_ff_min.lib"
expect_rejection unmoved_minimum_model "FAIL liberty_ff" \
    python3 scripts/check_views.py --only liberty --corner fast --views "$folder" --out "$folder/check"

# A model written with a driving cell on the clock port
folder=$(copy_views clock_driver_model)
rm "$folder/tcu_ff.lib" "$folder/tcu_ff_min.lib"
if ! VIEWS_CORNER=fast VIEWS_OUT="$folder" VIEWS_MODEL_SDC="$cases/clock_driver_model.sdc" \
    openroad -no_init -exit scripts/views_liberty.tcl > "$folder/liberty_ff.log" 2>&1; then
    echo "cannot write the model of clock_driver_model, see $folder/liberty_ff.log"
    exit 1
fi
expect_rejection clock_driver_model "FAIL liberty_ff" \
    python3 scripts/check_views.py --only liberty --corner fast --views "$folder" --out "$folder/check"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
