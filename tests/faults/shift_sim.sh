#!/usr/bin/env bash
#------------------------------------------------------------------------------
# shift_sim.sh
# Partition netlist with two scan inputs swapped
#------------------------------------------------------------------------------
# Deliberate test bug: sign-off plants this in a copy of the project, where
# the scan shift simulation must fail.
set -euo pipefail

cd "$(dirname "$0")/../.."

# Flops at a fifth and at three fifths of the partition's first chain trade
# their scan inputs
final=${1:-build/dre_stripe/final}
python3 - "$final/dre_stripe.v" "$final/dre_stripe_chains.txt" "$final/dre_stripe.v" <<'PYTHON'
import re
import sys

source, chains, target = sys.argv[1:]
names = []
with open(chains) as lines:
    for line in lines:
        if line.startswith("chain scan_in[1]"):
            break
        match = re.match(r"\s+(\d+) (\S+)$", line)
        if match:
            names.append(match.group(2))
first, second = names[len(names) // 5], names[3 * len(names) // 5]
text = open(source).read()
scan_inputs = {}
for name in (first, second):
    match = re.search(r"\\" + re.escape(name) + r" \s*\((.*?)\);", text, re.S)
    scan_inputs[name] = re.search(r"\.SCD\(([^()]*?)\s*\)", match.group(1)).group(1)
for name, other in ((first, second), (second, first)):
    match = re.search(r"\\" + re.escape(name) + r" \s*\((.*?)\);", text, re.S)
    body = match.group(0).replace(f".SCD({scan_inputs[name]}", f".SCD({scan_inputs[other]}", 1)
    text = text[:match.start()] + body + text[match.end():]
open(target, "w").write(text)
print(f"swapped scan inputs of {first} and {second}")
PYTHON
