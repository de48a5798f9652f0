#!/usr/bin/env bash
#------------------------------------------------------------------------------
# lockstep_log.sh
# Passing lockstep log damaged as a failed run's
#------------------------------------------------------------------------------
# Deliberate test bug: the lockstep verdict must fail on the damaged log.
# Arguments: the lockstep folder, the run, the kind, and for "assertion" a
# failed assertion's line from another log.
#   missing    the log is gone
#   no_bench   the bench verdict is gone, as from a run cut short
#   bench_fail the bench verdict is BENCH FAIL
#   no_verdict the lockstep verdict is gone
#   assertion  the given line is added at the top
#   exit       the simulator's exit code is 1
set -euo pipefail

folder=${1:?lockstep folder}
run=${2:?run}
kind=${3:?kind}
log=$folder/$run.log
grep -q '^LOCKSTEP PASS' "$log" || { echo "$log is no passing run"; exit 1; }

case $kind in
    missing)    rm "$log" ;;
    no_bench)   sed -i '/^BENCH /d' "$log" ;;
    bench_fail) sed -i 's/^BENCH PASS$/BENCH FAIL (1 errors)/' "$log" ;;
    no_verdict) sed -i '/^LOCKSTEP /d' "$log" ;;
    assertion)
        failure=${4:?failed assertion line}
        { echo "$failure"; cat "$log"; } > "$log.new"
        mv "$log.new" "$log"
        ;;
    exit)       echo 1 > "$folder/$run.rc" ;;
    *)          echo "kind $kind is none of missing no_bench bench_fail no_verdict assertion exit"; exit 1 ;;
esac
echo "damaged $run: $kind"
