#!/usr/bin/env bash
#------------------------------------------------------------------------------
# reset_xcheck.sh
# Top netlist with the BIST done flop's reset cut
#------------------------------------------------------------------------------
# Deliberate test bug: sign-off plants this in a copy of the project, where
# the four-state reset check must fail.
set -euo pipefail

cd "$(dirname "$0")/../.."

# The flop that holds mbist_done loses its reset pin's net
netlist=${1:-build/dre_top/final}/dre_top.v
python3 - "$netlist" "$netlist" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
match = re.search(r"\\u_mbist\.done\$\S* \s*\((.*?)\);", text, re.S)
body = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B()", match.group(0), count=1)
if body == match.group(0):
    sys.exit("reset pin not found")
open(target, "w").write(text[:match.start()] + body + text[match.end():])
print("cut the reset of u_mbist.done")
PYTHON
