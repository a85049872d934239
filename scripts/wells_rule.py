#!/usr/bin/env python3
"""Count the partition n-wells that the top's lvs wells check is expected to fail."""

import argparse
import re
import sys
from collections import defaultdict

# Cells that the rule leaves out
IGNORED = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"wells_rule: no COMPONENTS section in {path}")
    components = []
    for line in text[start:end].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line, re.S)
        if match:
            components.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
        elif line.strip().startswith("-"):
            sys.exit(f"wells_rule: unplaced or unparsed component in {path}: {line.strip()[:80]}")
    rows = [int(y) / units for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)]
    if not rows:
        sys.exit(f"wells_rule: no ROW in {path}")
    return components, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("part_def")
    parser.add_argument("top_def")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--block", default="mop_part")
    parser.add_argument("--expect", type=int, help="the check's reported count, compared with the rule's")
    parser.add_argument("--report", help="the top's sign-off report.json, whose lvs wells item gives the count")
    args = parser.parse_args()

    if args.report:
        import json
        checks = json.load(open(args.report))["checks"]
        items = [item for item in checks.get("lvs", {}).get("items", []) if item.get("name") == "wells"]
        if not items:
            sys.exit(f"wells_rule: no lvs wells item in {args.report}")
        match = re.match(r"(\d+) n-wells reach no tap", items[0]["text"])
        count = int(match.group(1)) if match else 0 if items[0]["status"] == "pass" else None
        if count is None:
            sys.exit(f"wells_rule: unparsed lvs wells item: {items[0]['text'][:80]}")
        args.expect = count

    part_cells, part_rows = read_def(args.part_def)
    top_cells, _ = read_def(args.top_def)

    # Masters that the top places itself
    top_masters = {master for _, master, _, _ in top_cells
                   if master != args.block and not master.startswith("fakeram") and not IGNORED.match(master)}

    # Two rows to a well, counted from the first row
    first_row = min(part_rows)
    pitch = sorted(set(round(b - a, 4) for a, b in zip(sorted(set(part_rows)), sorted(set(part_rows))[1:])))[0]
    wells = (len(set(part_rows)) + 1) // 2
    shared = defaultdict(set)
    for name, master, _, y in part_cells:
        if IGNORED.match(master) or master.startswith("fakeram"):
            continue
        well = int(round((y - first_row) / pitch)) // 2
        if master in top_masters:
            shared[well].add(master)

    copies = sum(1 for _, master, _, _ in top_cells if master == args.block)
    if copies != args.copies:
        sys.exit(f"wells_rule: the top places {copies} copies of {args.block}, expected {args.copies}")
    masters = sorted({m for ms in shared.values() for m in ms})
    print(f"partition n-wells: {wells}; holding a master that the top also places: {len(shared)}")
    print(f"masters shared: {len(masters)} ({' '.join(masters[:4])}{' ...' if len(masters) > 4 else ''})")
    total = len(shared) * copies
    print(f"rule: {total} n-wells over {copies} copies")
    if args.expect is not None:
        verdict = "matches" if total == args.expect else "differs from"
        print(f"rule {verdict} the check's {args.expect}")
        return 0 if total == args.expect else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
