#!/usr/bin/env bash
#------------------------------------------------------------------------------
# power_breakdown.sh
# Sign-off power table with one instance damaged
#------------------------------------------------------------------------------
# Deliberate test bug: the power breakdown must fail on the damaged copy.
# With "sum" the histogram macro's internal and total power rise by 1 mW, so
# the instances no longer sum to the report's figures. With "cell" the first
# flop of the table names a cell other than the netlist's. Arguments: the
# copy of a sign-off output folder, and the kind.
set -euo pipefail

folder=${1:-build/power/fault/dre_stripe_r12}
kind=${2:-sum}
table=$folder/power/instances.tsv

case $kind in
    sum)
        awk -F '\t' -v OFS='\t' '
            $1 == "u_hist.u_bins.u_macro" { $3 += 0.001; $6 += 0.001; done = 1 }
            { print }
            END { exit !done }' "$table" > "$table.damaged" ;;
    cell)
        awk -F '\t' -v OFS='\t' '
            $2 == "sg13g2_sdfrbpq_1" && !done { $2 = "sg13g2_sdfrbpq_9"; done = 1 }
            { print }
            END { exit !done }' "$table" > "$table.damaged" ;;
    *)
        echo "power_breakdown.sh: kind $kind is neither sum nor cell"
        exit 1 ;;
esac

# A negated command can't stop the script under set -e, so the test is spelt out
if cmp -s "$table" "$table.damaged"; then
    echo "power_breakdown.sh: nothing changed in $table"
    rm "$table.damaged"
    exit 1
fi
mv "$table.damaged" "$table"
