#!/usr/bin/env python3
"""Spare cell clusters of a routed level, their figures, and the flip-flops off the scan chains."""

import argparse
import gzip
import math
import re
import sys
from collections import defaultdict


def read_settings(path):
    """The exported variables of a make include."""
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def cluster_contents(settings):
    """(kind, cell, count) of one cluster, as the layout stage reads them."""
    contents = []
    for entry in settings["SPARE_CELLS"].split():
        kind, cell, count = entry.split(":")
        contents.append((kind, cell + settings["SPARE_FLAVOR"], int(count)))
    return contents


def spare_names(number, contents):
    """Instance name and kind of every cell of cluster number."""
    tag = "spare_%02d" % number
    names = {}
    for kind, cell, count in contents:
        if kind.startswith("tie"):
            names["%s_%s" % (tag, kind)] = (kind, cell)
        else:
            for n in range(1, count + 1):
                names["%s_%s_%d" % (tag, kind, n)] = (kind, cell)
    return names


def read_record(path):
    clusters = []
    with open(path) as record:
        header = record.readline().rstrip("\n").split("\t")
        if header != ["cluster", "x", "y", "shift", "why"]:
            sys.exit("spares: %s: unexpected header %s" % (path, header))
        for line in record:
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit("spares: %s: unreadable line: %s" % (path, line.rstrip()))
            clusters.append({"number": int(fields[0]), "x": float(fields[1]), "y": float(fields[2]),
                             "shift": float(fields[3]), "why": fields[4]})
    if not clusters:
        sys.exit("spares: %s holds no cluster" % path)
    return clusters


# LEF: sizes, classes and the pin directions that it gives
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"size": (0.0, 0.0), "class": "", "pins": {}, "power": set()})
                pin = None
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1].lower()
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                macro["power"].add(pin)
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                pin = None
    return macros


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Liberty: pin directions and leakage of the cells that a layout uses
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}[unit.group(1)] if unit else None
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*(\w+)", body):
                pins[pin.group(1)] = pin.group(2)
            states = []
            for group in re.finditer(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body):
                value = re.search(r"value\s*:\s*([-0-9.eE+]+)", group.group(1))
                when = re.search(r'when\s*:\s*"([^"]*)"', group.group(1))
                if value:
                    states.append((when.group(1) if when else None, float(value.group(1))))
            cells[name] = {"pins": pins, "leakage": states, "scale": scale}
    return cells


def tied_leakage(cell, tied):
    """Leakage in nW with the inputs held as tied: the mean over the states
    that agree with them, all supply pins summed."""
    if cell["scale"] is None or not cell["leakage"]:
        return None
    totals = defaultdict(float)
    for when, value in cell["leakage"]:
        totals[when] += value
    matching = []
    for when, value in totals.items():
        if when is None:
            continue
        literals = {}
        for literal in re.sub(r"[()\s]", "", when).split("*"):
            literals[literal.lstrip("!")] = not literal.startswith("!")
        if all(literals.get(pin, level) == level for pin, level in tied.items()):
            matching.append(value)
    if matching:
        return cell["scale"] * sum(matching) / len(matching)
    if None in totals:
        return cell["scale"] * totals[None]
    return None


# DEF: die, components and net connections
def read_def(path):
    text = open(path).read()
    layout = {"die": None, "units": 1000.0, "components": {}, "nets": {}, "pins": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        layout["units"] = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die:
        layout["die"] = tuple(int(v) for v in die.groups())
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section or not die:
        sys.exit("spares: %s has no DIEAREA or COMPONENTS section" % path)
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        layout["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if section:
        for statement in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+).*?\+\s*DIRECTION\s+(\w+)", statement, re.S)
            if match:
                layout["pins"][match.group(1)] = match.group(2).lower()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        sys.exit("spares: %s has no NETS section" % path)
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        head = match.group(2).split("+", 1)[0]
        layout["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return layout


class Netlist:
    """Connections of a DEF with each pin's direction."""

    def __init__(self, layout, macros, liberty):
        self.layout = layout
        self.macros = macros
        self.liberty = liberty
        self.net_of = {}
        for net, terms in layout["nets"].items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.layout["pins"].get(pin, "")
            return "output" if port == "input" else "input" if port == "output" else port
        master = self.layout["components"][inst]["master"]
        lef = self.macros.get(master, {}).get("pins", {})
        if pin in lef:
            return lef[pin]
        return self.liberty.get(master, {}).get("pins", {}).get(pin, "")

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.layout["nets"].get(net, []) if self.direction(inst, pin) == "output"]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.layout["nets"].get(net, []) if self.direction(inst, pin) == "input"]

    def pins_of(self, inst):
        master = self.layout["components"][inst]["master"]
        pins = set(self.macros.get(master, {}).get("pins", {})) | set(self.liberty.get(master, {}).get("pins", {}))
        return sorted(pins - self.macros.get(master, {}).get("power", set()))

    def master(self, inst):
        return self.layout["components"][inst]["master"]


def figures(layout, macros, liberty, spares, partition_master):
    """Cells, area and utilization as the floorplan checks count them, with and without the spares."""
    units = layout["units"]
    x0, y0, x1, y1 = layout["die"]
    region = (x1 - x0) * (y1 - y0) / units ** 2
    cells = area = placed_area = 0.0
    spare_cells = spare_area = 0.0
    for name, component in layout["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            sys.exit("spares: no LEF for %s (%s)" % (component["master"], name))
        size = macro["size"][0] * macro["size"][1]
        if macro["class"].startswith("CORE SPACER"):
            continue
        if component["master"] == partition_master:
            region -= size
            continue
        placed_area += size
        if macro["class"] == "BLOCK" or macro["class"].startswith("CORE WELLTAP"):
            continue
        cells += 1
        area += size
        if name in spares:
            spare_cells += 1
            spare_area += size
    return {"cells": cells, "area": area, "utilization": 100.0 * placed_area / region,
            "spare_cells": spare_cells, "spare_area": spare_area,
            "utilization_without": 100.0 * (placed_area - spare_area) / region}


def check(args):
    settings = read_settings(args.settings)
    contents = cluster_contents(settings)
    clusters = read_record(args.record)
    layout = read_def(args.def_file)
    macros = read_lefs(args.lef)
    masters = {component["master"] for component in layout["components"].values()}
    liberty = read_liberty(args.lib, masters | {cell for _, cell, _ in contents})
    netlist = Netlist(layout, macros, liberty)
    units = layout["units"]
    faults = []
    allowed_used = set(args.used)
    used = []

    # Expected cells: every cluster of the record times the contents
    expected = {}
    for cluster in clusters:
        for name, (kind, cell) in spare_names(cluster["number"], contents).items():
            expected[name] = (cluster["number"], kind, cell)
    present = {name for name in layout["components"] if name.startswith("spare_")}
    for name in sorted(present - set(expected)):
        faults.append("%s is no cell of a recorded cluster" % name)

    counts = defaultdict(int)
    wanted = defaultdict(int)
    rows = []
    leakage = {}
    for cluster in clusters:
        number = cluster["number"]
        tag = "spare_%02d" % number
        tie0 = tag + "_tie0"
        tie1 = tag + "_tie1"
        moved = 0.0
        missing = []
        problems = []
        for name, (kind, cell) in sorted(spare_names(number, contents).items()):
            wanted[kind] += 1
            component = layout["components"].get(name)
            if component is None:
                missing.append(name)
                continue
            counts[kind] += 1
            if component["master"] != cell:
                problems.append("%s is %s, not %s" % (name, component["master"], cell))
            if component["at"] is None or component["status"] not in ("PLACED", "FIXED"):
                problems.append("%s is not placed" % name)
                continue
            dx = component["at"][0] / units - cluster["x"]
            dy = component["at"][1] / units - cluster["y"]
            moved = max(moved, math.hypot(dx, dy))

            tied = {}
            used_pins = []
            for pin in netlist.pins_of(name):
                direction = netlist.direction(name, pin)
                net = netlist.net_of.get((name, pin))
                if direction == "input":
                    tied[pin] = False
                    if net != tie0:
                        used_pins.append("%s/%s is on %s, not %s" % (name, pin, net or "no net", tie0))
                elif direction == "output":
                    if kind in ("tielo", "tiehi"):
                        if net != (tie0 if kind == "tielo" else tie1):
                            problems.append("%s/%s drives %s" % (name, pin, net or "no net"))
                    elif net is not None and len(layout["nets"][net]) > 1:
                        used_pins.append("%s/%s drives %s" % (name, pin, net))
                else:
                    problems.append("%s/%s has no direction in the LEF or Liberty" % (name, pin))
            if used_pins:
                if name in allowed_used:
                    used.append(name)
                else:
                    problems.extend(used_pins)
            elif name in allowed_used:
                problems.append("%s is named as used, but every input is tied and no output loaded" % name)
            if liberty.get(cell) and not used_pins:
                leakage[name] = tied_leakage(liberty[cell], tied)

        # The tie nets: driven by the cluster's own tie, loaded by its spares alone
        for net, tie, pin in ((tie0, tag + "_tielo", "L"), (tie1, tag + "_tiehi", "H")):
            if net not in layout["nets"]:
                problems.append("no net %s" % net)
                continue
            if netlist.drivers(net) != [(tie, pin)]:
                problems.append("%s is driven by %s" % (net, netlist.drivers(net)))
            strangers = [inst for inst, _ in netlist.loads(net) if not inst.startswith(tag + "_")]
            if strangers and not allowed_used:
                problems.append("%s reaches %s" % (net, strangers[0]))
        tie1_loads = [inst for inst, _ in netlist.loads(tie1) if inst not in allowed_used]
        if tie1_loads:
            problems.append("%s drives %d pins" % (tie1, len(tie1_loads)))

        if missing:
            problems.insert(0, "%d cells missing, such as %s" % (len(missing), missing[0]))
        faults.extend(problems)
        rows.append((number, cluster, len(spare_names(number, contents)) - len(missing), moved, problems))

    # Table
    print("%-7s %-17s %-24s %8s %5s %8s  %s" % (
        "cluster", "point (um)", "why", "shift um", "cells", "moved um", "result"))
    for number, cluster, cells, moved, problems in rows:
        print("%-7s %-17s %-24s %8.2f %5d %8.2f  %s" % (
            "%02d" % number, "%.3f %.3f" % (cluster["x"], cluster["y"]), cluster["why"], cluster["shift"], cells, moved,
            "pass" if not problems else "FAIL: " + problems[0]))
    print()
    print("%-8s %9s %9s" % ("kind", "expected", "found"))
    for kind, cell, _ in contents:
        print("%-8s %9d %9d  %s" % (kind, wanted[kind], counts[kind], cell))
        if counts[kind] != wanted[kind]:
            faults.append("%d %s cells, %d expected" % (counts[kind], kind, wanted[kind]))
    total_wanted = sum(wanted.values())
    total_found = sum(counts.values())
    print("%-8s %9d %9d  in %d clusters of %d cells" % ("all", total_wanted, total_found, len(clusters),
                                                        sum(count for _, _, count in contents)))

    # Figures with and without the spares
    numbers = figures(layout, macros, liberty, present, args.partition_master)
    known = [value for value in leakage.values() if value is not None]
    print()
    print("%-28s %14s %14s" % ("figure", "with spares", "without"))
    print("%-28s %14d %14d" % ("cells, taps and fill apart", numbers["cells"], numbers["cells"] - numbers["spare_cells"]))
    print("%-28s %14.2f %14.2f" % ("cell area, um2", numbers["area"], numbers["area"] - numbers["spare_area"]))
    print("%-28s %13.2f%% %13.2f%%" % ("utilization", numbers["utilization"], numbers["utilization_without"]))
    print("%-28s %14.3f %14.3f" % ("spare leakage at TT, nW", sum(known), 0.0))
    if len(known) != len(present) - len(used):
        faults.append("leakage of %d of %d unused spares not found in the Liberty"
                      % (len(present) - len(used) - len(known), len(present) - len(used)))

    if faults:
        print("spares: FAIL, %d faults, such as %s" % (len(faults), faults[0]))
        return 1
    # Reach: the farthest logic cell from its nearest cluster
    points = [(cluster["x"], cluster["y"]) for cluster in clusters]
    farthest, far_cell = 0.0, "-"
    for name, component in layout["components"].items():
        if name.startswith("spare_") or component["at"] is None \
                or macros.get(component["master"], {}).get("class", "").startswith("BLOCK") \
                or re.match(r"(FILL|DECAP|TAPCELL)", component["master"]) or component["master"] == args.partition_master:
            continue
        x, y = component["at"][0] / units, component["at"][1] / units
        distance = min(abs(x - px) + abs(y - py) for px, py in points)
        if distance > farthest:
            farthest, far_cell = distance, name
    print("%-28s %14.1f um (%s)" % ("farthest cell from a cluster", farthest, far_cell))
    if used:
        print("spares used by an ECO: %d (%s)" % (len(used), " ".join(sorted(used))))

    if faults:
        print("spares: FAIL, %d faults, such as %s" % (len(faults), faults[0]))
        return 1
    print("spares: PASS, %d spare cells in %d clusters, every unused input tied and every unused output unloaded, %d used"
          % (total_found, len(clusters), len(used)))
    return 0


def probe(args):
    """A copy of the DEF with one spare removed, or one of its inputs untied."""
    clusters = read_record(args.record)
    number = clusters[len(clusters) // 2]["number"]
    name = "spare_%02d_nand2_1" % number
    text = open(args.def_file).read()
    if args.kind == "remove":
        line = re.search(r"\n\s*- %s [^;]*;" % re.escape(name), text)
        if not line:
            sys.exit("spares: no %s in %s" % (name, args.def_file))
        text = text[:line.start()] + text[line.end():]
        count = re.search(r"\nCOMPONENTS (\d+) ;", text)
        text = text[:count.start(1)] + str(int(count.group(1)) - 1) + text[count.end(1):]
        text = re.sub(r"\( %s \w+ \)" % re.escape(name), "", text)
    else:
        pin = "( %s A )" % name
        if pin not in text:
            sys.exit("spares: %s is on no net in %s" % (pin, args.def_file))
        text = text.replace(pin, "", 1)
    open(args.out, "w").write(text)
    print("spares: %s written with %s %s" % (args.out, name, "removed" if args.kind == "remove" else "untied at A"))
    return 0


def read_verilog_cells(path):
    cells = []
    for line in open(path):
        match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(", line)
        if match:
            cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def chained_flops(path):
    total = chains = 0
    with open(path) as table:
        header = table.readline().split()
        if header[:2] != ["chain", "flops"]:
            sys.exit("spares: %s: unexpected header %s" % (path, header))
        for line in table:
            fields = line.split()
            if fields:
                total += int(fields[1])
                chains += 1
    return total, chains


def flops(args):
    """Every scan flop of each netlist on a chain, and every plain flop a spare."""
    failed = 0
    for netlist, table in zip(args.netlist, args.chains):
        cells = read_verilog_cells(netlist)
        scan = [name for master, name in cells if master.startswith("SDF")]
        plain = [name for master, name in cells if re.match(r"(ASYNC_DFF|DFF|DHL|DLL)", master)]
        spares = [name for name in plain if re.fullmatch(r"spare_\d+_dff_\d+", name)]
        others = [name for name in plain if name not in spares]
        chained, chains = chained_flops(table)
        print("%s: %d scan flip-flops, %d on the %d chains of %s" % (netlist, len(scan), chained, chains, table))
        print("%s: %d spare flip-flops off the chains (spare_*_dff_*)" % (netlist, len(spares)))
        if chained != len(scan):
            print("%s: FAIL, %d scan flip-flops but %d chained" % (netlist, len(scan), chained))
            failed = 1
        if others:
            print("%s: FAIL, %d other flip-flops off the chains, such as %s" % (netlist, len(others), others[0]))
            failed = 1
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)

    mode = modes.add_parser("check", help="the spares of a final DEF against the clusters that the stage recorded")
    mode.add_argument("def_file")
    mode.add_argument("--record", required=True)
    mode.add_argument("--settings", required=True)
    mode.add_argument("--lef", nargs="+", required=True)
    mode.add_argument("--lib", nargs="+", required=True, help="Liberty of the power corner")
    mode.add_argument("--partition-master", default="", help="hardened blocks whose outlines the utilization leaves out")
    mode.add_argument("--used", nargs="*", default=[], help="spares that an ECO reconnected")

    mode = modes.add_parser("probe", help="a DEF with one spare removed or untied")
    mode.add_argument("def_file")
    mode.add_argument("--record", required=True)
    mode.add_argument("--kind", choices=["remove", "untie"], required=True)
    mode.add_argument("--out", required=True)

    mode = modes.add_parser("flops", help="scan flops chained and plain flops spare, for each netlist")
    mode.add_argument("--netlist", nargs="+", required=True)
    mode.add_argument("--chains", nargs="+", required=True)

    args = parser.parse_args()
    if args.mode == "flops" and len(args.netlist) != len(args.chains):
        parser.error("one chain table for each netlist")
    return {"check": check, "probe": probe, "flops": flops}[args.mode](args)


if __name__ == "__main__":
    sys.exit(main())
