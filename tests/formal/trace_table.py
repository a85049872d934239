#!/usr/bin/env python3
"""Print chosen signals of a proof's counterexample trace, one row a step."""
import sys


def read_vcd(path):
    names = {}
    scope = []
    changes = {}
    time = None
    times = []
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                code = words[3]
                name = ".".join(scope[1:] + [words[4]])
                names.setdefault(code, []).append(name)
            elif words[0].startswith("#"):
                time = int(words[0][1:])
                times.append(time)
            elif time is not None:
                if words[0][0] in "bB":
                    value, code = words[0][1:], words[1]
                else:
                    value, code = words[0][0], words[0][1:]
                changes.setdefault(code, []).append((time, value))
    return names, changes, times


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: trace_table.py TRACE.vcd SIGNAL...")
    names, changes, times = read_vcd(sys.argv[1])
    wanted = sys.argv[2:]
    codes = []
    for signal in wanted:
        found = [code for code, full in names.items()
                 if any(name == signal or name.endswith("." + signal) for name in full)]
        if not found:
            sys.exit(f"trace_table.py: no signal {signal} in {sys.argv[1]}")
        codes.append(found[0])
    # The trace writes each step twice (both clock phases): keep the first.
    steps = sorted(set(times))[::2]
    print("step " + " ".join(wanted))
    for step, time in enumerate(steps):
        row = []
        for code in codes:
            value = "x"
            for at, bits in changes.get(code, []):
                if at <= time:
                    value = bits
            row.append(str(int(value, 2)) if set(value) <= set("01") else value)
        print(f"{step} " + " ".join(row))


if __name__ == "__main__":
    main()
