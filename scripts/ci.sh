#!/usr/bin/env bash
#------------------------------------------------------------------------------
# ci.sh
# Landing checks: function groups and locksteps, flow to placement
#------------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# One step: name, command. Its log is build/ci/NAME.log.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        printf 'PASS  %-22s %4d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        printf 'FAIL  %-22s %4d s\n' "$name" $((SECONDS - start))
        tail -n 15 "build/ci/$name.log" | sed 's/^/      /'
    fi
}

#------------------------------------------------------------------------------
# Sources
#------------------------------------------------------------------------------

# What a landing can change. Releases 1.0 to 1.3 are held by signoff lock
# (their sources, patches, model, cases and benches) and by the hash
# comparison in make signoff and signoff-1.5; their function checks and
# locksteps run in make signoff-1.0 to signoff-1.3, and release 1.5's, whose
# sources and layouts are release 1.3's, in make signoff-1.5.
step lock              signoff lock
step model             make model
step stripe-cases      make stripe-cases
step units             make units
step simulator         make bench-simulator

# The patched model's tests: release 1.1's patch is the only one that changes
# the model, which releases 1.3 and 1.4 keep
step eco-source        make eco-source
step eco-model         make eco-model

# Release 1.4's third patch, in lockstep with release 1.3 at both levels
step r14-source        make r14-source
step r14-lockstep      make r14-lockstep-stripe
step r14-lockstep-top  make r14-lockstep-top
step r14-faults        make r14-lockstep-faults
step function-r14      signoff run signoff/dre_stripe_r14.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_dre_stripe_r14
step function-top-r14  signoff run signoff/dre_top_r14.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_dre_top_r14

#------------------------------------------------------------------------------
# Flow of release 1.2's partition
#------------------------------------------------------------------------------

# Release 1.4's partition and release 1.6's start from release 1.2's routed
# partition. The placed-design check's case runs on release 1.0's placed
# partition.
step place-stripe      make r12-place-dre_stripe
step placed-stripe     make r12-placed-dre_stripe
step placed-cases      make placed-cases
step placed-cases-r12  make r12-placed-cases
step equiv-stripe      make r12-equiv-dre_stripe
step floorplan-stripe  make r12-check-dre_stripe
step floorplan-cases   make check-cases
step spares-stripe     make r12-spares-placed-dre_stripe
step early-stripe      make r12-early-dre_stripe
step route-stripe      make r12-route-dre_stripe

#------------------------------------------------------------------------------
# Flow of release 1.4's partition through placement
#------------------------------------------------------------------------------

# Its seed, keep-outs and spare wires read release 1.2's routed partition.
# Its routing, the finish stage that takes the keep-outs off, and its views
# run only in make signoff-1.4.
step r14-place         make r14-place
step r14-placed        make r14-placed-dre_stripe
step r14-equiv         make r14-equiv-dre_stripe
step r14-floorplan     make r14-check-dre_stripe
step r14-spares        make r14-spares-placed-dre_stripe
step r14-early         make r14-early-dre_stripe

#------------------------------------------------------------------------------
# Release 1.6: the framing repair, both levels laid out anew
#------------------------------------------------------------------------------

# The patched sources' function groups at both levels, then the flow through
# placement of the partition and, on the routed partition's views, of the top
step r16-source        make r16-source
step function-r16      signoff run signoff/dre_stripe_r16.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_dre_stripe_r16
step function-top-r16  signoff run signoff/dre_top_r16.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_dre_top_r16
step r16-place         make r16-place-dre_stripe
step r16-placed        make r16-placed-dre_stripe
step r16-equiv         make r16-equiv-dre_stripe
step r16-floorplan     make r16-check-dre_stripe
step r16-spares        make r16-spares-placed-dre_stripe
step r16-early         make r16-early-dre_stripe
step r16-place-top     make r16-place-dre_top
step r16-placed-top    make r16-placed-dre_top
step r16-floorplan-top make r16-check-dre_top
step r16-spares-top    make r16-spares-placed-dre_top
step r16-early-top     make r16-early-dre_top

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
