#!/usr/bin/env python3
"""Compare two LEF abstracts of one macro, with their pins in any order."""

import re
import sys


def blocks(path):
    """The text outside the pins, and each pin's block by name."""
    outside = []
    pins = {}
    name = None
    for line in open(path):
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if name is None and match:
            name = match.group(1)
            pins[name] = [line]
            continue
        if name is not None:
            pins[name].append(line)
            if re.match(r"\s*END\s+" + re.escape(name) + r"\s*$", line):
                name = None
            continue
        outside.append(line)
    if name is not None:
        sys.exit(f"lef_compare: pin {name} of {path} has no END")
    return outside, pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py FIRST.lef SECOND.lef")
    first_outside, first_pins = blocks(sys.argv[1])
    second_outside, second_pins = blocks(sys.argv[2])
    if not first_pins:
        sys.exit(f"lef_compare: no pins in {sys.argv[1]}")
    faults = []
    if first_outside != second_outside:
        faults.append("the text outside the pins differs")
    for name in sorted(set(first_pins) | set(second_pins)):
        if first_pins.get(name) != second_pins.get(name):
            faults.append(f"pin {name} differs")
    if faults:
        print(f"lef_compare: DIFFERS, {len(faults)} faults, such as {faults[0]}")
        return 1
    print(f"lef_compare: SAME, {len(first_pins)} pins, pin order aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
