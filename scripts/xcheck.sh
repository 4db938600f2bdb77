#!/bin/bash
# Four-state simulation of the control outputs
set -uo pipefail
netlist=${1:-build/flow/final.v}
work=${XCHECK_OUT:-build/xcheck}
name=$(basename "$netlist" .v)
library=${FLOW_HOME:?is not set}/platforms/asap7/lib/NLDM
started=$SECONDS

fail() {
    echo "xcheck: FAIL: $*"
    exit 1
}

# Check the inputs and tools
for tool in iverilog vvp yosys; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "missing netlist $netlist"
mkdir -p "$work" build/xcheck

# Generate cell models from the slow-corner Liberty
# The clock gates have no function in Liberty, so read_liberty drops them and
# tests/xcheck holds a model of one, which the other clock gates wrap.
cells=build/xcheck/cells.v
if [ ! -s "$cells" ]; then
    echo "xcheck: generating cell models in $cells"
    commands=""
    for file in "$library"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_*.lib*; do
        commands+="read_liberty -ignore_miss_func $file; "
    done
    yosys -q -p "$commands write_verilog -noattr $cells.tmp" > "$work/cells.log" 2>&1 ||
        fail "yosys could not model the cells, see $work/cells.log"
    mv "$cells.tmp" "$cells"
fi

# Stub the physical-only cells, which have no Liberty function
masters=$(grep -oE '^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(' "$netlist" | awk '$1 != "module" {print $1}' | sort -u)
stubs=$work/$name.stubs.v
: > "$stubs"
for master in $masters; do
    case $master in
        TAPCELL*|FILLER*|DECAP*) echo "module $master(); endmodule" >> "$stubs" ;;
    esac
done

# Wrap the clock gate model for every other size and threshold flavour in the netlist
gates=$work/$name.gates.v
: > "$gates"
for master in $masters; do
    case $master in
        ICGx1_ASAP7_75t_R) ;;
        ICG*) printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n' \
            "$master" >> "$gates" ;;
    esac
done
echo "xcheck: $netlist, $(echo "$masters" | wc -l) masters, $(wc -l < "$stubs") physical-only stubs, $(grep -c ^module "$gates") clock gate wrappers"

# Compile the testbench with the netlist
echo "xcheck: compiling"
iverilog -g2012 -o "$work/$name.vvp" -s tcu_xcheck_tb tests/xcheck/tcu_xcheck_tb.v tests/xcheck/ICGx1_ASAP7_75t_R.v \
    "$cells" "$stubs" "$gates" rtl/macros/*.sv "$netlist" > "$work/$name.compile.log" 2>&1 ||
    { tail -5 "$work/$name.compile.log"; fail "iverilog could not compile $netlist, see $work/$name.compile.log"; }
echo "xcheck: compiled in $((SECONDS - started)) s"

# Simulate and read the verdict
echo "xcheck: simulating"
timeout 1800 vvp -n "$work/$name.vvp" 2>&1 | tee "$work/$name.log"
status=${PIPESTATUS[0]}
echo "xcheck: finished in $((SECONDS - started)) s"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"
grep -q "^XCHECK FAIL" "$work/$name.log" && fail "unknown or idle control outputs on $netlist"
grep -q "^XCHECK PASS$" "$work/$name.log" || fail "no verdict from the simulation, see $work/$name.log"
echo "xcheck: pass ($netlist)"
