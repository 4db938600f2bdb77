# Gate-level netlist reader
import glob
import gzip
import os
import re


class NetlistError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "combinational"
        self.states = ()
        self.next_state = None


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.port_bits = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


# List the kit's Liberty files for one corner
def kit_liberty(corner="SS", flavours=("LVT", "RVT", "SLVT"), macros=()):
    directory = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for flavour in flavours:
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            files += sorted(glob.glob(f"{directory}/asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
    for macro in macros:
        files.append(f"{directory}/{macro}.lib")
    missing = [path for path in files if not os.path.isfile(path)]
    if missing or not files:
        raise NetlistError(f"missing Liberty files under {directory}: {missing or 'none found'}")
    return files


# Read pin directions and sequential kinds from Liberty
# Only the attributes that the checks need are read, line by line, which suits the kit's
# one-attribute-per-line files.
def read_liberty(paths, wanted=None):
    cells = {}
    group_pattern = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute_pattern = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            stack = []
            cell = None
            pin = None
            for line in handle:
                match = group_pattern.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(name) if wanted is None or name in wanted else None
                        if cell:
                            cells[name] = cell
                    elif cell and kind in ("pin", "bus") and len(stack) == 3:
                        pin = name
                    elif cell and kind in ("ff", "ff_bank") and len(stack) == 3:
                        cell.kind = "flop"
                        cell.states = tuple(part.strip() for part in name.split(","))
                    elif cell and kind in ("latch", "latch_bank") and len(stack) == 3:
                        cell.kind = "latch"
                    elif cell and kind == "memory" and len(stack) == 3:
                        cell.kind = "macro"
                elif "{" in line:
                    stack.append("other")
                elif cell:
                    match = attribute_pattern.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        if key == "clock_gating_integrated_cell":
                            cell.kind = "clock_gate"
                        elif pin and len(stack) == 3 and key == "direction":
                            cell.directions[pin] = value
                        elif pin and len(stack) == 3 and key == "function":
                            cell.functions[pin] = value
                        elif stack[-1] in ("ff", "ff_bank") and len(stack) == 3 and key == "next_state":
                            cell.next_state = value
                for _ in range(line.count("}")):
                    if stack:
                        popped = stack.pop()
                        if popped in ("pin", "bus") and len(stack) == 2:
                            pin = None
                        if popped == "cell" and len(stack) == 1:
                            cell = None

    # Take the kit's SRAM models as macros
    for cell in cells.values():
        if cell.kind == "combinational" and cell.name.startswith("fake"):
            cell.kind = "macro"
    return cells


# Evaluate a Liberty function for given pin values
def evaluate(function, values):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", function)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            return 1 - primary()
        if item == "(":
            value = either()
            if take() != ")":
                raise NetlistError(f"unbalanced function '{function}'")
        elif item in ("0", "1"):
            value = int(item)
        elif item in values:
            value = values[item]
        else:
            raise NetlistError(f"function '{function}' reads {item}, which has no value")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    result = either()
    if position != len(items):
        raise NetlistError(f"cannot read function '{function}'")
    return result


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  """, re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    line = 1
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
                kind = "word"
            result.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return result


class Parser:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", None, self.items[-1][2] if self.items else 0)

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end" or (expected is not None and item[1] != expected):
            raise NetlistError(f"line {item[2]}: expected '{expected}', found '{item[1]}'")
        self.index += 1
        return item

    def word(self):
        item = self.peek()
        if item[0] != "word":
            raise NetlistError(f"line {item[2]}: expected a name, found '{item[1]}'")
        self.index += 1
        return item[1]

    def integer(self):
        item = self.take()
        if item[0] != "number" or "'" in item[1]:
            raise NetlistError(f"line {item[2]}: expected an integer, found '{item[1]}'")
        return int(item[1])


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        return [f"1'b{int(text) & 1}"]
    width = int(match.group(1) or 32)
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


# Read one flat module as written by OpenROAD or Yosys
def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"missing netlist {path}")
    with open(path, errors="replace") as handle:
        parser = Parser(tokens(handle.read()))
    netlist = Netlist()
    while parser.peek()[0] != "end":
        keyword = parser.word()
        if keyword == "module":
            if netlist.name is not None:
                raise NetlistError(f"line {parser.peek()[2]}: more than one module, expected a flat netlist")
            netlist.name = parser.word()
            parser.take("(")
            while parser.peek()[1] != ")":
                item = parser.take()
                if item[0] != "word" and item[1] != ",":
                    raise NetlistError(f"line {item[2]}: unexpected '{item[1]}' in the port list")
            parser.take(")")
            parser.take(";")
        elif keyword == "endmodule":
            pass
        elif keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            bits = None
            if parser.peek()[1] == "[":
                parser.take("[")
                msb = parser.integer()
                parser.take(":")
                lsb = parser.integer()
                parser.take("]")
                bits = (msb, lsb)
            while True:
                name = parser.word()
                if bits:
                    netlist.ranges[name] = bits
                if keyword in ("supply0", "supply1"):
                    netlist.aliases.append((name, f"1'b{keyword[-1]}"))
                if keyword in ("input", "output", "inout"):
                    netlist.ports[name] = keyword
                    step = -1 if bits and bits[0] >= bits[1] else 1
                    netlist.port_bits[name] = ([f"{name}[{bit}]" for bit in range(bits[0], bits[1] + step, step)]
                                               if bits else [name])
                if parser.peek()[1] == ",":
                    parser.take(",")
                    continue
                parser.take(";")
                break
        elif keyword == "assign":
            left = expression(parser, netlist)
            parser.take("=")
            right = expression(parser, netlist)
            parser.take(";")
            if len(left) != len(right):
                raise NetlistError(f"line {parser.peek()[2]}: assign of {len(right)} bits to {len(left)}")
            netlist.aliases += list(zip(left, right))
        else:
            master = keyword
            line = parser.peek()[2]
            if parser.peek()[1] == "#":
                raise NetlistError(f"line {line}: parameter override on {master}, expected a flat netlist")
            name = parser.word()
            instance = Instance(name, master)
            parser.take("(")
            while parser.peek()[1] != ")":
                if parser.peek()[1] != ".":
                    raise NetlistError(f"line {parser.peek()[2]}: connection by order on {name}")
                parser.take(".")
                pin = parser.word()
                parser.take("(")
                instance.pins[pin] = expression(parser, netlist) if parser.peek()[1] != ")" else []
                parser.take(")")
                if parser.peek()[1] == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            if name in netlist.instances:
                raise NetlistError(f"line {line}: instance {name} appears twice")
            netlist.instances[name] = instance
    if netlist.name is None:
        raise NetlistError(f"{path}: no module")
    return netlist


# Read a net expression as a list of bits, most significant first
def expression(parser, netlist):
    item = parser.peek()
    if item[1] == "{":
        parser.take("{")
        bits = []
        while True:
            bits += expression(parser, netlist)
            if parser.peek()[1] == ",":
                parser.take(",")
                continue
            parser.take("}")
            return bits
    if item[0] == "number":
        parser.take()
        return constant_bits(item[1])
    name = parser.word()
    if parser.peek()[1] == "[":
        parser.take("[")
        msb = parser.integer()
        if parser.peek()[1] == ":":
            parser.take(":")
            lsb = parser.integer()
            parser.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        parser.take("]")
        return [f"{name}[{msb}]"]
    if name in netlist.ranges:
        msb, lsb = netlist.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


class Connectivity:
    """Drivers and loads of every net, with assign aliases merged."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        for left, right in netlist.aliases:
            self.join(left, right)
        self.drivers = {}
        self.loads = {}
        self.outputs = {}
        self.inputs = {}
        physical = [instance for instance in netlist.instances.values()
                    if instance.master not in cells and not instance.pins]
        self.physical_masters = {instance.master for instance in physical}
        for instance in physical:
            del netlist.instances[instance.name]
        unknown = sorted({instance.master for instance in netlist.instances.values() if instance.master not in cells})
        if unknown:
            raise NetlistError(f"no Liberty cell for {', '.join(unknown[:8])}")
        for name, direction in netlist.ports.items():
            for bit in netlist.port_bits[name]:
                net = self.net(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                elif direction == "output":
                    self.loads.setdefault(net, []).append(("port", bit))
                else:
                    raise NetlistError(f"inout port {name} is not supported")
        for instance in netlist.instances.values():
            cell = cells[instance.master]
            for pin, bits in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.name}: pin {pin} is not on {instance.master}")
                for position, bit in enumerate(bits):
                    net = self.net(bit)
                    reference = (instance.name, pin, len(bits) - 1 - position)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append(reference)
                        self.outputs.setdefault(instance.name, []).append((pin, net))
                    else:
                        self.loads.setdefault(net, []).append(reference)
                        self.inputs.setdefault(instance.name, []).append((pin, net))

    def join(self, left, right):
        a, b = self.net(left), self.net(right)
        if a != b:
            self.parent[a] = b

    def net(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit
