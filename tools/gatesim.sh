#!/usr/bin/env bash
#------------------------------------------------------------------------------
# gatesim.sh
# One Poppy run of a bench on the routed netlists
#------------------------------------------------------------------------------
# Arguments: build folder, sources (one word), bench top, plusargs (one word),
# start state (unknown, the default, or random:SEED)
set -euo pipefail

folder=$1
read -r -a sources <<< "$2"
top=$3
read -r -a plusargs <<< "${4:-}"

# A random start draws every flop and latch of the cell models at 0 or 1,
# and the run stays in four states
start_state=${5:-unknown}
if [[ $start_state =~ ^random:[0-9]+$ ]]; then
    start=(-initreg "$start_state")
elif [ "$start_state" = unknown ]; then
    start=()
else
    echo "gatesim: start state $start_state is neither unknown nor random:SEED" >&2
    exit 2
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$folder"

# The kit's flops switch Q in the time step of their clock edge, so behind
# a zero-delay clock tree a flop's sample could depend on event order. A
# run-time copy of the models gives every flop output 100 ps.
awk '
    /^module sg13g2_s?df/ { flop = 1 }
    /^endmodule/          { flop = 0 }
    flop && /^[ \t]*buf \(Q(_N)?, / { sub(/buf \(/, "buf #(0.1) (") }
    { print }
' "$cells/sg13g2_stdcell.v" > "$folder/sg13g2_stdcell_q_delay.v"
count=$(grep -c 'buf #(0.1) (Q' "$folder/sg13g2_stdcell_q_delay.v" || true)
if [ "$count" -lt 10 ]; then
    echo "gatesim: flop delay not applied to the cell models ($count outputs)" >&2
    exit 2
fi

list=$folder/$top.f
{
    echo "+define+FUNCTIONAL"
    echo "-v $folder/sg13g2_stdcell_q_delay.v"
    echo "-v $cells/sg13g2_udp.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    printf '%s\n' "${sources[@]}"
} > "$list"

poppy sim -f "$list" --top "$top" -nospecify --threads 4 --build-threads 4 "${start[@]}" "${plusargs[@]}"
