#!/usr/bin/env python3
#------------------------------------------------------------------------------
# eco_except.py
# Frozen-table exceptions from the ECO stage's report
#------------------------------------------------------------------------------
"""Prints the cells that the ECO stage swept and the registers and clock gates
that it added, one quoted name a line, for the [frozen] table's except list."""

import re
import sys
from pathlib import Path

report, patch = Path(sys.argv[1]), Path(sys.argv[2])
swept = [line.split()[1] for line in report.read_text().splitlines() if line.startswith("swept ")]
added = re.findall(r"^\s+\{\{([^}]+)\} \S+ 1 ", patch.read_text(), flags=re.M)
if not added:
    sys.exit("eco_except: no added registers found in the patch")
for name in sorted(added) + sorted(swept):
    print(f'    "{name}",')
