#!/usr/bin/env python3
# Bus plan tables from the routed block
import argparse
import csv
import glob
import os
import re
import subprocess
import sys
import time
from collections import defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

GROUPS = 8
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x28")
CORNERS = (("slow", "SS"), ("fast", "FF"))

started = time.time()


def say(text=""):
    print(text, flush=True)


def fail(text):
    say(f"FAIL bus plan: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Write the bus plan's tables from the routed database.")
parser.add_argument("--netlist", default="build/flow/final.v")
parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
parser.add_argument("--spef", default="build/flow/final.spef")
parser.add_argument("--latency", default="build/latency/ports.csv", help="per-port table of check_latency.py")
parser.add_argument("--out", default="build/bus_plan")
parser.add_argument("--run", required=True, help="the run that made the database, named in every caption")
parser.add_argument("--document", default="doc/bus_plan.rst")
parser.add_argument("--timeout", type=int, default=1200)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)
for path in (arguments.netlist, arguments.def_file, arguments.spef, arguments.latency):
    if not os.path.isfile(path):
        fail(f"missing {path}")

# Read the netlist and the cells it uses
say(f"Reading {arguments.netlist}")
try:
    netlist = gate_netlist.read_netlist(arguments.netlist)
    masters = {instance.master for instance in netlist.instances.values()}
    cells = gate_netlist.read_liberty(gate_netlist.kit_liberty(macros=MACROS), masters)
    connectivity = gate_netlist.Connectivity(netlist, cells)
except gate_netlist.NetlistError as error:
    fail(f"cannot read the netlist: {error}")
instances = netlist.instances
drivers = connectivity.drivers


def kind(name):
    return cells[instances[name].master].kind


def input_net(name, pin):
    for other, net in connectivity.inputs.get(name, []):
        if other == pin:
            return net
    return None


# Find the first registers behind a net, and the logic on the way
def registers_behind(net):
    found = set()
    logic = set()
    queue = deque([net])
    seen = {net}
    while queue:
        current = queue.popleft()
        for driver in drivers.get(current, []):
            if driver[0] == "port":
                continue
            name = driver[0]
            if kind(name) in ("flop", "macro"):
                found.add(name)
            elif kind(name) == "combinational":
                logic.add(name)
                for _, source in connectivity.inputs.get(name, []):
                    if source not in seen:
                        seen.add(source)
                        queue.append(source)
    return found, logic


# Trace the write data and the version back from every port, one register stage at a time
# A version stage's data input also sees the reset register, which drives hundreds of flops, so the stage with the
# fewest loads is taken.
def fanout(name):
    return sum(len(connectivity.loads.get(net, [])) for _, net in connectivity.outputs.get(name, []))


stations = {}
hop_logic = {}
version_chain = {}
for group in range(GROUPS):
    bits = netlist.port_bits.get(f"sg{group}_wr_data")
    if not bits:
        fail(f"no port sg{group}_wr_data")
    current = set()
    logic = set()
    for bit in bits:
        found, gates = registers_behind(connectivity.net(bit))
        current |= found
        logic |= gates
    stations[(group, "port")] = current
    hop_logic[(group, "pins")] = logic
    for stage in ("quarter", "centre", "op", "source"):
        previous = set()
        logic = set()
        for name in current:
            found, gates = registers_behind(input_net(name, "D"))
            previous |= found
            logic |= gates
        hop_logic[(group, stage)] = logic
        stations[(group, stage)] = previous
        current = previous

    chain = []
    current = connectivity.net(netlist.port_bits[f"sg{group}_version"][0])
    for stage in range(4):
        found, _ = registers_behind(current)
        flops = [name for name in found if kind(name) == "flop"]
        if not flops:
            break
        name = min(flops, key=fanout)
        chain.append(name)
        current = input_net(name, "D")
    version_chain[group] = chain
for group in range(GROUPS):
    counts = {stage: len(stations[(group, stage)]) for stage in ("port", "quarter", "centre", "op")}
    say(f"  sg{group}: write data registers {counts}, version chain {len(version_chain[group])} registers")
    if any(count != 128 for count in counts.values()):
        fail(f"sg{group}: expected 128 write data registers at every stage, found {counts}")
    if len(version_chain[group]) != 4:
        fail(f"sg{group}: expected 4 registers on the version path, found {version_chain[group]}")

# Read placements, pins and the wires of the trunk's nets from the DEF
wanted = set()
for key, names in list(stations.items()) + list(hop_logic.items()):
    wanted |= names
say(f"Reading {arguments.def_file}")
placements = {}
pins = {}
wires = {}
units = None
section = None
current = None
layer_lengths = None
last = None
with open(arguments.def_file) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                placements[name] = (match.group(2), float(match.group(3)) / units, float(match.group(4)) / units,
                                    match.group(5))
        elif section == "PINS":
            if words[0] == "-":
                current = words[1].replace("\\", "")
                pins[current] = {}
            match = re.search(r"\+ LAYER (\S+)", line)
            if match and current:
                pins[current]["layer"] = match.group(1)
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and current:
                pins[current]["x"] = float(match.group(1)) / units
        elif section == "NETS":
            if words[0] == "-":
                connections = re.findall(r"\( (\S+) (\S+) \)", line)
                driven = [name.replace("\\", "") for name, pin in connections if name.replace("\\", "") in wanted]
                layer_lengths = defaultdict(float) if driven else None
                if driven:
                    wires[words[1].replace("\\", "")] = (set(driven), layer_lengths)
                last = None
                continue
            if layer_lengths is None:
                continue
            match = re.match(r"\s*(?:\+ ROUTED|NEW) (M\d+)(.*)", line)
            if not match:
                continue
            layer = match.group(1)
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", match.group(2))
            last = None
            for x, y in points:
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None:
                    layer_lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
if units is None or not placements or not pins:
    fail(f"{arguments.def_file}: no units, components or pins found")
say(f"  {len(placements)} components, {len(pins)} pins, {len(wires)} trunk nets")

# Find each master's size
sizes = {}
lef_files = glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef"))
for path in lef_files:
    with open(path) as file:
        master = None
        for line in file:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))


def centre_of(name):
    if name not in placements:
        fail(f"{name} is not placed in {arguments.def_file}")
    master, x, y, orientation = placements[name]
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def centroid(names):
    points = [centre_of(name) for name in names]
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Sum the routed wire of the nets that a hop's registers and logic drive
def hop_wires(sources, logic):
    driving = sources | logic
    lengths = defaultdict(float)
    for name, (instances_on_net, per_layer) in wires.items():
        if instances_on_net & driving:
            for layer, length in per_layer.items():
                lengths[layer] += length
    return lengths


def layer_share(lengths):
    total = sum(lengths.values())
    if total == 0:
        return "none"
    shares = sorted(((length / total, layer) for layer, length in lengths.items()), reverse=True)
    return ", ".join(f"{layer} {100 * share:.0f}%" for share, layer in shares if share >= 0.05)


# Read the per-port latency
with open(arguments.latency) as file:
    latency = {row["port"]: row for row in csv.DictReader(file)}
missing = [f"sg{group}" for group in range(GROUPS) if f"sg{group}" not in latency]
if missing:
    fail(f"{arguments.latency} lacks {', '.join(missing)}")


# Measure the port slacks with the functional constraints at each corner
def port_slacks(corner, kit):
    libs = [path.replace("_SS_", f"_{kit}_") for path in gate_netlist.kit_liberty(macros=MACROS)]
    report = os.path.join(arguments.out, f"ports_{corner}.txt")
    log = report.replace(".txt", ".log")
    environment = dict(os.environ, PORT_LIBS=" ".join(libs), PORT_NETLIST=arguments.netlist, PORT_TOP="tcu",
                       PORT_REPORT=report, PORT_SPEF=arguments.spef, PORT_SDC="constraints/func.sdc",
                       PORT_BUDGETS="1")
    say(f"Timing the ports at the {corner} corner (log {log})")
    try:
        return subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", "scripts/port_timing.tcl"],
                                env=environment, stdout=open(log, "w"), stderr=subprocess.STDOUT), report
    except OSError as error:
        fail(f"cannot start sta: {error}")


runs = [(corner, *port_slacks(corner, kit)) for corner, kit in CORNERS]
slacks = {}
for corner, process, report in runs:
    try:
        code = process.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"sta timed out at the {corner} corner")
    if code != 0 or not os.path.isfile(report):
        fail(f"sta stopped at the {corner} corner (exit {code})")
    with open(report) as file:
        for line in file:
            words = line.split()
            if len(words) != 6:
                fail(f"unparsed line in {report}: {line.strip()}")
            slacks[(corner, words[0])] = [None if value == "INF" else float(value) for value in words[2:]]


def worst(corner, group, outputs, index):
    values = []
    for port in netlist.port_bits:
        if not port.startswith(f"sg{group}_"):
            continue
        if (netlist.ports[port] == "output") != outputs:
            continue
        for bit in netlist.port_bits[port]:
            pair = slacks.get((corner, bit))
            if pair is None:
                fail(f"no slack for {bit} at the {corner} corner")
            values += [value for value in pair[index:index + 2] if value is not None]
    return min(values) if values else None


# Collect the figures of each port
op = centroid(stations[(0, "op")])
centre = centroid(stations[(0, "centre")])
rows = []
for group in range(GROUPS):
    quarter = centroid(stations[(group, "quarter")])
    station = centroid(stations[(group, "port")])
    group_pins = [pins[bit] for port in netlist.port_bits if port.startswith(f"sg{group}_")
                  for bit in netlist.port_bits[port]]
    pin_range = (min(pin["x"] for pin in group_pins), max(pin["x"] for pin in group_pins))
    pin_centre = ((pin_range[0] + pin_range[1]) / 2, max(centre_of(name)[1] for name in stations[(group, "port")]))
    macros = sorted(name for name in stations[(group, "source")]
                    if kind(name) == "macro" and name.startswith("u_staging."))
    if len(macros) != 4:
        fail(f"sg{group}: expected the write data to come from 4 staging entry macros, found {macros}")
    read_distance = [manhattan(centre_of(name), op) for name in macros]
    row = {
        "group": group,
        "station": station,
        "quarter": quarter,
        "pins": pin_range,
        "pin_layers": sorted({pin["layer"] for pin in group_pins}),
        "distances": (min(read_distance), max(read_distance), manhattan(op, centre), manhattan(centre, quarter),
                      manhattan(quarter, station), abs(station[0] - pin_centre[0])),
        "layers": {
            "read": layer_share(hop_wires(stations[(group, "source")], hop_logic[(group, "source")])),
            "op": layer_share(hop_wires(stations[(group, "op")], hop_logic[(group, "op")])),
            "centre": layer_share(hop_wires(stations[(group, "centre")], hop_logic[(group, "centre")])),
            "quarter": layer_share(hop_wires(stations[(group, "quarter")], hop_logic[(group, "quarter")])),
            "port": layer_share(hop_wires(stations[(group, "port")], hop_logic[(group, "pins")])),
        },
        "repeaters": len(hop_logic[(group, "quarter")]) / 128.0,
        "latency": latency[f"sg{group}"],
        "slack": {(corner, direction): (worst(corner, group, direction == "out", 0),
                                        worst(corner, group, direction == "out", 2))
                  for corner, _ in CORNERS for direction in ("out", "in")},
    }
    rows.append(row)
    say(f"  sg{group}: station at ({station[0]:.1f}, {station[1]:.1f}) um, pins {pin_range[0]:.2f} to "
        f"{pin_range[1]:.2f} um, write bus {row['latency']['write_bus_cycles']} cycles, flip "
        f"{row['latency']['flip_cycles']} cycles")


# Write the tables
def table(caption, header, body, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for cells_of_row in [header] + body:
        lines.append(f"   * - {cells_of_row[0]}")
        lines += [f"     - {cell}" for cell in cells_of_row[1:]]
    return "\n".join(lines) + "\n"


def number(value, digits=1):
    return "-" if value is None else f"{value:,.{digits}f}"


run = arguments.run
tables = {}
tables["stations"] = table(
    f"Stations shared by the ports ({run})",
    ["Register stage", "Registers of the write data", "Centre (x, y) in um"],
    [["op register (sequencer)", "128", "({:.1f}, {:.1f})".format(*op)],
     ["centre station", "128", "({:.1f}, {:.1f})".format(*centre)],
     ["west quarter station (groups 0 to 3)", "128", "({:.1f}, {:.1f})".format(*rows[0]["quarter"])],
     ["east quarter station (groups 4 to 7)", "128", "({:.1f}, {:.1f})".format(*rows[4]["quarter"])]])
tables["ports"] = table(
    f"Port stations and pins ({run})",
    ["Port", "Station centre (x, y) in um", "Pins from x to x (um)", "Pin layers", "Write bus registers",
     "Version registers"],
    [[f"``sg{row['group']}``", "({:.1f}, {:.1f})".format(*row["station"]),
      f"{row['pins'][0]:.2f} to {row['pins'][1]:.2f}", ", ".join(row["pin_layers"]),
      "op, centre, quarter, port", "centre, quarter, port"] for row in rows])
tables["distances"] = table(
    f"Trunk distances in um, centre to centre, Manhattan ({run})",
    ["Port", "Entry macros to op register", "Op register to centre", "Centre to quarter", "Quarter to port station",
     "Port station to its pins (along x)", "Buffers per bit, quarter to port station"],
    [[f"``sg{row['group']}``", f"{row['distances'][0]:.0f} to {row['distances'][1]:.0f}",
      f"{row['distances'][2]:.0f}", f"{row['distances'][3]:.0f}", f"{row['distances'][4]:.0f}",
      f"{row['distances'][5]:.0f}", f"{row['repeaters']:.1f}"] for row in rows])
tables["layers"] = table(
    f"Routed layers of the write data, share of wire length per hop ({run})",
    ["Port", "Macro read to op register", "Op register to centre", "Centre to quarter", "Quarter to port station",
     "Port station to pins"],
    [[f"``sg{row['group']}``", row["layers"]["read"], row["layers"]["op"], row["layers"]["centre"],
      row["layers"]["quarter"], row["layers"]["port"]] for row in rows])
tables["latency"] = table(
    f"Measured latency, scripts/check_latency.py on the routed netlist ({run})",
    ["Port", "Entry read to write data (cycles)", "Header read to the other write fields (cycles)",
     "Staging read to write bus, limit 6", "Decision to flip, limit 5, same cycle at all ports", "Result"],
    [[f"``sg{row['group']}``", row["latency"]["entry_read_cycles"], row["latency"]["header_read_cycles"],
      row["latency"]["write_bus_cycles"], row["latency"]["flip_cycles"],
      "pass" if row["latency"]["staging_bound"] == "pass" and row["latency"]["flip_bound"] == "pass" else "FAIL"]
     for row in rows])
tables["slack"] = table(
    f"Port slack in ps with the functional constraints and the routed SPEF, worst bit ({run})",
    ["Port", "Write bus and version, setup SS", "setup FF", "hold SS", "hold FF", "Return bus, setup SS",
     "setup FF", "hold SS", "hold FF"],
    [[f"``sg{row['group']}``"] + [number(row["slack"][(corner, direction)][index])
                                  for direction in ("out", "in") for index in (0, 1)
                                  for corner in ("slow", "fast")] for row in rows])

# Replace each generated table of the document
with open(arguments.document) as file:
    document = file.read()
for key, text in tables.items():
    pattern = re.compile(rf"(\.\. table {key}, generated by scripts/bus_plan\.py\n).*?(\n\.\. end of table {key}\n)",
                         re.S)
    if not pattern.search(document):
        fail(f"{arguments.document} has no markers for the table {key}")
    document = pattern.sub(lambda match: match.group(1) + "\n" + text + match.group(2), document)
with open(arguments.document, "w") as file:
    file.write(document)
say(f"Wrote {len(tables)} tables into {arguments.document} ({time.time() - started:.0f} s)")
