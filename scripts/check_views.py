#!/usr/bin/env python3
"""Hand-off views of one level against its gate-level netlist."""

import argparse
import re
import sys
from pathlib import Path


class ViewError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF

def lef_macros(path):
    """{macro: {pin: (direction, use)}} of every MACRO in a LEF file."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    tokens = text.split()
    macros = {}
    position = 0

    def statement():
        nonlocal position
        while tokens[position] != ";":
            position += 1
        position += 1

    def block():
        nonlocal position
        while tokens[position] != "END":
            statement()
        position += 1

    try:
        while position < len(tokens):
            if tokens[position] == "PROPERTYDEFINITIONS":
                while tokens[position:position + 2] != ["END", "PROPERTYDEFINITIONS"]:
                    position += 1
                position += 2
                continue
            if tokens[position] != "MACRO":
                position += 1
                continue
            macro = tokens[position + 1]
            position += 2
            pins = macros.setdefault(macro, {})
            while not (tokens[position] == "END" and tokens[position + 1] == macro):
                word = tokens[position]
                if word == "PIN":
                    pin = tokens[position + 1]
                    position += 2
                    direction, use = None, "SIGNAL"
                    while not (tokens[position] == "END" and tokens[position + 1] == pin):
                        word = tokens[position]
                        if word == "PORT":
                            position += 1
                            block()
                        elif word == "DIRECTION":
                            direction = tokens[position + 1].lower()
                            statement()
                        elif word == "USE":
                            use = tokens[position + 1].upper()
                            statement()
                        else:
                            statement()
                    position += 2
                    pins[unescape(pin)] = (direction, use)
                elif word == "OBS":
                    position += 1
                    block()
                else:
                    statement()
            position += 2
    except IndexError:
        raise ViewError(f"{path}: ends inside a statement") from None
    return macros


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_groups(path):
    """The Liberty file as nested (name, arguments, attributes, groups) tuples."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group_body():
        nonlocal position
        attributes, groups = {}, []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                attributes[name] = value
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    groups.append((name, values) + group_body())
                    position += 1
                elif tokens[position] == ";":
                    position += 1
                    attributes[name] = values
                else:
                    attributes[name] = values
            else:
                raise ViewError(f"{path}: cannot read the statement at '{name}'")
        return attributes, groups

    try:
        tokens.append("}")
        attributes, groups = group_body()
        if position != len(tokens) - 1:
            raise ViewError(f"{path}: text after the library group")
    except IndexError:
        raise ViewError(f"{path}: ends inside a group") from None
    if len(groups) != 1 or groups[0][0] != "library":
        raise ViewError(f"{path}: no single library group")
    return groups[0]


def liberty_cells(path):
    """{cell: {pin: direction}} of a Liberty file, with bus bits expanded."""
    _, _, _, library_groups = liberty_groups(path)
    bus_types = {}
    for name, values, attributes, _ in library_groups:
        if name == "type":
            low, high = sorted((int(attributes["bit_from"]), int(attributes["bit_to"])))
            bus_types[values[0]] = range(low, high + 1)
    cells = {}
    for cell in (group for group in library_groups if group[0] == "cell"):
        pins = cells.setdefault(cell[1][0], {})
        for name, values, attributes, groups in cell[3]:
            if name == "pin":
                pins[values[0]] = attributes.get("direction")
            elif name == "bus":
                bits = [group for group in groups if group[0] == "pin"]
                if bits:
                    for _, bit_values, bit_attributes, _ in bits:
                        pins[bit_values[0]] = bit_attributes.get("direction", attributes.get("direction"))
                else:
                    for index in bus_types[attributes["bus_type"]]:
                        pins[f"{values[0]}[{index}]"] = attributes.get("direction")
        missing = sorted(pin for pin, direction in pins.items() if direction is None)
        if missing:
            raise ViewError(f"{path}: pins of {cell[1][0]} without direction: {', '.join(missing[:5])}")
    return cells


def liberty_pins(path, cell_name):
    """{pin: direction} of the one cell of a block's Liberty file."""
    cells = liberty_cells(path)
    if list(cells) != [cell_name]:
        raise ViewError(f"{path}: cells {list(cells)}, expected only {cell_name}")
    return cells[cell_name]


# Verilog netlist

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            escaped, word, constant, number, mark = match.groups()
            if escaped is not None:
                self.tokens.append(("id", escaped))
            elif word is not None:
                self.tokens.append(("id" if word not in KEYWORDS else "kw", word))
            elif constant is not None:
                self.tokens.append(("const", constant))
            elif number is not None:
                self.tokens.append(("num", number))
            else:
                self.tokens.append(("mark", mark))
        self.position = 0
        self.ranges = {}
        self.declared = set()
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.parse()

    def fail(self, message):
        near = " ".join(text for _, text in self.tokens[self.position:self.position + 6])
        raise ViewError(f"{self.path}: {message} near '{near}'")

    def take(self, kind=None, text=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end")
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (text and token[1] != text):
            self.fail(f"expected {text or kind}")
        self.position += 1
        return token[1]

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def parse(self):
        self.take("kw", "module")
        self.name = self.take("id")
        self.take(text="(")
        while self.peek() != ")":
            self.take("id")
            if self.peek() == ",":
                self.take(text=",")
        self.take(text=")")
        self.take(text=";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take(text="=")
                right = self.expression()
                self.take(text=";")
                self.assigns.append((left, right))
            else:
                self.instance()
        self.take("kw", "endmodule")
        if self.position != len(self.tokens):
            self.fail("more than one module")

    def declaration(self):
        kind = self.take()
        span = None
        if self.peek() == "[":
            self.take()
            high = int(self.take("num"))
            self.take(text=":")
            low = int(self.take("num"))
            self.take(text="]")
            span = (high, low)
        while True:
            name = self.take("id")
            self.declared.add(name)
            if span:
                self.ranges[name] = span
            if kind != "wire":
                self.ports[name] = kind
            if self.peek() == ";":
                break
            self.take(text=",")
        self.take(text=";")

    def instance(self):
        cell = self.take("id")
        name = self.take("id")
        self.take(text="(")
        connections = []
        while self.peek() != ")":
            self.take(text=".")
            pin = self.take("id")
            self.take(text="(")
            connections.append((pin, self.expression() if self.peek() != ")" else []))
            self.take(text=")")
            if self.peek() == ",":
                self.take()
        self.take(text=")")
        self.take(text=";")
        self.instances.append((cell, name, connections))

    def expression(self):
        if self.peek() == "{":
            self.take()
            terms = [self.term()]
            while self.peek() == ",":
                self.take()
                terms.append(self.term())
            self.take(text="}")
            return terms
        return [self.term()]

    def term(self):
        if self.tokens[self.position][0] == "const":
            return ("const", self.take())
        name = self.take("id")
        if self.peek() != "[":
            return ("name", name)
        self.take()
        high = int(self.take("num"))
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take("num"))
        self.take(text="]")
        return ("slice", name, high, low)

    def bits(self, terms):
        """Net bits of an expression, constants left out."""
        result = []
        for term in terms:
            if term[0] == "const":
                continue
            if term[0] == "name":
                span = self.ranges.get(term[1])
                if span:
                    step = -1 if span[0] >= span[1] else 1
                    result += [f"{term[1]}[{index}]" for index in range(span[0], span[1] + step, step)]
                else:
                    result.append(term[1])
            else:
                step = -1 if term[2] >= term[3] else 1
                result += [f"{term[1]}[{index}]" for index in range(term[2], term[3] + step, step)]
        return result

    def port_bits(self):
        return {bit: kind for name, kind in self.ports.items() for bit in self.bits([("name", name)])}


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


def connected_nets(netlist, cells):
    """{net: names}: every net with a driver and a load, a net being the names an assign joins."""
    parent = {}

    def root(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in netlist.assigns:
        left_bits, right_bits = netlist.bits(left), netlist.bits(right)
        if len(left_bits) != len(right_bits):
            raise ViewError(f"{netlist.path}: assign of unequal widths at {left_bits[:1]}")
        for one, other in zip(left_bits, right_bits):
            parent[root(one)] = root(other)

    drivers, loads = {}, {}
    for bit, kind in netlist.port_bits().items():
        if kind in ("input", "inout"):
            drivers[root(bit)] = drivers.get(root(bit), 0) + 1
        if kind in ("output", "inout"):
            loads[root(bit)] = loads.get(root(bit), 0) + 1
    unknown = set()
    for cell, name, connections in netlist.instances:
        if not connections:
            continue
        pins = cells.get(cell)
        if pins is None:
            unknown.add(cell)
            continue
        for pin, terms in connections:
            direction = pins.get(pin)
            if direction is None:
                bus = [value for key, value in pins.items() if key.startswith(pin + "[")]
                direction = bus[0] if bus else None
            if direction is None:
                raise ViewError(f"{netlist.path}: no direction for pin {pin} of {cell} (instance {name})")
            for bit in netlist.bits(terms):
                if direction in ("output", "inout"):
                    drivers[root(bit)] = drivers.get(root(bit), 0) + 1
                if direction in ("input", "inout"):
                    loads[root(bit)] = loads.get(root(bit), 0) + 1
    if unknown:
        raise ViewError(f"{netlist.path}: no LEF for cells {', '.join(sorted(unknown))}")

    groups = {}
    for bit in parent:
        groups.setdefault(root(bit), set()).add(bit)
    return {net: groups.get(net, {net}) for net in drivers if net in loads}


# SPEF

SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
SPEF_NET_SECTIONS = {"*CONN", "*CAP", "*RES", "*INDUCT"}


def spef_nets(path):
    """(design, ports, nets) of a SPEF file, names unescaped."""
    names, ports, nets = {}, set(), set()
    design = None
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            first = words[0]
            if section == "net":
                if first == "*END":
                    section = None
                elif first in SPEF_NET_SECTIONS or first[0].isdigit() or first in ("*P", "*I", "*N"):
                    pass
                else:
                    raise ViewError(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
                continue
            if first == "*D_NET" and len(words) == 3:
                section = "net"
                nets.add(unescape(names.get(words[1], words[1])))
            elif first in SPEF_HEADER:
                if first == "*DESIGN":
                    design = words[1].strip('"')
                section = None
            elif first in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = first
            elif section == "*NAME_MAP" and first.startswith("*") and len(words) == 2:
                names[first] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                ports.add(unescape(names.get(first, first)))
            elif section in ("*POWER_NETS", "*GROUND_NETS"):
                pass
            else:
                raise ViewError(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
    if section == "net":
        raise ViewError(f"{path}: ends inside a *D_NET")
    if not nets:
        raise ViewError(f"{path}: no *D_NET")
    return design, ports, nets


# Checks

def difference(label, expected, found):
    """A sentence on the names that one side lacks, or an empty string."""
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    detail = []
    if missing:
        detail.append(f"{len(missing)} {label} missing ({', '.join(missing[:5])})")
    if extra:
        detail.append(f"{len(extra)} {label} not in the netlist ({', '.join(extra[:5])})")
    return "; ".join(detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the level's hand-off folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEFs of every cell the netlist instantiates")
    parser.add_argument("--cell-lib", nargs="*", default=[], help="Liberty of cells whose LEF gives no pin direction")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "bist", "shift"])
    options = parser.parse_args()

    folder = Path(options.folder)
    level = options.level
    failed = []
    passed = []

    def check(label, action):
        try:
            result = action()
        except (ViewError, OSError, KeyError, ValueError) as error:
            failed.append(label)
            print(f"FAIL  {label}: {error}")
            return None
        passed.append(label)
        print(f"ok    {label}" + (f": {result}" if isinstance(result, str) else ""))
        return result

    # Netlist, its ports and its connected nets
    def read_netlist():
        netlist = Netlist(folder / f"{level}.v")
        if netlist.name != level:
            raise ViewError(f"module {netlist.name}, expected {level}")
        return netlist
    netlist = check(f"{level}.v", read_netlist)
    if netlist is None:
        print(f"check_views {level}: {len(passed)} passed, {len(failed)} failed")
        return 1
    ports = netlist.port_bits()

    cells = {}
    for path in options.cell_lef:
        macros = check(f"cell LEF {path}", lambda: lef_macros(path)) or {}
        for macro, pins in macros.items():
            cells[macro] = {pin: direction for pin, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}
    for path in options.cell_lib:
        for cell, pins in (check(f"cell Liberty {path}", lambda: liberty_cells(path)) or {}).items():
            known = cells.setdefault(cell, {})
            for pin, direction in pins.items():
                if known.get(pin) is None:
                    known[pin] = direction
    nets = check(f"{level}.v connected nets", lambda: connected_nets(netlist, cells))
    every_bit = set(ports)
    for name in netlist.declared:
        every_bit.update(netlist.bits([("name", name)]))
    for _, _, connections in netlist.instances:
        for _, terms in connections:
            every_bit.update(netlist.bits(terms))
    for left, right in netlist.assigns:
        every_bit.update(netlist.bits(left) + netlist.bits(right))

    # GDS stream header
    def gds():
        path = folder / f"{level}.gds"
        with open(path, "rb") as stream:
            if stream.read(4) != b"\x00\x06\x00\x02":
                raise ViewError("no GDSII header record")
        return f"{path.stat().st_size} bytes"
    check(f"{level}.gds", gds)

    # LEF pins against the ports
    def lef():
        macros = lef_macros(folder / f"{level}.lef")
        if list(macros) != [level]:
            raise ViewError(f"macros {list(macros)}, expected only {level}")
        pins = macros[level]
        signal = {pin: direction for pin, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}
        uses = {use for direction, use in pins.values()}
        problem = difference("pins", set(ports), set(signal))
        if problem:
            raise ViewError(problem)
        turned = sorted(pin for pin in signal if signal[pin] != ports[pin])
        if turned:
            raise ViewError(f"direction differs from the netlist on {', '.join(turned[:5])}")
        if not {"POWER", "GROUND"} <= uses:
            raise ViewError("no power or no ground pin")
        supplies = sorted(pin for pin, (direction, use) in pins.items() if use in ("POWER", "GROUND"))
        return f"{len(signal)} pins match the ports, supplies {', '.join(supplies)}"
    check(f"{level}.lef", lef)

    # Liberty pins against the ports
    for corner in options.corners:
        def liberty(corner=corner):
            pins = liberty_pins(folder / f"{level}_{corner}.lib", level)
            problem = difference("pins", set(ports), set(pins))
            if problem:
                raise ViewError(problem)
            turned = sorted(pin for pin in pins if pins[pin] != ports[pin])
            if turned:
                raise ViewError(f"direction differs from the netlist on {', '.join(turned[:5])}")
            return f"{len(pins)} pins match the ports"
        check(f"{level}_{corner}.lib", liberty)

    # SPEF nets against every connected net of the netlist
    for corner in options.corners:
        def parasitics(corner=corner):
            if nets is None:
                raise ViewError("the netlist's nets are unknown")
            design, spef_ports, spef_names = spef_nets(folder / f"{level}_{corner}.spef")
            if design != level:
                raise ViewError(f"*DESIGN {design}, expected {level}")
            problems = [difference("ports", set(ports), spef_ports)]
            absent = sorted(min(names) for names in nets.values() if not names & spef_names)
            if absent:
                problems.append(f"{len(absent)} connected nets of the netlist missing ({', '.join(absent[:5])})")
            stray = sorted(spef_names - every_bit)
            if stray:
                problems.append(f"{len(stray)} nets not in the netlist ({', '.join(stray[:5])})")
            problems = [problem for problem in problems if problem]
            if problems:
                raise ViewError("; ".join(problems))
            return f"{len(spef_names)} nets cover all {len(nets)} connected nets of the netlist"
        check(f"{level}_{corner}.spef", parasitics)

    # SDC of each mode, standing alone
    for mode in options.modes:
        def constraints(mode=mode):
            text = (folder / f"{level}_{mode}.sdc").read_text()
            if not re.search(r"^create_clock\b", text, re.M):
                raise ViewError("no create_clock")
            if re.search(r"^\s*source\b", text, re.M):
                raise ViewError("sources another file")
            return f"{len(text.splitlines())} lines"
        check(f"{level}_{mode}.sdc", constraints)

    print(f"check_views {level}: {len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
