#!/usr/bin/env bash
#------------------------------------------------------------------------------
# gate_bist.sh
# Memory BIST simulation of the routed netlists
#------------------------------------------------------------------------------
# Inputs may be replaced through the environment, so that a damaged copy can
# be checked in place of a build output. TOP_FINAL and STRIPE_FINAL name
# another release's final folders and TOP_SOURCE the root that holds its
# benches.
set -uo pipefail

cd "$(dirname "$0")/.."
out=${OUT:-build/gatesim/bist}
top_final=${TOP_FINAL:-build/dre_top/final}
stripe_final=${STRIPE_FINAL:-build/dre_stripe/final}
benches=${TOP_SOURCE:-.}/tb
benches=${benches#./}
top_netlist=${TOP_NETLIST:-$top_final/dre_top.v}
stripe_netlist=${STRIPE_NETLIST:-$stripe_final/dre_stripe.v}
bench=${BENCH:-$benches/gate/dre_gate_bist_tb.sv}
bus_master=$benches/dre_ahb_master.sv

fail() {
    echo "bist-sim FAIL $1"
    exit 1
}

for file in "$top_netlist" "$stripe_netlist" "$bench" "$bus_master"; do
    [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$out"
rm -f "$out/bist.log" "$out/dre_gate_bist_srams.sv"

# SRAM memory paths from the netlists
python3 scripts/gate_bist.py map "$top_netlist" "$stripe_netlist" "$out/dre_gate_bist_srams.sv" || exit 1

# Two good runs and one fault run for each SRAM, in one simulation
start=$(date +%s)
timeout 900 tools/gatesim.sh "$out" "$top_netlist $stripe_netlist $bus_master $out/dre_gate_bist_srams.sv $bench" \
    dre_gate_bist_tb "" > "$out/bist.log" 2>&1
status=$?
echo "simulation: exit $status after $(( $(date +%s) - start )) s, log $out/bist.log"
[ "$status" -eq 0 ] || fail "simulation exit $status (log $out/bist.log)"

python3 scripts/gate_bist.py judge "$out/bist.log" > "$out/bist_report.txt" 2>&1
status=$?
cat "$out/bist_report.txt"

# A parser that ends without its summary line is a failure too
if ! grep -qE '^bist-sim (PASS|FAIL)' "$out/bist_report.txt"; then
    echo "bist-sim FAIL no result from the parser (exit $status)"
    exit 1
fi
[ "$status" -eq 0 ] && grep -q '^bist-sim PASS' "$out/bist_report.txt"
