#!/usr/bin/env bash
#------------------------------------------------------------------------------
# simulate.sh
# One Poppy run of a bench with the kit's models
#------------------------------------------------------------------------------
# Arguments: build folder, sources (one word), bench top, plusargs (one word).
# SIMULATE_THREADS caps the threads of a run (4 unless given).
set -euo pipefail

folder=$1
read -r -a sources <<< "$2"
top=$3
read -r -a plusargs <<< "$4"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$folder"
list=$folder/$top.f
{
    echo "+define+FUNCTIONAL"
    echo "-v $cells/sg13g2_stdcell.v"
    echo "-v $cells/sg13g2_udp.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    printf '%s\n' "${sources[@]}"
} > "$list"

threads=${SIMULATE_THREADS:-4}
poppy sim -f "$list" --top "$top" --threads "$threads" --build-threads "$threads" "${plusargs[@]}"
