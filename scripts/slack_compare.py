#!/usr/bin/env python3
#------------------------------------------------------------------------------
# slack_compare.py
# Worst setup and hold by mode of two sign-off runs
#------------------------------------------------------------------------------
"""Prints an RST list-table of each mode's worst setup and hold slack (over
every corner) in two sign-off reports, with the change and the newer run's
path. A mode or check missing from either report fails the script."""

import argparse
import json
import re
import sys

MODES = ("func", "shift", "capture", "mbist")
KINDS = {"setup": ("setup", "output_setup"), "hold": ("hold", "output_hold")}


def worst(report, mode, kind):
    items = json.load(open(report))["checks"]["slack"]["items"]
    found = []
    for item in items:
        check, item_mode, corner = item["name"].split("/")
        if item_mode != mode or check not in KINDS[kind]:
            continue
        match = re.match(r"(-?[0-9.]+) ns \(at least [-0-9.]+\), (.*)$", item["text"])
        if not match:
            sys.exit(f"slack_compare: unparsed item {item['name']}: {item['text']}")
        found.append((float(match.group(1)), corner, match.group(2)))
    if not found:
        sys.exit(f"slack_compare: no {kind} items for {mode} in {report}")
    return min(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="report.json of the earlier release")
    parser.add_argument("new", help="report.json of the later release")
    parser.add_argument("--names", default="earlier,later")
    arguments = parser.parse_args()
    old_name, new_name = arguments.names.split(",")
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 10 8 10 10 10 52")
    print()
    print(f"   * - Mode\n     - Check\n     - {old_name} (ns)\n     - {new_name} (ns)\n     - Change (ns)\n     - {new_name}'s worst path")
    for mode in MODES:
        for kind in KINDS:
            old = worst(arguments.old, mode, kind)
            new = worst(arguments.new, mode, kind)
            print(f"   * - {mode}\n     - {kind}\n     - {old[0]:+.3f}\n     - {new[0]:+.3f}\n     - {new[0] - old[0]:+.3f}")
            print(f"     - {new[2]} ({new[1]})")


if __name__ == "__main__":
    main()
