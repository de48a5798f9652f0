#!/usr/bin/env bash
#------------------------------------------------------------------------------
# spare_clock.sh
# Placed layout with a spare flop's clock pin untied
#------------------------------------------------------------------------------
# Deliberate test bug: the placed-design check must fail, since the timer
# lists the pin as unclocked and no tie cell drives it. With "open" the first
# spare flop's clock pin leaves its tie net, with "logic" it goes onto the
# output net of the first design register. Arguments: the DEF and the kind.
set -euo pipefail

cd "$(dirname "$0")/../.."
def=${1:-build/r12/dre_stripe/7_repair.def}
kind=${2:-open}
python3 - "$def" "$kind" <<'PYTHON'
import re
import sys

sys.path.insert(0, "tests/faults")
from def_nets import Nets

def_file, kind = sys.argv[1:]
nets = Nets(def_file)
flops = sorted({match for net in nets.nets for match in re.findall(r"\( (spare_\d{2}_dff_\d+) CLK \)", net)})
if not flops:
    sys.exit(f"no spare flop clock pin in {def_file}")
flop = flops[0]
if kind == "open":
    left = nets.remove(flop, "CLK")
    print(f"left {flop}/CLK open (was on {left})")
elif kind == "logic":
    outputs = (re.search(r"\( ((?!spare_)\S+) Q \)", net) for net in nets.nets)
    register = next(match.group(1) for match in outputs if match)
    target = nets.name(nets.find(register.replace("\\", ""), "Q"))
    left = nets.move(flop, "CLK", target)
    print(f"put {flop}/CLK on {target}, the output of {register} (was on {left})")
else:
    sys.exit(f"kind {kind} is neither open nor logic")
nets.write()
PYTHON
