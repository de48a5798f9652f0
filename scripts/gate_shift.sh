#!/usr/bin/env bash
#------------------------------------------------------------------------------
# gate_shift.sh
# Scan shift simulation of the routed netlists
#------------------------------------------------------------------------------
# Inputs may be replaced through the environment, so that a damaged copy can
# be checked in place of a build output. TOP_FINAL and STRIPE_FINAL name
# another release's final folders and TOP_SOURCE the root that holds its
# benches. CHAIN_DOC names the folder of that release's committed chain
# lists, and STRIPE_CHAIN_DOC the partition's where it comes from another
# release.
set -uo pipefail

cd "$(dirname "$0")/.."
out=${OUT:-build/gatesim/shift}
top_final=${TOP_FINAL:-build/dre_top/final}
stripe_final=${STRIPE_FINAL:-build/dre_stripe/final}
benches=${TOP_SOURCE:-.}/tb
benches=${benches#./}
top_netlist=${TOP_NETLIST:-$top_final/dre_top.v}
stripe_netlist=${STRIPE_NETLIST:-$stripe_final/dre_stripe.v}
top_chains=${TOP_CHAINS:-$top_final/dre_top_chains.txt}
stripe_chains=${STRIPE_CHAINS:-$stripe_final/dre_stripe_chains.txt}
bench=${BENCH:-$benches/gate/dre_gate_shift_tb.sv}

fail() {
    echo "shift-sim FAIL $1"
    exit 1
}

# Inputs
for file in "$top_netlist" "$stripe_netlist" "$top_chains" "$stripe_chains" "$bench"; do
    [ -s "$file" ] || fail "missing input $file"
done

# Chain lists against the committed ones. doc/chains holds release 1.0's,
# so without CHAIN_DOC a level is compared only from its default folder.
compare_chains() {
    local level=$1 list=$2 folder=$3 doc=$4 committed
    if [ -n "$doc" ]; then
        committed=$doc/$level.txt
        [ -s "$committed" ] || fail "missing committed chain list $committed"
    elif [ -z "${TOP_CHAINS:-}${STRIPE_CHAINS:-}" ] && [ "$folder" = "build/$level/final" ]; then
        committed=doc/chains/$level.txt
    else
        echo "chain list $list not compared with a committed list (set CHAIN_DOC)"
        return
    fi
    cmp -s "$list" "$committed" || fail "$committed differs from $list"
    echo "chain list $list equals $committed"
}
compare_chains dre_top "$top_chains" "$top_final" "${CHAIN_DOC:-}"
compare_chains dre_stripe "$stripe_chains" "$stripe_final" "${STRIPE_CHAIN_DOC:-${CHAIN_DOC:-}}"

# Group of each chain and the longest chain, from the list; by default the
# longest chain is compared over 600 shifts
plan=$(python3 scripts/gate_shift.py plan "$top_chains")
read -r groups longest <<< "$plan"
[[ ${groups:-} =~ ^[0-9]+$ && ${longest:-} =~ ^[0-9]+$ ]] || fail "no groups from $top_chains ($plan)"
shifts=${SHIFTS:-$(( longest + 600 ))}

# Simulation
mkdir -p "$out"
rm -f "$out/shift_dump.txt"
start=$(date +%s)
timeout 900 tools/gatesim.sh "$out" "$top_netlist $stripe_netlist $bench" dre_gate_shift_tb \
    "+shifts=$shifts +groups=$groups +dump=$out/shift_dump.txt" > "$out/shift.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
echo "simulation: exit $status after $seconds s, log $out/shift.log"
[ "$status" -eq 0 ] || fail "simulation exit $status (log $out/shift.log)"
grep -q '^SHIFT BENCH END' "$out/shift.log" || fail "simulation did not reach its end (log $out/shift.log)"

# Chains against their lists
python3 scripts/gate_shift.py "$top_chains" "$stripe_chains" "$out/shift_dump.txt" > "$out/shift_report.txt" 2>&1
status=$?
cat "$out/shift_report.txt"

# A parser that ends without its summary line is a failure too
if ! grep -qE '^shift-sim (PASS|FAIL)' "$out/shift_report.txt"; then
    echo "shift-sim FAIL no result from the parser (exit $status)"
    exit 1
fi
[ "$status" -eq 0 ] && grep -q '^shift-sim PASS' "$out/shift_report.txt"
