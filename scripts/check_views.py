#!/usr/bin/env python3
# Hand-off views against the routed block
import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

GROUPS = 8
FIELDS = ("wr_op", "wr_ver", "wr_table", "wr_index", "wr_mask", "wr_data", "rtn_ok", "rtn_data", "version")
NORTH_LAYERS = ("M5", "M7")
WEST_LAYERS = ("M4", "M6")
SUPPLY_LAYERS = ("M8", "M9")
ROUTING_LAYERS = tuple(f"M{n}" for n in range(1, 10))
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x28")
CORNERS = (("slow", "ss", "SS"), ("fast", "ff", "FF"))
SLACKS = ("setup rise", "setup fall", "hold rise", "hold fall")
POSITION_TOLERANCE_UM = 0.001

started = time.time()
failures = []


def say(text=""):
    print(text, flush=True)


def fail(text):
    say(f"FAIL views: {text}")
    say("VIEWS FAIL")
    sys.exit(1)


def verdict(name, errors, detail=""):
    if errors:
        failures.append(name)
        say(f"FAIL {name}")
        for error in errors[:10]:
            say(f"     {error}")
        if len(errors) > 10:
            say(f"     ... {len(errors)} in all")
    else:
        say(f"pass {name} {detail}".rstrip())


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


parser = argparse.ArgumentParser(description="Compare the LEF and Liberty views with the routed block.")
parser.add_argument("--views", default="build/views")
parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
parser.add_argument("--out", default="build/checks/views")
parser.add_argument("--tolerance", type=float, default=7.0, help="largest slack difference at one port in ps")
parser.add_argument("--offset", type=float, default=1.0,
                    help="largest median slack difference in ps, which a wrong clock latency shifts at every port")
parser.add_argument("--only", choices=("lef", "liberty"), help="run one part")
parser.add_argument("--corner", choices=("slow", "fast"), help="compare the model of one corner")
parser.add_argument("--timeout", type=int, default=1200)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)
lef_path = os.path.join(arguments.views, "tcu.lef")


# Read the LEF macro
def read_lef(path):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "shapes": [], "use": "SIGNAL"}
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    macro["obstructions"][layer] = macro["obstructions"].get(layer, 0) + 1
            elif words[0] == "END" and section == "pin" and pin and len(words) > 1 and words[1] == pin["name"]:
                macro["pins"][pin["name"]] = pin
                pin = None
                section = None
    if "size" not in macro or not macro["pins"]:
        raise ValueError(f"{path} holds no macro with pins")
    return macro


# Read the pin centres of the routed DEF
def read_def_pins(path):
    pins = {}
    units = None
    die = None
    current = None
    in_pins = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                if words[0] == "-":
                    current = {"name": words[1].replace("\\", ""), "layer": None}
                    pins[current["name"]] = current
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and current and current["layer"] is None:
                    current["layer"] = match.group(1)
                    x0, y0, x1, y1 = (float(match.group(n)) for n in range(2, 6))
                    current["offset"] = ((x0 + x1) / 2, (y0 + y1) / 2)
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and current and "centre" not in current:
                    x, y = float(match.group(1)), float(match.group(2))
                    dx, dy = current.get("offset", (0.0, 0.0))
                    turn = {"N": (dx, dy), "S": (-dx, -dy), "E": (-dy, dx), "W": (dy, -dx),
                            "FN": (-dx, dy), "FS": (dx, -dy), "FE": (dy, dx), "FW": (-dy, -dx)}[match.group(3)]
                    current["centre"] = ((x + turn[0]) / units, (y + turn[1]) / units)
    if units is None or die is None or not pins:
        raise ValueError(f"{path}: no units, die area or pins found")
    return die, pins


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# Check pin sides, order and positions
def check_lef():
    for path in (lef_path, arguments.def_file):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    say(f"Reading {lef_path}")
    try:
        macro = read_lef(lef_path)
        say(f"Reading the pins of {arguments.def_file}")
        die, placed = read_def_pins(arguments.def_file)
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the views: {error}")
    width, height = macro["size"]
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    say(f"  macro {macro.get('name')} {width} x {height} um, {len(signals)} signal pins, "
        f"{len(macro['pins']) - len(signals)} supply pins")

    # Outline
    errors = []
    if macro.get("name") != "tcu":
        errors.append(f"macro is named {macro.get('name')}, expected tcu")
    die_size = (die[2] - die[0], die[3] - die[1])
    if abs(width - die_size[0]) > POSITION_TOLERANCE_UM or abs(height - die_size[1]) > POSITION_TOLERANCE_UM:
        errors.append(f"size {width} x {height} um, die {die_size[0]} x {die_size[1]} um")
    verdict("lef_outline", errors, f"({width} x {height} um)")

    # Every port of the database once, each where the database has it
    errors = []
    missing = sorted(set(placed) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(placed))
    errors += [f"{name} is in the database but not in the LEF" for name in missing]
    errors += [f"{name} is in the LEF but not in the database" for name in extra]
    for name, pin in sorted(signals.items()):
        if len(pin["shapes"]) != 1:
            errors.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        if name not in placed:
            continue
        expected = placed[name]
        x, y = centre(box)
        if layer != expected["layer"] or abs(x - expected["centre"][0]) > POSITION_TOLERANCE_UM \
                or abs(y - expected["centre"][1]) > POSITION_TOLERANCE_UM:
            errors.append(f"{name} on {layer} at ({x:.3f}, {y:.3f}), the database has it on {expected['layer']} at "
                          f"({expected['centre'][0]:.3f}, {expected['centre'][1]:.3f})")
    verdict("lef_positions", errors, f"({len(signals)} signal pins where the database has them)")

    # North edge: groups 0 to 7 west to east, each in field and bit order, on alternating layers
    errors = []
    north = [name for name in signals if name.startswith("sg")]
    expected_order = []
    for group in range(GROUPS):
        for field in FIELDS:
            prefix = f"sg{group}_{field}"
            bits = [name for name in north if name == prefix or name.startswith(prefix + "[")]
            if not bits:
                errors.append(f"no pins of {prefix}")
            expected_order += sorted(bits, key=natural)
    for name in north:
        layer, box = signals[name]["shapes"][0]
        if abs(box[3] - height) > POSITION_TOLERANCE_UM:
            errors.append(f"{name} is not on the north edge (top at {box[3]} um)")
    actual_order = sorted(north, key=lambda name: centre(signals[name]["shapes"][0][1])[0])
    for index, (actual, expected) in enumerate(zip(actual_order, expected_order)):
        if actual != expected:
            errors.append(f"north pin {index} from the west is {actual}, the floorplan's order puts {expected} there")
            break
    for group in range(GROUPS):
        in_group = [name for name in actual_order if name.startswith(f"sg{group}_")]
        for index, name in enumerate(in_group):
            layer = signals[name]["shapes"][0][0]
            if layer != NORTH_LAYERS[index % 2]:
                errors.append(f"{name} is on {layer}, the floorplan alternates {' and '.join(NORTH_LAYERS)} "
                              f"from the west end of each group")
                break
    groups = []
    for group in range(GROUPS):
        xs = [centre(signals[name]["shapes"][0][1])[0] for name in north if name.startswith(f"sg{group}_")]
        if xs:
            groups.append(f"sg{group} {min(xs):.2f}-{max(xs):.2f}")
    verdict("lef_north_order", errors, f"({len(north)} pins, groups 0 to 7 west to east, "
            f"{', '.join(FIELDS)} in bit order)")
    if not errors:
        say(f"     {'; '.join(groups)} um")

    # West edge: every other signal, clk southmost
    errors = []
    west = [name for name in signals if not name.startswith("sg")]
    for name in west:
        layer, box = signals[name]["shapes"][0]
        if abs(box[0]) > POSITION_TOLERANCE_UM:
            errors.append(f"{name} is not on the west edge (left at {box[0]} um)")
        if layer not in WEST_LAYERS:
            errors.append(f"{name} is on {layer}, expected one of {', '.join(WEST_LAYERS)}")
    from_south = sorted(west, key=lambda name: centre(signals[name]["shapes"][0][1])[1])
    if from_south and from_south[0] != "clk":
        errors.append(f"the southmost west pin is {from_south[0]}, not clk")
    verdict("lef_west_side", errors, f"({len(west)} pins, clk southmost)")

    # Supply pins on M8 and M9, obstructions on every routing layer
    errors = []
    supply_counts = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if not pin:
            errors.append(f"no {name} pin")
            continue
        if pin["use"] != use:
            errors.append(f"{name} has USE {pin['use']}, expected {use}")
        layers = [layer for layer, _ in pin["shapes"]]
        for layer in SUPPLY_LAYERS:
            if layer not in layers:
                errors.append(f"{name} has no shape on {layer}")
        supply_counts.append(f"{name} " + ", ".join(f"{layers.count(layer)} on {layer}" for layer in SUPPLY_LAYERS))
    for layer in ROUTING_LAYERS:
        if not macro["obstructions"].get(layer):
            errors.append(f"no obstruction on {layer}")
    verdict("lef_supply_and_obstructions", errors,
            f"({'; '.join(supply_counts)}; obstructions on {', '.join(ROUTING_LAYERS)})")


# Write a top module that holds the model as one instance, with the block's own ports
def write_wrapper(netlist_path, path):
    with open(netlist_path) as file:
        text = file.read()
    match = re.search(r"\bmodule\s+tcu\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise ValueError(f"no module tcu in {netlist_path}")
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?\\?(\S+?)\s*;", match.group(2), re.M)
    if not declarations:
        raise ValueError(f"no port declarations in module tcu of {netlist_path}")
    with open(path, "w") as file:
        names = [name for _, _, name in declarations]
        file.write(f"module tcu_model_top ({', '.join(names)});\n")
        for direction, width, name in declarations:
            file.write(f"  {direction} {width or ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        file.write(f"  tcu u_block (\n    {connections}\n  );\nendmodule\n")
    return len(declarations)


# Run sta on one netlist and read its port slacks
def port_slacks(label, libs, netlist, top, report, spef="", minimum=()):
    environment = dict(os.environ, PORT_LIBS=" ".join(libs), PORT_NETLIST=netlist, PORT_TOP=top,
                       PORT_REPORT=report, PORT_SPEF=spef, PORT_SDC="constraints/model.sdc")
    if minimum:
        environment["PORT_MIN_LIBS"] = " ".join(minimum)
    log = report.replace(".txt", ".log")
    say(f"  timing {label} (log {log})")
    begun = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/port_timing.tcl"],
                                    env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"cannot time the {label}: {error}")
    if result.returncode != 0 or not os.path.isfile(report):
        fail(f"sta stopped on the {label} (exit {result.returncode}), see {log}")
    slacks = {}
    with open(report) as file:
        for line in file:
            words = line.split()
            if len(words) != 6:
                fail(f"unparsed line in {report}: {line.strip()}")
            slacks[words[0]] = [None if value == "INF" else float(value) for value in words[2:]]
    say(f"    {len(slacks)} ports in {time.time() - begun:.0f} s")
    return slacks


# Compare the model's port slacks with the flat netlist's at each corner
def check_liberty():
    netlist = os.path.join(arguments.views, "tcu.v")
    spef = os.path.join(arguments.views, "tcu.spef")
    for path in (netlist, spef):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    wrapper = os.path.join(arguments.out, "model_top.v")
    try:
        count = write_wrapper(netlist, wrapper)
        slow_libs = gate_netlist.kit_liberty(corner="SS", macros=MACROS)
    except (OSError, ValueError, gate_netlist.NetlistError) as error:
        fail(str(error))
    say(f"Wrote {wrapper} with {count} ports")
    for corner, suffix, kit in CORNERS:
        if arguments.corner and corner != arguments.corner:
            continue
        model = os.path.join(arguments.views, f"tcu_{suffix}.lib")
        model_minimum = os.path.join(arguments.views, f"tcu_{suffix}_min.lib")
        for path in (model, model_minimum):
            if not os.path.isfile(path):
                fail(f"missing {path}")
        libs = [path.replace("_SS_", f"_{kit}_") for path in slow_libs]
        missing = [path for path in libs if not os.path.isfile(path)]
        if missing:
            fail(f"missing Liberty files: {', '.join(missing)}")
        driver = [path for path in libs if "INVBUF_RVT" in path]
        say(f"Ports at the {corner} corner")
        flat = port_slacks("flat netlist with its SPEF", libs, netlist, "tcu",
                           os.path.join(arguments.out, f"flat_{suffix}.txt"), spef)
        modelled = port_slacks(f"model {model} with {os.path.basename(model_minimum)}", driver + [model], wrapper,
                               "tcu_model_top", os.path.join(arguments.out, f"model_{suffix}.txt"),
                               minimum=[model_minimum])
        errors = []
        worst = {kind: (0.0, "-") for kind in ("setup", "hold")}
        differences = {kind: [] for kind in ("setup", "hold")}
        compared = 0
        for port in sorted(set(flat) | set(modelled), key=natural):
            if port not in flat or port not in modelled:
                errors.append(f"{port} is timed in only one of the two")
                continue
            for kind, reference, value in zip(SLACKS, flat[port], modelled[port]):
                if reference is None and value is None:
                    continue
                if reference is None or value is None:
                    errors.append(f"{port} {kind}: {'no path' if reference is None else f'{reference:.1f} ps'} flat, "
                                  f"{'no arc' if value is None else f'{value:.1f} ps'} in the model")
                    continue
                compared += 1
                difference = value - reference
                group = kind.split()[0]
                differences[group].append(difference)
                if abs(difference) > abs(worst[group][0]):
                    worst[group] = (difference, f"{port} {kind}")
                if abs(difference) > arguments.tolerance:
                    errors.append(f"{port} {kind}: {reference:.1f} ps flat, {value:.1f} ps with the model "
                                  f"({difference:+.1f} ps)")
        medians = {}
        for group, values in differences.items():
            values.sort()
            medians[group] = values[len(values) // 2] if values else 0.0
            if abs(medians[group]) > arguments.offset:
                errors.insert(0, f"{group} slacks differ by {medians[group]:+.1f} ps at the median port, more than "
                                 f"{arguments.offset:g} ps: the model's clock latency is off")
        detail = (f"({compared} port slacks within {arguments.tolerance:g} ps, median difference setup "
                  f"{medians['setup']:+.1f} ps and hold {medians['hold']:+.1f} ps; largest setup "
                  f"{worst['setup'][0]:+.1f} ps at {worst['setup'][1]}, hold {worst['hold'][0]:+.1f} ps at "
                  f"{worst['hold'][1]})")
        if compared == 0:
            errors.append("no port slack to compare")
        verdict(f"liberty_{suffix}", errors, detail)


say(f"Checking the views in {arguments.views}")
if arguments.only in (None, "lef"):
    check_lef()
if arguments.only in (None, "liberty"):
    check_liberty()
say(f"({time.time() - started:.0f} s)")
if failures:
    say("VIEWS FAIL")
    sys.exit(1)
say("VIEWS PASS")
