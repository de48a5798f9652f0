#!/usr/bin/env bash
#------------------------------------------------------------------------------
# spare_use.sh
# ECO'd top with a spare wired against its use
#------------------------------------------------------------------------------
# Deliberate test bug: sign-off plants this in a copy of the project, where
# the spare check must fail. With "tied" the first used gate of the spare use
# table has its first input put back on a tie net of its cluster. With
# "driving" that input is driven by an unused gate of the same cluster
# instead, so only the unused spare breaks its rule. Arguments: the top's
# final folder, which holds the table, and the kind.
set -euo pipefail

cd "$(dirname "$0")/../.."
final=${1:-build/r13/dre_top/final}
kind=${2:-tied}
def=$final/$(basename "$(dirname "$final")").def
table=$final/$(basename "$(dirname "$final")")_spares_used.txt
python3 - "$def" "$table" "$kind" <<'PYTHON'
import sys

sys.path.insert(0, "tests/faults")
from def_nets import Nets, emptiest_tie_net, tie_nets, used_spares

OUTPUT_OF = {"and2": "X", "or2": "X", "xor2": "X", "mux2": "X", "buf": "X", "dly": "X",
             "nand2": "Y", "nor2": "Y", "inv": "Y", "aoi21": "Y", "oai21": "Y"}

def_file, table, kind = sys.argv[1:]
spares, _ = used_spares(table)
gate = next(spare for spare in spares if spare["cell"] != "sg13g2_sdfrbpq_1")
name = gate["instance"]
pin = next(pin for pin in gate["pins"] if pin not in ("X", "Y"))
nets = Nets(def_file)

if kind == "tied":
    tie = emptiest_tie_net(nets, gate["cluster"])
    left = nets.move(name, pin, tie)
    print(f"put {name}/{pin} back on {tie} (was {left})")
elif kind == "driving":
    used = {spare["instance"] for spare in spares}
    unused = sorted({instance for tie in tie_nets(nets, gate["cluster"]) for instance, _ in nets.pins(tie)
                     if instance.split("_")[2] in OUTPUT_OF and instance not in used})
    if not unused:
        sys.exit(f"no unused gate in cluster {gate['cluster']}")
    driver = unused[0]
    output = OUTPUT_OF[driver.split("_")[2]]
    if nets.find(driver, output) is not None:
        sys.exit(f"{driver}/{output} is already connected")
    left = nets.remove(name, pin)
    nets.create(f"{driver}_damaged", [(driver, output), (name, pin)])
    print(f"{driver}/{output} drives {name}/{pin} (was on {left})")
else:
    sys.exit(f"kind {kind} is neither tied nor driving")
nets.write()
PYTHON
