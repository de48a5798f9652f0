#!/usr/bin/env bash
#------------------------------------------------------------------------------
# spare_chain.sh
# ECO'd top with a used spare register out of its chain
#------------------------------------------------------------------------------
# Deliberate test bug: sign-off plants this in a copy of the project, where
# the chain rule must fail. The register's successor takes its scan input from
# the net the register read, and the register's scan input goes to a tie net
# of its cluster, so the chain is one flop shorter and still balanced.
# Arguments: the top's final folder, which holds the spare use table, and the
# register (default: the table's first).
set -euo pipefail

cd "$(dirname "$0")/../.."
final=${1:-build/r13/dre_top/final}
def=$final/$(basename "$(dirname "$final")").def
table=$final/$(basename "$(dirname "$final")")_spares_used.txt
python3 - "$def" "$table" "${2:-}" <<'PYTHON'
import sys

sys.path.insert(0, "tests/faults")
from def_nets import Nets, emptiest_tie_net, used_spares

def_file, table, chosen = sys.argv[1:]
spares, scans = used_spares(table)
scans = [scan for scan in scans if scan["instance"] == chosen or not chosen]
if not scans:
    sys.exit(f"no scan line for {chosen or 'a register'} in {table}")
scan = scans[0]
register = scan["instance"]
cluster = register.split("_")[1]

nets = Nets(def_file)
link = nets.find(register, "SCD")
output = nets.find(register, "Q")
if link is None or output is None or nets.find(scan["before"], "SCD") != output:
    sys.exit(f"{register} is not between {scan['after']} and {scan['before']} in {def_file}")
nets.move(scan["before"], "SCD", nets.name(link))
tie = emptiest_tie_net(nets, cluster)
nets.move(register, "SCD", tie)
nets.write()
print(f"took {register} out of {scan['chain']}: {scan['before']}/SCD on {nets.name(link)}, {register}/SCD on {tie}")
PYTHON
