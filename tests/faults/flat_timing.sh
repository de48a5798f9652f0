#!/usr/bin/env bash
#------------------------------------------------------------------------------
# flat_timing.sh
# Partition parasitics with 5 pF more on one port net
#------------------------------------------------------------------------------
# Deliberate test bug: sign-off plants this in a copy of the project, where
# flat timing must fail, since the partition's SPEF is read under each
# instance and the heavy net breaks setup in all four.
set -euo pipefail

cd "$(dirname "$0")/../.."
spef=${1:-build/dre_stripe/final}/dre_stripe.spef
net=$(awk '$2 == "in_valid" && $1 ~ /^\*[0-9]+$/ { print $1; exit }' "$spef")
[ -n "$net" ]
awk -v net="$net" '
    $1 == "*D_NET" { inside = ($2 == net) }
    inside && $1 == "*D_NET" { $3 += 5.0 }
    inside && $1 == "*CAP" { capacitance = 1; print; next }
    inside && capacitance && NF == 3 { $3 += 5.0; inside = 0; capacitance = 0 }
    { print }' "$spef" > "$spef.damaged"

# A negated command can't stop the script under set -e, so the test is spelt out
if cmp -s "$spef" "$spef.damaged"; then
    echo "flat_timing.sh: no D_NET section of in_valid raised in $spef"
    rm "$spef.damaged"
    exit 1
fi
mv "$spef.damaged" "$spef"
