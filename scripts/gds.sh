#!/bin/bash
# Stream the routed design to GDS
# The SRAMs have no layout in the kit, so they stay empty cells (black boxes) that only their LEF outlines place.
set -euo pipefail
out=${FLOW_OUT:-build/flow}
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}

# Write a technology file that names every LEF by its absolute path
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for flavour in L R SL; do
    lefs+=("$platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef")
done
for master in fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28; do
    lefs+=("$platform/lef/$master.lef")
done
echo "Writing $out/klayout.lyt"
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
    --output "$out/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$out"

# Read each routed wire as one path
# By default KLayout's DEF reader splits a wire whose first or last segment is shorter than half its width and
# draws it wrongly ("Joining path ... short-edged begin or end segments"): on the third full pass 11 M2 shapes of
# the database were missing from the GDS, and sign-off's LVS check failed on them.
sed -i 's|</lefdef>|<joined-paths>true</joined-paths></lefdef>|' "$out/klayout.lyt"
grep -q "<joined-paths>true</joined-paths>" "$out/klayout.lyt"

# Merge the cells' layout into the routed DEF
echo "Streaming $out/final.def to $out/final.gds"
cells=$(ls "$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds | tr '\n' ' ')
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=tcu -rd in_def="$out/final.def" -rd in_files="$cells" \
    -rd seal_file="" -rd out_file="$out/final.gds" -rd tech_file="$out/klayout.lyt" -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$out/logs/gds.log"
if grep -q "^\[ERROR\]" "$out/logs/gds.log"; then
    echo "GDS merge reported errors, see $out/logs/gds.log"
    exit 1
fi
ls -l "$out/final.gds"
