#!/usr/bin/env python3
#------------------------------------------------------------------------------
# endpoint_slack.py
# Endpoint slacks of two sign-off runs, joined by endpoint
#------------------------------------------------------------------------------
"""Reads each endpoint's slack from two sign-off output folders (the timing
tables of one mode at one corner) and prints the worst endpoints of the newer
run as an RST list-table, with the older run's slack and the change, then a
count of the endpoints by change. A missing table, an unparsed row or an
endpoint in only one run fails the script."""

import argparse
import re
import sys
from pathlib import Path

CHECKS = {"setup": ("max", ("setup", "output setup")), "hold": ("min", ("hold", "output hold"))}


def fail(message):
    print(f"endpoint_slack: FAIL {message}")
    sys.exit(1)


def read(folder, mode, corner, kind):
    table = Path(folder) / "timing" / mode / corner / "sta.tsv"
    if not table.is_file():
        fail(f"missing {table}")
    limit, checks = CHECKS[kind]
    slacks = {}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != limit or fields[2] not in checks:
            continue
        if len(fields) != 7:
            fail(f"{table}:{number}: {len(fields)} fields")
        try:
            slack = float(fields[4])
        except ValueError:
            fail(f"{table}:{number}: slack {fields[4]}")
        endpoint, startpoint = fields[5], fields[6]
        if endpoint not in slacks or slack < slacks[endpoint][0]:
            slacks[endpoint] = (slack, startpoint)
    if not slacks:
        fail(f"no {kind} slack in {table}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="sign-off output folder of the earlier release")
    parser.add_argument("new", help="sign-off output folder of the later release")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--kind", default="setup", choices=sorted(CHECKS))
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--skip", help="leave out of the list the endpoints whose startpoint matches this pattern")
    arguments = parser.parse_args()

    old = read(arguments.old, arguments.mode, arguments.corner, arguments.kind)
    new = read(arguments.new, arguments.mode, arguments.corner, arguments.kind)
    if set(old) != set(new):
        fail(f"{len(set(old) ^ set(new))} endpoints are in only one run")

    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 34 30 12 12 12")
    print("")
    for cell in ("Endpoint", "Startpoint", "Earlier (ns)", "Later (ns)", "Change (ns)"):
        print(f"   {'* -' if cell == 'Endpoint' else '  -'} {cell}")
    listed = [endpoint for endpoint in new if not (arguments.skip and re.search(arguments.skip, new[endpoint][1]))]
    worst = sorted(listed, key=lambda endpoint: new[endpoint][0])[:arguments.count]
    for endpoint in worst:
        slack, startpoint = new[endpoint]
        print(f"   * - ``{endpoint}``")
        print(f"     - ``{startpoint}``")
        print(f"     - {old[endpoint][0]:+.3f}")
        print(f"     - {slack:+.3f}")
        print(f"     - {slack - old[endpoint][0]:+.3f}")

    changes = [new[endpoint][0] - old[endpoint][0] for endpoint in new]
    bands = [("gained", lambda change: change > 0.0005), ("unchanged", lambda change: abs(change) <= 0.0005),
             ("lost up to 50 ps", lambda change: -0.050 <= change < -0.0005),
             ("lost 50 to 300 ps", lambda change: -0.300 <= change < -0.050),
             ("lost over 300 ps", lambda change: change < -0.300)]
    counts = ", ".join(f"{sum(1 for change in changes if test(change))} {name}" for name, test in bands)
    print("")
    print(f"{len(changes)} endpoints: {counts}; largest loss {-min(changes):.3f} ns")


if __name__ == "__main__":
    main()
