#!/usr/bin/env python3
# Scan shift simulation through every chain
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

CHAINS = 16
MACRO_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x28")
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

started = time.time()
report = None


def say(text=""):
    print(text, flush=True)
    if report:
        report.write(text + "\n")
        report.flush()


def fail(text):
    say(f"FAIL scan_shift: {text}")
    say("SCAN SHIFT FAIL")
    sys.exit(1)


def on_timeout(signum, frame):
    fail("time-out")


def on_crash(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    say(f"FAIL scan_shift: stopped on {kind.__name__}: {value}")
    say("SCAN SHIFT FAIL")


def elapsed():
    return f"{time.time() - started:.0f} s"


parser = argparse.ArgumentParser(
    description="Trace the scan chains of a gate-level netlist and shift a random pattern through them.")
parser.add_argument("netlist")
parser.add_argument("--out", default="build/scansim")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--extra", type=int, default=256, help="cycles beyond twice the longest chain")
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)
report = open(os.path.join(arguments.out, "scan_shift.rpt"), "w")
signal.signal(signal.SIGALRM, on_timeout)
sys.excepthook = on_crash
signal.alarm(arguments.timeout)

# Read the netlist and the cells it uses
try:
    say(f"Reading {arguments.netlist}")
    netlist = gate_netlist.read_netlist(arguments.netlist)
    masters = {instance.master for instance in netlist.instances.values()}
    files = gate_netlist.kit_liberty(macros=MACRO_MASTERS)
    say(f"Reading {len(files)} Liberty files for {len(masters)} cell types")
    cells = gate_netlist.read_liberty(files, masters)
    connectivity = gate_netlist.Connectivity(netlist, cells)
except gate_netlist.NetlistError as error:
    fail(f"cannot read the netlist: {error}")
instances = netlist.instances
masters = {instance.master for instance in instances.values()}
flops = sorted(name for name, instance in instances.items() if cells[instance.master].kind == "flop")
say(f"  {len(instances)} instances, {len(flops)} flops ({elapsed()})")
for port in ("clk", "rst_n", "scan_en", "scan_mode", "scan_in", "scan_out"):
    if port not in netlist.ports:
        fail(f"the netlist has no port {port}")
if len(netlist.port_bits["scan_in"]) != CHAINS or len(netlist.port_bits["scan_out"]) != CHAINS:
    fail(f"scan_in and scan_out must have {CHAINS} bits")
latches = sorted({instances[name].master for name in instances if cells[instances[name].master].kind == "latch"})
if latches:
    fail(f"latch cells are not modelled here: {', '.join(latches)}")


# Tell how a cell passes its one input on, if it is a buffer or an inverter
def passing(cell):
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if cell.kind != "combinational" or len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.functions:
        return None
    low = gate_netlist.evaluate(cell.functions[outputs[0]], {inputs[0]: 0})
    high = gate_netlist.evaluate(cell.functions[outputs[0]], {inputs[0]: 1})
    if (low, high) == (0, 1):
        return 0
    if (low, high) == (1, 0):
        return 1
    return None


# Tell how a scan flop passes its scan input on in shift mode
def shift_inversion(cell):
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if not cell.next_state or len(outputs) != 1 or "SI" not in cell.directions or "SE" not in cell.directions:
        return None
    seen = set()
    for data in (0, 1):
        for scan in (0, 1):
            state = gate_netlist.evaluate(cell.next_state, {"D": data, "SI": scan, "SE": 1})
            values = {cell.states[0]: state}
            if len(cell.states) > 1:
                values[cell.states[1]] = 1 - state
            seen.add((scan, gate_netlist.evaluate(cell.functions[outputs[0]], values)))
    if seen == {(0, 0), (1, 1)}:
        return 0
    if seen == {(0, 1), (1, 0)}:
        return 1
    return None


inversions = {}
for master in masters:
    cell = cells[master]
    if cell.kind == "flop":
        inversions[master] = shift_inversion(cell)
    elif cell.kind == "combinational":
        inversions[master] = passing(cell)
problems = []
plain = sorted(name for name in flops if inversions[instances[name].master] is None)
if plain:
    kinds = sorted({instances[name].master for name in plain})
    problems.append(f"flops without a scan input: {len(plain)} ({', '.join(kinds)}), for example {plain[0]}")


# Follow a net through buffers and inverters to the next scan input or scan output
def next_links(net):
    found = []
    queue = [(net, 0)]
    seen = {net}
    while queue:
        current, parity = queue.pop()
        for load in connectivity.loads.get(current, []):
            if load[0] == "port":
                if load[1].startswith("scan_out["):
                    found.append(("port", load[1], parity))
                continue
            name, pin, _ = load
            master = instances[name].master
            cell = cells[master]
            if cell.kind == "flop" and pin == "SI":
                found.append(("flop", name, parity))
            elif cell.kind == "combinational" and inversions.get(master) is not None:
                for _, output in connectivity.outputs.get(name, []):
                    if output not in seen:
                        seen.add(output)
                        queue.append((output, parity ^ inversions[master]))
    return found


# Trace each chain from scan_in to scan_out
say("Tracing the chains")
chains = []
owner = {}
for index in range(CHAINS):
    net = connectivity.net(f"scan_in[{index}]")
    members = []
    parity = 0
    end = None
    while True:
        links = next_links(net)
        if len(links) != 1:
            where = members[-1] if members else f"scan_in[{index}]"
            if not links:
                problems.append(f"chain {index}: broken after {where} ({len(members)} flops), "
                                f"no scan input or scan_out reached from net {net}")
            else:
                listing = ", ".join(f"{kind} {name}" for kind, name, _ in links[:4])
                problems.append(f"chain {index}: forks after {where} ({len(members)} flops) into {listing}")
            break
        kind, name, inversion = links[0]
        parity ^= inversion
        if kind == "port":
            end = name
            break
        if name in owner:
            problems.append(f"chain {index}: {name} is already on chain {owner[name]}")
            break
        owner[name] = index
        members.append(name)
        parity ^= inversions[instances[name].master]
        outputs = connectivity.outputs.get(name, [])
        if len(outputs) != 1:
            problems.append(f"chain {index}: {name} has {len(outputs)} connected outputs")
            break
        net = outputs[0][1]
    if end is not None and end != f"scan_out[{index}]":
        problems.append(f"chain {index}: starts at scan_in[{index}] and ends at {end}")
    chains.append({"index": index, "members": members, "parity": parity, "end": end})
    state = f"{len(members):5d} flops, {'inverting' if parity else 'in phase'}" if end else "incomplete"
    say(f"  chain {index:2d}: {state}")

# Place every flop on exactly one chain
unchained = [name for name in flops if name not in owner]
lengths = [len(chain["members"]) for chain in chains if chain["end"]]
if lengths:
    say(f"  {sum(lengths)} flops on {len(lengths)} complete chains, lengths {min(lengths)} to {max(lengths)}")
if unchained:
    problems.append(f"flops on no chain: {len(unchained)}, for example {', '.join(unchained[:3])}")
with open(os.path.join(arguments.out, "chains.txt"), "w") as listing:
    for chain in chains:
        phase = "inverting" if chain["parity"] else "in phase"
        listing.write(f"chain {chain['index']} {len(chain['members'])} {phase} {chain['end']}\n")
        for name in chain["members"]:
            listing.write(f"  {name}\n")
    for name in unchained:
        listing.write(f"unchained {name}\n")
say(f"  chain listing in {arguments.out}/chains.txt ({elapsed()})")

# Write the cell models from Liberty, the clock gate wrappers and the harness
say("Writing cell models")
for tool in ("yosys", "verilator"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")
models = os.path.join(arguments.out, "models")
os.makedirs(models, exist_ok=True)
kit_files = [path for path in files if not os.path.basename(path).startswith("fake")]
script = "".join(f"read_liberty -ignore_miss_func -overwrite {path}\n" for path in kit_files)
script += f"write_verilog -noattr {models}/liberty_cells.v\n"
with open(f"{models}/liberty_cells.ys", "w") as handle:
    handle.write(script)
result = subprocess.run(["yosys", "-q", "-s", f"{models}/liberty_cells.ys"], capture_output=True, text=True)
if result.returncode != 0:
    fail(f"yosys could not write the cell models: {result.stderr.strip()[-400:]}")

# Keep the models of the cells in use, and wrap the clock gates around the testbench's own model
with open(f"{models}/liberty_cells.v") as handle:
    text = handle.read()
kept = []
for module in re.findall(r"^module .*?^endmodule\n", text, re.MULTILINE | re.DOTALL):
    name = re.match(r"module\s+(\S+?)\s*\(", module).group(1)
    if name in masters:
        kept.append(module)
gates = sorted(master for master in masters if cells[master].kind == "clock_gate")
for master in gates:
    if set(cells[master].directions) - {"IQ"} != {"CLK", "ENA", "SE", "GCLK"}:
        fail(f"{master} has pins the clock gate model does not cover")
    kept.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                f"  scan_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
for master in sorted(connectivity.physical_masters):
    kept.append(f"module {master};\nendmodule\n")
modelled = {re.match(r"module\s+(\S+?)\s*[(;]", module).group(1) for module in kept}
missing = sorted(master for master in masters
                 if master not in modelled and cells[master].kind != "macro")
if missing:
    fail(f"no simulation model for {', '.join(missing)}")
with open(f"{models}/cells.v", "w") as handle:
    handle.write("".join(kept))

# Hold the functional inputs low and the scan controls in shift mode
# rst_n is held asserted, since shift must work whatever the reset does.
connections = []
for name, direction in netlist.ports.items():
    width = len(netlist.port_bits[name])
    if name in ("clk", "rst_n", "scan_in", "scan_out"):
        connections.append(f"    .{name}({name})")
    elif name in ("scan_en", "scan_mode"):
        connections.append(f"    .{name}(1'b1)")
    elif direction == "input":
        connections.append(f"    .{name}({width}'d0)")
    else:
        connections.append(f"    .{name}()")
with open(f"{models}/harness.v", "w") as handle:
    handle.write(f"module scan_shift_harness (input clk, input rst_n, input [{CHAINS - 1}:0] scan_in, "
                 f"output [{CHAINS - 1}:0] scan_out);\n  {netlist.name} dut (\n" + ",\n".join(connections) +
                 "\n  );\nendmodule\n")

# Build the simulation
# Compile the C++ without optimization, which cuts its build from about 170 s to 25 s at 60,000 cells
# while the shift still runs in under a second.
say(f"Building with Verilator ({arguments.threads} threads)")
macro_models = [os.path.join(ROOT, "rtl/macros", f"{master}.sv") for master in MACRO_MASTERS
                if master in masters]
for path in macro_models:
    if not os.path.isfile(path):
        fail(f"missing macro model {path}")
build = os.path.join(arguments.out, "obj")
shutil.rmtree(build, ignore_errors=True)
command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
           "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
           "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
           "-Mdir", build, "-o", "scan_shift_sim", f"{models}/cells.v", *macro_models, f"{models}/harness.v",
           os.path.abspath(arguments.netlist), os.path.join(HERE, "scan_clock_gate.sv"),
           os.path.join(HERE, "scan_shift_tb.sv")]
with open(os.path.join(arguments.out, "build.log"), "w") as log:
    log.write(" ".join(command) + "\n")
    log.flush()
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
if result.returncode != 0:
    fail(f"Verilator build failed, see {arguments.out}/build.log")
say(f"  built ({elapsed()})")

# Shift twice the longest chain and more, so that every chain is filled and then read out whole
longest = max(lengths) if lengths else max((len(chain["members"]) for chain in chains), default=0)
cycles = 2 * longest + arguments.extra
trace_path = os.path.join(arguments.out, "shift.trace")
say(f"Shifting {cycles} cycles at 250 MHz, seed {arguments.seed}")
command = [os.path.join(build, "scan_shift_sim"), f"+cycles={cycles}", f"+seed={arguments.seed}",
           f"+trace={trace_path}"]
with open(os.path.join(arguments.out, "sim.log"), "w") as log:
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        log.write(line)
        if line.startswith("scan_shift_tb:"):
            say("  " + line.strip())
    process.wait()
if process.returncode != 0:
    fail(f"the simulation stopped with code {process.returncode}, see {arguments.out}/sim.log")

# Compare every scan output bit with the input shifted by the chain's length
rows = []
with open(trace_path) as handle:
    for number, line in enumerate(handle):
        fields = line.split()
        if len(fields) != 2 or not all(re.fullmatch(r"[0-9a-fA-F]{4}", field) for field in fields):
            fail(f"cannot read line {number + 1} of {trace_path}: '{line.strip()}'")
        rows.append((int(fields[0], 16), int(fields[1], 16)))
if len(rows) != cycles:
    fail(f"the trace holds {len(rows)} cycles, expected {cycles}")
if len({row[0] for row in rows}) < 2:
    fail("scan_in never changed in the trace")
say("Comparing scan_out with scan_in")
for chain in chains:
    index = chain["index"]
    length = len(chain["members"])
    if chain["end"] != f"scan_out[{index}]":
        say(f"  chain {index:2d}: not compared, the chain is incomplete")
        continue
    mismatches = []
    compared = 0
    values = set()
    for cycle in range(length, cycles):
        expected = ((rows[cycle - length][0] >> index) & 1) ^ chain["parity"]
        seen = (rows[cycle][1] >> index) & 1
        compared += 1
        values.add(seen)
        if seen != expected:
            mismatches.append(cycle)
    say(f"  chain {index:2d}: {length:5d} flops, {compared} bits compared, {len(mismatches)} mismatches")
    if mismatches:
        problems.append(f"chain {index}: {len(mismatches)} of {compared} bits differ from scan_in {length} cycles "
                        f"earlier, first in cycle {mismatches[0]}")
    elif len(values) < 2:
        problems.append(f"chain {index}: scan_out[{index}] never changed")

# Report the verdict
say()
if problems:
    say("FAIL scan_shift")
    for line in problems[:20]:
        say(f"     {line}")
    if len(problems) > 20:
        say(f"     ... {len(problems)} in all")
    say(f"SCAN SHIFT FAIL ({elapsed()})")
    sys.exit(1)
say(f"pass scan_shift ({len(flops)} flops on {CHAINS} chains, lengths {min(lengths)} to {max(lengths)}, "
    f"{cycles} cycles)")
say(f"SCAN SHIFT PASS ({elapsed()})")
