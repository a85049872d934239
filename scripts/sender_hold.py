#!/usr/bin/env python3
"""Sender hold table from the sessions of scripts/sender_hold.tcl, and the probe's netlist edit."""

import argparse
import pathlib
import re
import sys

GROUPS = ("lw_*", "scan_in", "apb_*", "ro_credit")
NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
PATTERNS = {
    "hold_cells": re.compile(r"hold_cells (\S+) (\S+) (in|out) lane-write (\d+) other-port (\d+) "
                             r"drain-data (\d+) partition-output (\d+) other (\d+)$"),
    "removed": re.compile(r"removed (\S+) (\S+) (in|out) (port-input|all) cells (\d+) chains (\d+) "
                          r"nets_without_parasitics (\d+) behind (\d+)$"),
    "group": re.compile(r"group (\S+) (\S+) (in|out) (\S+) ports (\d+) timed (\d+) worst (\S+) "
                        + NUMBER + r" to (\S+) hold_cells_on_paths (\d+)$"),
    "hold_wns": re.compile(r"hold_wns (\S+) (\S+) (in|out) " + NUMBER + r"$"),
    "sender": re.compile(r"sender (\S+) (\S+) (in|out) PASS$"),
}


def fail(text):
    sys.exit(f"sender-hold FAIL {text}")


def read_session(path, mode, corner, cells):
    """The figures of one session's result file, every line parsed."""
    if not path.is_file():
        fail(f"{path} is missing")
    session = {"groups": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        kind = line.split(" ", 1)[0]
        match = PATTERNS.get(kind, re.compile("$^")).match(line)
        if not match:
            fail(f"unparsed line {number} of {path}: {line}")
        if match.group(1, 2, 3) != (mode, corner, cells):
            fail(f"line {number} of {path} is not of {mode} {corner} {cells}: {line}")
        values = match.groups()[3:]
        if kind == "group":
            group, count, timed, port, slack, endpoint, kept = values
            if int(timed) == 0:
                fail(f"{path}: no port of {group} is timed")
            session["groups"][group] = {"ports": int(count), "timed": int(timed), "port": port,
                                        "slack": float(slack), "endpoint": endpoint, "kept": int(kept)}
        else:
            session[kind] = values
    for kind in ("hold_cells", "removed", "hold_wns", "sender"):
        if kind not in session:
            fail(f"{path} has no {kind} line")
    missing = [group for group in GROUPS if group not in session["groups"]]
    if missing:
        fail(f"{path} has no figures for {', '.join(missing)}")
    return session


def table(arguments):
    folder = pathlib.Path(arguments.folder)
    sessions = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            for cells in ("in", "out"):
                sessions[mode, corner, cells] = read_session(
                    folder / f"{mode}_{corner}_{cells}.result", mode, corner, cells)

    classes = {session["hold_cells"] for session in sessions.values()}
    if len(classes) != 1:
        fail("the sessions count the hold cells differently")
    removed = {session["removed"] for key, session in sessions.items() if key[2] == "out"}
    if len(removed) != 1:
        fail("the sessions removed different cells")
    lane, other_port, drain, partition, other = classes.pop()
    remove, cells, chains, nets, behind = removed.pop()
    print(f"hold cells: lane-write input {lane}, other input port {other_port}, drain data {drain}, "
          f"other partition output {partition}, other {other}")
    print(f"removed ({remove}): {cells} cells on {chains} chains; {nets} changed nets timed without "
          f"parasitics; {behind} cells behind a removed chain's input buffer kept")

    # Binding corner by group and mode, without and with the cells
    faults = []
    rows = []
    for group in GROUPS:
        for mode in arguments.modes:
            without = {corner: sessions[mode, corner, "out"]["groups"][group] for corner in arguments.corners}
            within = {corner: sessions[mode, corner, "in"]["groups"][group] for corner in arguments.corners}
            corner = min(arguments.corners, key=lambda name: without[name]["slack"])
            worst = without[corner]
            kept_corner = min(arguments.corners, key=lambda name: within[name]["slack"])
            kept = within[kept_corner]
            if kept["slack"] < 0:
                faults.append(f"{group} {mode} needs {-kept['slack']:.1f} ps with the hold cells in "
                              f"({kept['port']} at {kept_corner})")
            needs = " ".join(f"{max(0.0, -without[name]['slack']):5.1f}" for name in arguments.corners)
            rows.append((group, mode, worst["port"], corner, f"{max(0.0, -worst['slack']):.1f}", needs,
                         f"{max(0.0, -kept['slack']):.1f}", str(max(figures["kept"] for figures in without.values())),
                         worst["endpoint"]))

    heads = ("group", "mode", "worst port", "corner", "need ps",
             " ".join(f"{name:>5}" for name in arguments.corners), "with cells", "kept", "endpoint")
    widths = [max(len(head), *(len(row[index]) for row in rows)) for index, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(head.ljust(width) for head, width in zip(heads, widths)))
    print(rule)
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)))
    print(rule)

    for mode in arguments.modes:
        print(f"worst hold slack of the whole top, {mode}: "
              + ", ".join(f"{corner} {float(sessions[mode, corner, 'in']['hold_wns'][0]):.1f} ps with the cells, "
                          f"{float(sessions[mode, corner, 'out']['hold_wns'][0]):.1f} ps without"
                          for corner in arguments.corners))
    if faults:
        fail("; ".join(faults))
    print("sender-hold PASS")


def drop(arguments):
    """A copy of the netlist without one buffer, whose loads join its input net."""
    text = pathlib.Path(arguments.netlist).read_text()
    statement = re.compile(r"^ *\S+ " + re.escape(arguments.cell) + r" \((.*?)\);\n", re.MULTILINE | re.DOTALL)
    found = statement.findall(text)
    if len(found) != 1:
        fail(f"{arguments.cell} is instantiated {len(found)} times in {arguments.netlist}")
    connections = dict(re.findall(r"\.(\w+)\((\\\S+ |[^()\s]+)\)", found[0]))
    if sorted(connections) != ["A", "Y"]:
        fail(f"{arguments.cell} is not a buffer with pins A and Y: {found[0]}")
    source = connections["A"].strip()
    target = connections["Y"].strip()
    text = statement.sub("", text)
    text = re.sub(r"^ *wire " + re.escape(target) + r" ?;\n", "", text, flags=re.MULTILINE)
    text, count = re.subn(r"\(" + re.escape(target) + r" ?\)", lambda match: "(" + connections["A"] + ")", text)
    if count == 0:
        fail(f"net {target} of {arguments.cell} feeds nothing")
    pathlib.Path(arguments.out).write_text(text)
    print(f"dropped {arguments.cell}: {count} pins of {target} moved to {source}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    summary = commands.add_parser("table")
    summary.add_argument("folder")
    summary.add_argument("--modes", nargs="+", required=True)
    summary.add_argument("--corners", nargs="+", required=True)
    summary.set_defaults(run=table)
    edit = commands.add_parser("drop")
    edit.add_argument("netlist")
    edit.add_argument("cell")
    edit.add_argument("out")
    edit.set_defaults(run=drop)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
