#!/usr/bin/env python3
#------------------------------------------------------------------------------
# spef_corners.py
# Slow, typical and fast SPEF from one nominal extraction
#------------------------------------------------------------------------------

import shutil
import sys
from pathlib import Path

# Capacitance spread of the kit's extraction rules about nominal, as sign-off
# applies it (resistance is not scaled)
FACTORS = {"slow": 1.12, "typ": 1.00, "fast": 0.88}


def scale(source, target, factor):
    if factor == 1.0:
        shutil.copyfile(source, target)
        return
    section = None
    with open(source) as inp, open(target + ".new", "w") as out:
        for line in inp:
            fields = line.split()
            if line.startswith("*D_NET"):
                if len(fields) != 3:
                    sys.exit(f"spef_corners: unparsed net line: {line.strip()}")
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                section = None
            elif section == "cap" and fields:
                if len(fields) not in (3, 4):
                    sys.exit(f"spef_corners: unparsed capacitance line: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)
    Path(target + ".new").rename(target)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spef_corners.py NOMINAL.spef STEM")
    source, stem = sys.argv[1:]
    for corner, factor in FACTORS.items():
        scale(source, f"{stem}_{corner}.spef", factor)
        print(f"spef_corners: {stem}_{corner}.spef, capacitance x {factor:.2f}")


if __name__ == "__main__":
    main()
