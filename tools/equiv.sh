#!/usr/bin/env bash
#------------------------------------------------------------------------------
# equiv.sh
# eqcheck of a level's netlist against its RTL
#------------------------------------------------------------------------------
# Arguments: level, netlist, work folder, then the RTL sources. eqcheck wants
# its inputs one folder below a real working folder, not through a link.
set -euo pipefail

level=$1
netlist=$(realpath "$2")
work=$(realpath -m "$3")
shift 3
sources=("$@")

cells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=("$cells" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib")
root=$(pwd)

rm -rf "$work"
mkdir -p "$work/in"

# Reference without the scan outputs, netlist with them made internal
gatesyn ref --top "$level" $(printf -- '--lib %s ' "${libs[@]}") \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" --remove-port scan_out \
    "${sources[@]/#/$root/}" > "$work/ref.log" 2>&1
python3 scripts/strip_ports.py "$netlist" "$work/in/net.v" "$level" scan_out

# Scan and test mode held off: scan is compared in functional mode only
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "budget_wall_s: 1200"
    echo "threads: 4"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" run.log | tail -n 1
exit $status
