#!/usr/bin/env python3
#------------------------------------------------------------------------------
# frozen_top.py
# A release's layout against an earlier release's hand-off table
#------------------------------------------------------------------------------
"""Compares the files of a level's layout in a hand-off folder, byte for byte
by their SHA-256, with an earlier release's hand-off table: the DEF, both
netlists, the three SPEF corners and the spare lists, and with --gds the GDS
and the chain list too. Equal files mean that every cell, its master and
place, every pin, port and wire, and the clock tree are the earlier
release's. Prints PASS or each difference; a missing file, table or row
fails."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import release_hashes  # noqa: E402

LAYOUT_FILES = [".def", ".v", "_power.v", "_slow.spef", "_typ.spef", "_fast.spef", "_spares.txt"]
USED_FILE = "_spares_used.txt"
DRAWN_FILES = [".gds", "_chains.txt"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('table', help="the earlier release's hand-off table")
    parser.add_argument('folder', help="the later release's hand-off folder of the level")
    parser.add_argument('--level', default='dre_top', choices=['dre_stripe', 'dre_top'])
    parser.add_argument('--gds', action='store_true', help='compare the GDS and the chain list too')
    arguments = parser.parse_args()

    level = arguments.level
    suffixes = LAYOUT_FILES + ([USED_FILE] if level == 'dre_top' else []) + (DRAWN_FILES if arguments.gds else [])
    levels, faults = release_hashes.read_table(Path(arguments.table))
    rows = {name: (size, digest) for name, size, digest in levels.get(level, [])}
    equal = []
    for name in (level + suffix for suffix in suffixes):
        path = Path(arguments.folder) / name
        if name not in rows:
            faults.append(f'{arguments.table} lists no {name}')
        elif not path.is_file():
            faults.append(f'{path} is missing')
        elif release_hashes.sha256(path) != rows[name][1]:
            faults.append(f'{path} differs from the table ({release_hashes.sha256(path)[:16]} against {rows[name][1][:16]})')
        else:
            equal.append(name)
    for fault in faults:
        print(f'FAIL  frozen {level}: {fault}')
    if faults:
        sys.exit(1)
    print(f'PASS  frozen {level}: {len(equal)} files of {arguments.folder} equal to {arguments.table}: {", ".join(equal)}')


if __name__ == '__main__':
    main()
