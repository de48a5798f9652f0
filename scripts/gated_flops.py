#!/usr/bin/env python3
#------------------------------------------------------------------------------
# gated_flops.py
# Flops behind clock gates in a netlist
#------------------------------------------------------------------------------

import re
import sys
from collections import Counter

# Cells that pass a clock on, with their input and output pins
PASS_PINS = {"buf": ("A", "X"), "inv": ("A", "Y"), "dlygate": ("A", "X")}
GATE_PINS = ("CLK", "GCLK")

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def cell_kind(cell):
    if re.match(r"sg13g2_s?dfr", cell):
        return "flop"
    if re.match(r"sg13g2_\w*lgcp", cell):
        return "gate"
    for kind in PASS_PINS:
        if cell.startswith("sg13g2_" + kind):
            return kind
    return "other"


def main():
    if len(sys.argv) != 3:
        print("usage: gated_flops.py NETLIST LEVEL", file=sys.stderr)
        return 2
    path, level = sys.argv[1:]
    text = open(path).read()
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(level), text, re.S)
    if module is None:
        print(f"gated-flops FAIL no module {level} in {path}")
        return 1

    # Driver of each net, and each flop's clock net
    drivers = {}
    flops = {}
    gates = []
    for cell, name, body in INSTANCE.findall(module.group(1)):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        kind = cell_kind(cell)
        name = name.strip().lstrip("\\")
        if kind == "flop":
            flops[name] = pins.get("CLK")
        elif kind == "gate":
            gates.append(name)
            if "GCLK" in pins:
                drivers[pins["GCLK"]] = ("gate", name, None)
        elif kind in PASS_PINS:
            source, sink = PASS_PINS[kind]
            if sink in pins:
                drivers[pins[sink]] = (kind, name, pins.get(source))
    if not flops:
        print(f"gated-flops FAIL no flops found in {path}")
        return 1

    # Walk back from each clock pin through buffers and inverters
    behind = Counter()
    gated = 0
    for name, net in flops.items():
        for _ in range(64):
            if net not in drivers:
                break
            kind, driver, source = drivers[net]
            if kind == "gate":
                gated += 1
                behind[name.split(".")[0] if "." in name else "(level)"] += 1
                break
            net = source
    print(f"{level}: {len(flops)} flops, {len(gates)} clock gates, {gated} flops behind a gate "
          f"({100.0 * gated / len(flops):.1f} %)")
    for unit, count in sorted(behind.items()):
        print(f"  {unit:24s} {count:6d}")
    print(f"gated-flops PASS {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
