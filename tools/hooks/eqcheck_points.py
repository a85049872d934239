"""Points of a failed eqcheck job, golden registers named by their Q nets."""
import json
import re
import sys


def q_nets(reference):
    nets = {}
    cell = None
    with open(reference) as text:
        for line in text:
            found = re.match(r"\s*\)\s*(\\?\S+)\s*\($", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*\.Q\((\\?\S+)\s*\)", line)
            if found and cell:
                nets[cell] = found.group(1).lstrip("\\")
                cell = None
    return nets


def main():
    report_file, reference = sys.argv[1], sys.argv[2]
    with open(report_file) as text:
        report = json.load(text)
    print(f"{report.get('verdict')}: {report.get('why')}")

    for difference in report.get("comparison", {}).get("differences", []):
        print(f"differs at output {difference.get('golden')} (netlist {difference.get('candidate')}),"
              f" after {difference.get('frames')} frames")

    nets = q_nets(reference)
    hints = report.get("hints") or ""
    found = re.search(r"compare points are not decided: (.*)$", hints)
    if not found:
        print("no open compare points are named in the report")
        return
    points = []
    for item in found.group(1).split(","):
        match = re.match(r"\s*(\S+?)\[(\d+)\]@\d+", item)
        if not match:
            points.append(item.strip())
            continue
        cell, bit = match.groups()
        points.append(f"{nets.get(cell, cell)}[{bit}]")
    print("compare points not proved equal: " + ", ".join(points))


if __name__ == "__main__":
    main()
