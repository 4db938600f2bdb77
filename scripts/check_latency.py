#!/usr/bin/env python3
# Trunk latency on the gate-level netlist
import argparse
import os
import re
import signal
import sys
import time
from collections import defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

GROUPS = 8
STAGING_LIMIT = 6
VERSION_LIMIT = 5
STAGING_MASTERS = ("fakeram_256x128", "fakeram_256x64")
MACRO_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x28")
FIELDS = ("wr_op", "wr_ver", "wr_table", "wr_index", "wr_mask", "wr_data")

# Names that the sequencer's version register can take after synthesis
# Yosys names a flop after one of the names of its output net, which here runs from the sequencer
# through the top to the trunk and the registers.
VERSION_NAMES = re.compile(r"^(u_sequencer\.version_q|u_sequencer\.version|version|u_trunk\.version|u_regs\.version)"
                           r"(\$.*)?$")

# A read whose address is at the macro in cycle c, with n registers after the macro, reaches the port in
# cycle c + 1 + n. The flip is counted the same way from the cycle of the decision.
CONVENTION = ("cycles = 1 + registers after the source: the read (or the flip decision) is counted from the cycle "
              "in which its address (or decision) is at the macro (or version register) input")

started = time.time()


def say(text=""):
    print(text, flush=True)
    if report:
        report.write(text + "\n")
        report.flush()


def fail(text):
    say(f"FAIL latency: {text}")
    say("LATENCY FAIL")
    sys.exit(1)


def on_timeout(signum, frame):
    fail("time-out")


def on_crash(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    say(f"FAIL latency: stopped on {kind.__name__}: {value}")
    say("LATENCY FAIL")


parser = argparse.ArgumentParser(
    description="Count register stages from the staging reads and the version register to the stage-group ports.")
parser.add_argument("netlist")
parser.add_argument("--out", default="build/latency")
parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)
report = open(os.path.join(arguments.out, "latency.rpt"), "w")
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
say(f"  {len(instances)} instances, {sum(1 for i in instances.values() if cells[i.master].kind == 'flop')} flops "
    f"({time.time() - started:.0f} s)")

unsupported = sorted({i.master for i in instances.values() if cells[i.master].kind == "latch"})
if unsupported:
    fail(f"latches are not counted by this check: {', '.join(unsupported)}")


# Find the registers and ports that a net reaches through logic
# Only the functional data pin of a flop counts. Clock pins, clock gates, scan inputs and macro inputs end a path.
def endpoints(net):
    seen = {net}
    queue = deque([net])
    found = []
    while queue:
        current = queue.popleft()
        for load in connectivity.loads.get(current, []):
            if load[0] == "port":
                found.append(("port", load[1]))
                continue
            name, pin, _ = load
            cell = cells[instances[name].master]
            if cell.kind == "combinational":
                for _, output in connectivity.outputs.get(name, []):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
            elif cell.kind == "flop" and pin == "D":
                found.append(("flop", name))
    return found


def register_outputs(name):
    return [net for _, net in connectivity.outputs.get(name, [])]


targets = {}
for name, bits in netlist.port_bits.items():
    match = re.fullmatch(r"sg(\d)_(wr_\w+|version)", name)
    if match and netlist.ports[name] == "output":
        for bit in bits:
            targets[bit] = (int(match.group(1)), match.group(2))
missing = [f"sg{g}_{field}" for g in range(GROUPS) for field in FIELDS + ("version",)
           if f"sg{g}_{field}" not in netlist.ports]
if missing:
    fail(f"ports missing from the netlist: {', '.join(missing)}")

# Find the staging macros
staging = sorted(name for name, instance in instances.items()
                 if instance.master in STAGING_MASTERS and name.startswith("u_staging."))
say(f"Staging macros: {len(staging)}")
for name in staging:
    say(f"  {name} ({instances[name].master})")
if len(staging) != 8:
    fail(f"expected 8 staging macros (4 x fakeram_256x128, 4 x fakeram_256x64), found {len(staging)}")

# Count registers on the shortest path from the staging reads to each port bit
# The staging read data also steers the walk, which decides later reads, so longer paths run through
# the sequencer's control loops without bound. The latency of a read is therefore the least number of
# registers between the macro output and the port bit, and every port bit must have such a path.
def shortest(sources, title):
    say(f"Tracing from the {title} read data")
    found = {}
    level = [net for name in sources for net in register_outputs(name)]
    visited = set()
    depth = 0
    while level and depth <= 16 and len(found) < len(targets):
        following = []
        for net in level:
            for kind, name in endpoints(net):
                if kind == "port":
                    if name in targets and name not in found:
                        found[name] = depth
                elif name not in visited:
                    visited.add(name)
                    following += register_outputs(name)
        say(f"  {depth} registers: {len(level)} nets, {sum(1 for s in found.values() if s == depth)} port bits reached")
        level = following
        depth += 1
    return found


from_entry = shortest([name for name in staging if instances[name].master == "fakeram_256x128"], "entry")
from_header = shortest([name for name in staging if instances[name].master == "fakeram_256x64"], "header")
stages = {}
origin = {}
for bit in targets:
    options = [(count, kind) for count, kind in ((from_entry.get(bit), "entry"), (from_header.get(bit), "header"))
               if count is not None]
    if options:
        stages[bit] = min(options)[0]
        origin[bit] = min(options)[1]

say()
say(f"Counting: {CONVENTION}")
say()
say(f"Staging read to write port, limit {STAGING_LIMIT} cycles")
say("  registers on the shortest path to each bit, range over the port's bits")
say(f"  {'port':16} {'bits':>5} {'from':>7} {'registers':>10} {'cycles':>7}")
failures = []
by_field = defaultdict(dict)
for g in range(GROUPS):
    for field in FIELDS:
        bits = [bit for bit, target in targets.items() if target == (g, field)]
        reached = [stages[bit] for bit in bits if bit in stages]
        unreached = [bit for bit in bits if bit not in stages]
        if unreached:
            failures.append(f"sg{g}_{field}: {len(unreached)} of {len(bits)} bits have no path from a staging read "
                            f"(first {unreached[0]})")
        if not reached:
            say(f"  {'sg%d_%s' % (g, field):16} {len(bits):>5} {'-':>7} {'none':>10} {'-':>7}")
            continue
        low, high = min(reached), max(reached)
        by_field[field][g] = (low, high)
        span = f"{low}" if low == high else f"{low}..{high}"
        kinds = sorted({origin[bit] for bit in bits if bit in origin})
        source = kinds[0] if len(kinds) == 1 else "both"
        say(f"  {'sg%d_%s' % (g, field):16} {len(bits):>5} {source:>7} {span:>10} {1 + high:>7}")
        if 1 + high > STAGING_LIMIT:
            failures.append(f"sg{g}_{field}: {1 + high} cycles ({high} registers after the macro read), "
                            f"limit {STAGING_LIMIT}")
for field, counts in by_field.items():
    if len(set(counts.values())) > 1:
        listing = ", ".join(f"sg{g} {low}..{high}" for g, (low, high) in sorted(counts.items()))
        failures.append(f"{field}: register counts differ between groups ({listing})")
staging_failures = list(failures)

# Find the version register by name
candidates = sorted(name for name, instance in instances.items()
                    if cells[instance.master].kind == "flop" and VERSION_NAMES.match(name))
say()
if len(candidates) != 1:
    fail(f"expected one version register named after the sequencer's version net, found {candidates or 'none'}")
version = candidates[0]
say(f"Version register: {version}")

# Collect every register path from the version register to the version ports
forward = defaultdict(list)
ports_of = defaultdict(list)
queue = deque([version])
explored = {version}
while queue:
    name = queue.popleft()
    for kind, target in (item for net in register_outputs(name) for item in endpoints(net)):
        if kind == "port":
            if target in targets and targets[target][1] == "version":
                ports_of[name].append(target)
        elif target != version:
            forward[name].append(target)
            if target not in explored and len(explored) < 20000:
                explored.add(target)
                queue.append(target)

# Keep the registers that lead on to a version port
reverse = defaultdict(list)
for name, following in forward.items():
    for target in following:
        reverse[target].append(name)
useful = set(ports_of)
queue = deque(useful)
while queue:
    name = queue.popleft()
    for source in reverse.get(name, []):
        if source not in useful:
            useful.add(source)
            queue.append(source)


# Count registers after the version register on every path, per port bit
def spans(name, path):
    if name in memo:
        return memo[name]
    if name in path:
        fail(f"a loop of registers lies on the version path through {name}")
    path.add(name)
    result = {}
    for bit in ports_of.get(name, []):
        low, high, count = result.get(bit, (99, -1, 0))
        result[bit] = (min(low, 0), max(high, 0), count + 1)
    for target in set(forward.get(name, [])):
        if target not in useful:
            continue
        for bit, (low, high, count) in spans(target, path).items():
            old = result.get(bit, (99, -1, 0))
            result[bit] = (min(old[0], low + 1), max(old[1], high + 1), old[2] + count)
    path.discard(name)
    memo[name] = result
    return result


sys.setrecursionlimit(100000)
memo = {}
version_spans = spans(version, set())
say(f"Version to port, limit {VERSION_LIMIT} cycles")
say(f"  {'port':16} {'paths':>5} {'registers':>10} {'cycles':>7}")
version_counts = {}
for g in range(GROUPS):
    bit = f"sg{g}_version"
    if bit not in version_spans:
        say(f"  {bit:16} {0:>5} {'none':>10} {'-':>7}")
        failures.append(f"{bit}: no path from {version}")
        continue
    low, high, count = version_spans[bit]
    version_counts[bit] = (low, high)
    span = f"{low}" if low == high else f"{low}..{high}"
    say(f"  {bit:16} {count:>5} {span:>10} {1 + high:>7}")
    if low != high:
        failures.append(f"{bit}: paths from the version register hold {low} to {high} registers")
    if 1 + high > VERSION_LIMIT:
        failures.append(f"{bit}: {1 + high} cycles ({high} registers after the version register), "
                        f"limit {VERSION_LIMIT}")
if len(set(version_counts.values())) > 1:
    listing = ", ".join(f"{bit} {low}..{high}" for bit, (low, high) in sorted(version_counts.items()))
    failures.append(f"the ports see the flip in different cycles ({listing})")

# Judge each port against both bounds
# A port passes the staging bound when every bit of its write bus is reached within the limit, and the flip bound
# when its version output sees the flip within the limit and in the same cycle as every other port.
same_cycle = len(version_counts) == GROUPS and len(set(version_counts.values())) == 1
say()
say(f"Per port: staging read to write bus at most {STAGING_LIMIT} cycles, flip at most {VERSION_LIMIT} cycles "
    f"after the decision and in one cycle at all ports")
say(f"  {'port':5} {'entry read':>10} {'header read':>11} {'write bus':>9} {'flip':>5} {'verdict':>8}")
port_rows = []
for g in range(GROUPS):
    bits = [bit for bit, target in targets.items() if target[0] == g and target[1] != "version"]
    entry = max((from_entry[bit] for bit in bits if bit in from_entry and origin.get(bit) == "entry"), default=None)
    header = max((from_header[bit] for bit in bits if bit in from_header and origin.get(bit) == "header"),
                 default=None)
    write_bus = max((stages[bit] for bit in bits if bit in stages), default=None)
    complete = all(bit in stages for bit in bits)
    staging_ok = complete and write_bus is not None and 1 + write_bus <= STAGING_LIMIT
    flip = version_counts.get(f"sg{g}_version")
    flip_ok = flip is not None and flip[0] == flip[1] and 1 + flip[1] <= VERSION_LIMIT and same_cycle
    cells = [1 + value if value is not None else None for value in (entry, header, write_bus)]
    cells.append(1 + flip[1] if flip is not None else None)
    text = [f"{value}" if value is not None else "-" for value in cells]
    result = "pass" if staging_ok and flip_ok else "FAIL"
    say(f"  sg{g:<3} {text[0]:>10} {text[1]:>11} {text[2]:>9} {text[3]:>5} {result:>8}")
    port_rows.append(f"sg{g},{','.join(text)},{'pass' if staging_ok else 'FAIL'},{'pass' if flip_ok else 'FAIL'}")
with open(os.path.join(arguments.out, "ports.csv"), "w") as table:
    table.write("port,entry_read_cycles,header_read_cycles,write_bus_cycles,flip_cycles,staging_bound,flip_bound\n")
    table.write("\n".join(port_rows) + "\n")

# Report the verdict
say()
version_failures = failures[len(staging_failures):]
for name, found in (("latency_staging", staging_failures), ("latency_version", version_failures)):
    if found:
        say(f"FAIL {name}")
        for line in found[:20]:
            say(f"     {line}")
        if len(found) > 20:
            say(f"     ... {len(found)} in all")
    else:
        say(f"pass {name}")
farthest = max((1 + high for counts in by_field.values() for _, high in counts.values()), default=0)
flip = max((1 + high for _, high in version_counts.values()), default=0)
say(f"Staging read to the farthest write port: {farthest} cycles (limit {STAGING_LIMIT}); "
    f"flip at every port: {flip} cycles (limit {VERSION_LIMIT}) ({time.time() - started:.0f} s)")
if failures:
    say("LATENCY FAIL")
    sys.exit(1)
say("LATENCY PASS")
