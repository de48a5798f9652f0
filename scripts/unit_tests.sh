#!/usr/bin/env bash
#------------------------------------------------------------------------------
# unit_tests.sh
# Builds and runs every unit bench with Verilator
#------------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/unit
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
)
rtl=(rtl/dre_pkg.sv $(ls rtl/*.sv | grep -v dre_pkg.sv))

# One bench: build, run, keep the log
run_one() {
    local bench=$1
    local name
    name=$(basename "$bench" .sv)
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 2 \
        --top-module "$name" -Mdir "$out/$name" -o sim \
        "${rtl[@]}" "${models[@]}" "$bench" > "$out/$name.build.log" 2>&1 || { echo "FAIL  $name (build)"; return 1; }
    timeout 300 "$out/$name/sim" > "$out/$name.log" 2>&1
    if grep -q "^BENCH PASS" "$out/$name.log" && ! grep -q "BENCH FAIL" "$out/$name.log"; then
        echo "PASS  $name"
    else
        echo "FAIL  $name"
        tail -n 5 "$out/$name.log"
        return 1
    fi
}

# Four at a time
export -f run_one
export out
passed=0
failed=0
while read -r line; do
    echo "$line"
    case $line in
        PASS*) passed=$((passed + 1)) ;;
        FAIL*) failed=$((failed + 1)) ;;
    esac
done < <(printf '%s\n' tests/unit/*_tb.sv | RTL="${rtl[*]}" MODELS="${models[*]}" \
    xargs -P 4 -I{} bash -c 'rtl=($RTL); models=($MODELS); run_one {}')

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
