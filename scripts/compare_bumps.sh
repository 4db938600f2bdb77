#!/bin/bash
# Bump points found on the grid against a committed table
set -uo pipefail
found=$1
table=$2
for file in "$found" "$table"; do
    grep -q "^sources\.VDD = " "$file" && grep -q "^sources\.VSS = " "$file" || { echo "FAIL bumps: no sources in $file"; exit 1; }
done
if diff <(grep "^sources\." "$found") <(grep "^sources\." "$table") > /dev/null; then
    echo "pass bumps: $table matches the grid ($(grep -o '\["M9"' "$table" | wc -l) points)"
else
    echo "FAIL bumps: the points in $table and $found differ"
    exit 1
fi
