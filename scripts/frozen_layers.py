#!/usr/bin/env python3
"""Compares a metal-only ECO's DEF with the DEF it started from."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


class DefError(Exception):
    pass


# DEF sections

def sections(path):
    """{section: [statement tokens]} for COMPONENTS, PINS, SPECIALNETS, NETS
    and VIAS, and the DIEAREA tokens."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    found = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
        if not match:
            raise DefError(f"{path}: no {name} section")
        statements = [body.split() for body in match.group(1).split(";")]
        found[name] = [tokens for tokens in statements if tokens]
        for tokens in found[name]:
            if tokens[0] != "-":
                raise DefError(f"{path}: {name} statement without a leading '-': {' '.join(tokens[:6])}")
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not die:
        raise DefError(f"{path}: no DIEAREA")
    found["DIEAREA"] = die.group(1).split()
    return found


def components(statements):
    """{name: (master, status, x, y, orientation)}"""
    placed = {}
    for tokens in statements:
        name, master = tokens[1], tokens[2]
        status, x, y, orientation = "UNPLACED", None, None, None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                status = token
                x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
        placed[name] = (master, status, x, y, orientation)
    return placed


# Layers of each via, from the LEF files and the DEF's own VIAS

def lef_via_layers(paths):
    layers = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"^\s*VIA\s+(\S+).*?^\s*END\s+\1\b", text, re.S | re.M):
            names = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), re.M)
            layers[match.group(1)] = set(names)
    return layers


def def_via_layers(statements):
    layers = {}
    for tokens in statements:
        names = set()
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                names.update(tokens[index + 1:index + 4])
            elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                names.add(tokens[index + 1])
        layers[tokens[1]] = names
    return layers


# Wiring as single items, each with the layers it covers

KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}


def wiring_items(tokens, via_layers, layer_names, special):
    """Counter of (layer, item) for every segment, via and patch of one net."""
    items = Counter()
    wiring = False
    layer, width, last, modifiers = None, None, None, ()
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < count else ""
        if token == "+" and following in KEYWORDS:
            wiring = True
            layer, width, last, modifiers = None, None, None, ()
            index += 3 if following == "SHIELD" else 2
        elif token == "+" and wiring and following in WIRE_OPTIONS:
            modifiers = modifiers + (following, tokens[index + 2])
            index += 3
        elif token == "+":
            wiring = False
            index += 1
        elif not wiring:
            index += 1
        elif token == "NEW":
            layer, width, last, modifiers = None, None, None, ()
            index += 1
        elif layer is None:
            if token not in layer_names:
                raise DefError(f"unknown wiring layer {token}")
            layer = token
            index += 1
            if special and index < count and re.fullmatch(r"-?\d+", tokens[index]):
                width = tokens[index]
                index += 1
        elif token in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            step = 1 if token == "TAPER" else 2
            modifiers = modifiers + tuple(tokens[index:index + step])
            index += step
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if last is None:
                point = [int(values[0]), int(values[1])]
            else:
                point = [last[0] if values[0] == "*" else int(values[0]),
                         last[1] if values[1] == "*" else int(values[1])]
            if last is not None:
                items[(layer, ("segment", width, modifiers, tuple(last), tuple(point), tuple(values[2:])))] += 1
            last = point
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            items[(layer, ("patch", tuple(last), tuple(tokens[index + 2:end])))] += 1
            index = end + 1
        elif token == "VIRTUAL":
            index = tokens.index(")", index) + 1
        elif token in via_layers:
            if following == "DO":
                raise DefError(f"via array {token} at {last} is not supported")
            for via_layer in via_layers[token]:
                items[(via_layer, ("via", token, modifiers, tuple(last)))] += 1
            index += 1
        else:
            raise DefError(f"unexpected wiring token {token}")
    return items


def connections(tokens):
    pins = set()
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        pins.add(" ".join(tokens[index + 1:end]))
        index = end + 1
    return pins


def net_attributes(tokens):
    """Everything after the connections that is not wiring."""
    kept = []
    for index, token in enumerate(tokens[:-2]):
        if token == "+" and tokens[index + 1] not in KEYWORDS | WIRE_OPTIONS:
            kept.append((tokens[index + 1], tokens[index + 2]))
    return tuple(sorted(kept))


def nets(statements, via_layers, layer_names, special):
    found = {}
    for tokens in statements:
        found[tokens[1]] = (connections(tokens), net_attributes(tokens),
                            wiring_items(tokens, via_layers, layer_names, special))
    return found


def layers_of(items):
    return sorted({layer for layer, _ in items})


# Comparison

def compare(base_path, eco_path, lefs, open_layers, names_path):
    base = sections(base_path)
    eco = sections(eco_path)
    failures = []

    lef_vias = lef_via_layers(lefs)
    layer_names = set()
    for path in lefs:
        layer_names.update(re.findall(r"^\s*LAYER\s+(\S+)\s*$", Path(path).read_text(), re.M))
    if not layer_names:
        raise DefError("no layers in the LEF files")
    frozen = sorted(layer_names - set(open_layers))
    print(f"open layers: {' '.join(open_layers)}")
    print(f"frozen layers: {' '.join(frozen)}")

    # Die and cells
    if base["DIEAREA"] != eco["DIEAREA"]:
        failures.append(f"die area {' '.join(base['DIEAREA'])} became {' '.join(eco['DIEAREA'])}")
    base_cells = components(base["COMPONENTS"])
    eco_cells = components(eco["COMPONENTS"])
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    moved = sorted(name for name in set(base_cells) & set(eco_cells)
                   if base_cells[name][1:] != eco_cells[name][1:])
    resized = sorted(name for name in set(base_cells) & set(eco_cells)
                     if base_cells[name][0] != eco_cells[name][0])
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        print(f"cells {label}: {len(names)}")
        for name in names[:20]:
            print(f"  {name} {base_cells.get(name)} -> {eco_cells.get(name)}")
        if names:
            failures.append(f"{len(names)} cells {label}")

    # Ports
    base_pins = {tokens[1]: tuple(tokens) for tokens in base["PINS"]}
    eco_pins = {tokens[1]: tuple(tokens) for tokens in eco["PINS"]}
    changed_pins = sorted(name for name in set(base_pins) | set(eco_pins) if base_pins.get(name) != eco_pins.get(name))
    print(f"pins changed: {len(changed_pins)}")
    for name in changed_pins[:20]:
        print(f"  {name}")
    if changed_pins:
        failures.append(f"{len(changed_pins)} pins changed")

    # Supply nets
    base_vias = dict(lef_vias, **def_via_layers(base["VIAS"]))
    eco_vias = dict(lef_vias, **def_via_layers(eco["VIAS"]))
    base_special = nets(base["SPECIALNETS"], base_vias, layer_names, True)
    eco_special = nets(eco["SPECIALNETS"], eco_vias, layer_names, True)
    changed_special = sorted(name for name in set(base_special) | set(eco_special)
                             if base_special.get(name) != eco_special.get(name))
    print(f"special nets changed: {len(changed_special)}")
    for name in changed_special:
        print(f"  {name}")
    if changed_special:
        failures.append(f"{len(changed_special)} special nets changed")

    # Signal nets
    base_nets = nets(base["NETS"], base_vias, layer_names, False)
    eco_nets = nets(eco["NETS"], eco_vias, layer_names, False)
    gone = sorted(set(base_nets) - set(eco_nets))
    if gone:
        failures.append(f"{len(gone)} nets removed: {' '.join(gone[:10])}")
    reconnected = sorted(name for name in eco_nets
                         if name not in base_nets or base_nets[name][0] != eco_nets[name][0])
    rerouted = sorted(name for name in eco_nets
                      if name not in base_nets or base_nets[name][2] != eco_nets[name][2])
    print(f"nets reconnected: {len(reconnected)}")
    for name in reconnected:
        print(f"  {name}")
    print(f"nets rerouted: {len(rerouted)}")
    for name in rerouted[:50]:
        old = base_nets[name][2] if name in base_nets else Counter()
        print(f"  {name} ({' '.join(layers_of(old))} -> {' '.join(layers_of(eco_nets[name][2]))})")
    if len(rerouted) > 50:
        print(f"  and {len(rerouted) - 50} more")

    # A net whose pins stayed keeps every shape; a reconnected one keeps its
    # shapes on the frozen layers and has new wiring only on the open ones
    for name in rerouted:
        if name not in reconnected:
            old, new = base_nets[name][2], eco_nets[name][2]
            layers = sorted({layer for layer, _ in (old - new) + (new - old)})
            failures.append(f"net {name} changed on {' '.join(layers)}, but its pins did not")
    for name in reconnected:
        old = base_nets[name][2] if name in base_nets else Counter()
        new = eco_nets[name][2]
        old_frozen = Counter({key: value for key, value in old.items() if key[0] in frozen})
        new_frozen = Counter({key: value for key, value in new.items() if key[0] in frozen})
        if old_frozen != new_frozen:
            layers = sorted({layer for layer, _ in (old_frozen - new_frozen) + (new_frozen - old_frozen)})
            failures.append(f"net {name} changed on frozen layers {' '.join(layers)}")
    for name in set(base_nets) & set(eco_nets):
        if base_nets[name][1] != eco_nets[name][1]:
            failures.append(f"net {name} changed its attributes {base_nets[name][1]} -> {eco_nets[name][1]}")

    # The ECO's own list of changed nets, where given
    if names_path:
        listed = set(Path(names_path).read_text().split())
        if listed != set(reconnected):
            failures.append(f"the ECO lists {' '.join(sorted(listed))}, the DEFs differ in {' '.join(reconnected)}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("FROZEN LAYERS PASS" if not failures else f"FROZEN LAYERS FAIL ({len(failures)})")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF that the ECO started from")
    parser.add_argument("eco", help="DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True, help="LEF with layers and vias (repeat)")
    parser.add_argument("--open", required=True, help="layers that the ECO may change, such as M1,V1,M2")
    parser.add_argument("--nets", help="the ECO's list of changed nets, one a line")
    arguments = parser.parse_args()
    try:
        passed = compare(arguments.base, arguments.eco, arguments.lef, arguments.open.split(","), arguments.nets)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"FROZEN LAYERS FAIL: {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
