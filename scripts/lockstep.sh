#!/usr/bin/env bash
#------------------------------------------------------------------------------
# lockstep.sh
# Release 1.3 against a patched source under a locked bench
#------------------------------------------------------------------------------
# Arguments: level (dre_stripe or dre_top), patched source folder, output
# folder, then the bench runs. REFERENCE names release 1.3's source folder.
set -euo pipefail

cd "$(dirname "$0")/.."
level=$1
patched=$2
out=$3
shift 3
reference=${REFERENCE:-build/r13/source}
jobs=${JOBS:-4}

case $level in
    dre_stripe)
        bench=dre_stripe_tb
        clocks=(clk)
        # The bench's model reads the constants package by its own name
        bench_files="$patched/rtl/dre_pkg.sv $patched/tb/stripe/dre_stripe_model_pkg.sv $patched/tb/stripe/dre_stripe_tb.sv"
        plusargs=""
        ;;
    dre_top)
        bench=dre_tb
        clocks=(pix_clk hclk test_clk)
        bench_files="$patched/tb/dre_ahb_master.sv $patched/tb/dre_video_source.sv $patched/tb/dre_tb.sv"
        plusargs="+cases=$patched/tests/cases/"
        ;;
    *)
        echo "lockstep: level $level is neither dre_stripe nor dre_top" >&2
        exit 1
        ;;
esac

rm -rf "$out"
mkdir -p "$out"
python3 scripts/lockstep_pair.py --top "$level" \
    --reference "$reference/rtl" r13_ 1.3 --patched "$patched/rtl" r14_ 1.4 \
    --may-differ dre_stripe.sv dre_rowbuf.sv dre_hist.sv dre_window.sv \
    --clock "${clocks[@]}" --out "$out/pair" > "$out/pair.log"
sources="$(tr '\n' ' ' < "$out/pair/files.f") $bench_files"

# Each run in a folder of its own, with its log, exit code and seconds. The
# runs go side by side on one thread each.
run_one() {
    local run=$1 start status
    start=$EPOCHREALTIME
    status=0
    timeout 600 tools/simulate.sh "$out/$run" "$sources" "$bench" "+test=$run $plusargs" > "$out/$run.log" 2>&1 || status=$?
    echo "$status" > "$out/$run.rc"
    awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f\n", end - start }' > "$out/$run.seconds"
}
export -f run_one
export out sources bench plusargs SIMULATE_THREADS=1
printf '%s\n' "$@" | xargs -P "$jobs" -I RUN bash -c 'run_one RUN'
