#!/usr/bin/env bash
#------------------------------------------------------------------------------
# gate_reset.sh
# Four-state reset simulations of the routed netlists
#------------------------------------------------------------------------------
# Inputs may be replaced through the environment, so that a damaged copy can
# be checked in place of a build output. TOP_FINAL and STRIPE_FINAL name
# another release's final folders and TOP_SOURCE the root that holds its
# benches. REFERENCE_NETLIST is the top whose registers the bench already
# watches at the outputs. SEEDS lists the seeds of the runs with drawn offsets
# from a drawn start state, UNKNOWN_SEEDS those with drawn offsets from an
# unknown one. SPARES_USED is the spare use table of a metal-only change,
# whose spare registers must be watched.
set -uo pipefail

cd "$(dirname "$0")/.."
out=${OUT:-build/gatesim/reset}
top_final=${TOP_FINAL:-build/dre_top/final}
stripe_final=${STRIPE_FINAL:-build/dre_stripe/final}
benches=${TOP_SOURCE:-.}/tb
benches=${benches#./}
top_netlist=${TOP_NETLIST:-$top_final/dre_top.v}
stripe_netlist=${STRIPE_NETLIST:-$stripe_final/dre_stripe.v}
reference_netlist=${REFERENCE_NETLIST:-build/dre_top/final/dre_top.v}
bus_master=$benches/dre_ahb_master.sv
bench=${BENCH:-$benches/gate/dre_gate_reset_tb.sv}
used=${SPARES_USED:-}
seeds=${SEEDS:-1 2 3 4 5 6}
unknown_seeds=${UNKNOWN_SEEDS:-7 8}

fail() {
    echo "reset-xcheck FAIL $1"
    exit 1
}

for file in "$top_netlist" "$stripe_netlist" "$bus_master" "$bench" ${used:+"$used"}; do
    [ -s "$file" ] || fail "missing input $file"
done
for seed in $seeds $unknown_seeds; do
    [[ $seed =~ ^[1-9][0-9]*$ ]] || fail "seed '$seed' is not a positive number"
done
mkdir -p "$out"
rm -f "$out"/reset_seed*.log "$out/dre_gate_reset_probe.sv" "$out/reset_probed.txt"

# Registers that another top adds to release 1.0's need not reach an output
# that the bench samples, so each is watched at its own reset pins
sources="$top_netlist $stripe_netlist $bus_master $bench"
judged=()
if [ ! "$top_netlist" -ef "$reference_netlist" ]; then
    [ -s "$reference_netlist" ] || fail "missing input $reference_netlist"
    python3 scripts/gate_reset.py probe "$top_netlist" "$reference_netlist" "$out/dre_gate_reset_probe.sv" \
        "$out/reset_probed.txt" ${used:+"$used"} || exit 1
    if [ -s "$out/reset_probed.txt" ]; then
        sources+=" $out/dre_gate_reset_probe.sv"
        judged=(--probed "$out/reset_probed.txt")
    fi
elif [ -n "$used" ]; then
    fail "SPARES_USED given, but $top_netlist is the reference netlist, so no register is probed"
fi
[ -z "$used" ] || judged+=(--used "$used")

# Seed 0 has the fixed offsets and every flop unknown at the start; the other
# seeds draw the offsets, and with a drawn start every flop and latch too
runs="0:unknown"
for seed in $seeds; do
    runs+=" $seed:random:$seed"
done
for seed in $unknown_seeds; do
    runs+=" $seed:unknown"
done
logs=()
for run in $runs; do
    seed=${run%%:*}
    start=${run#*:}
    log=$out/reset_seed$seed.log
    began=$(date +%s)
    timeout 600 tools/gatesim.sh "$out" "$sources" dre_gate_reset_tb "+seed=$seed +start=$start" "$start" > "$log" 2>&1
    status=$?
    echo "seed $seed, start $start: exit $status after $(( $(date +%s) - began )) s, log $log"
    [ "$status" -eq 0 ] || fail "seed $seed: simulation exit $status (log $log)"
    logs+=("$log")
done

python3 scripts/gate_reset.py "${judged[@]}" "${logs[@]}" > "$out/reset_report.txt" 2>&1
status=$?
cat "$out/reset_report.txt"

# A parser that ends without its summary line is a failure too
if ! grep -qE '^reset-xcheck (PASS|FAIL)' "$out/reset_report.txt"; then
    echo "reset-xcheck FAIL no result from the parser (exit $status)"
    exit 1
fi
[ "$status" -eq 0 ] && grep -q '^reset-xcheck PASS' "$out/reset_report.txt"
