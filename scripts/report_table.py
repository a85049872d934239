#!/usr/bin/env python3
"""Setup and hold slack of every mode and corner from a sign-off report.json,
as an RST table (for the release notes and the runs/ records).

  report_table.py build/signoff/mop_top/report.json
"""

import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: report_table.py REPORT.json")
report = json.load(open(sys.argv[1]))
checks = report.get("checks", {})
if "slack" not in checks or not checks["slack"].get("items"):
    sys.exit(f"report_table: {sys.argv[1]} has no slack check")

slack = {}
for item in checks["slack"]["items"]:
    parts = item["name"].split("/")
    if len(parts) != 3 or parts[0] not in ("setup", "hold"):
        continue
    kind, mode, corner = parts
    value = float(item["text"].split(" ns")[0]) * 1000.0
    slack[(mode, corner, kind)] = (value, item["status"])

modes = sorted({mode for mode, _, _ in slack}, key=lambda m: ["func", "bist", "shift", "capture"].index(m)
               if m in ("func", "bist", "shift", "capture") else 9)
corners = [c for c in ("SS", "TT", "FF") if any(key[1] == c for key in slack)]
if not modes or not corners:
    sys.exit(f"report_table: no setup or hold item in {sys.argv[1]}")

print(f"{report.get('name', '?')}: verdict {report.get('verdict', '?')}, setup and hold slack in ps "
      f"(register paths; from {sys.argv[1]}, written by scripts/report_table.py)")
print()
header = ["Mode"] + [f"{kind} {corner}" for corner in corners for kind in ("setup", "hold")]
rows = []
for mode in modes:
    row = [mode]
    for corner in corners:
        for kind in ("setup", "hold"):
            value, status = slack.get((mode, corner, kind), (None, "missing"))
            if value is None:
                sys.exit(f"report_table: no {kind}/{mode}/{corner} item")
            row.append(f"{value:+.1f}" + ("" if status == "pass" else f" ({status})"))
    rows.append(row)
widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
rule = "  ".join("=" * w for w in widths)
print(rule)
print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
print(rule)
