#!/usr/bin/env bash
#------------------------------------------------------------------------------
# ci.sh
# Landing checks: sign-off's function group, flow to placement, own checks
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

step lock              signoff lock
step model             make model
step stripe-cases      make stripe-cases
step units             make units
step function-stripe   signoff run signoff/dre_stripe.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_dre_stripe
step function-top      signoff run signoff/dre_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_dre_top
step simulator         make bench-simulator

# Release 1.1's patched sources, with the model's tests
step eco-source        make eco-source
step eco-model         make eco-model
step eco-lockstep      make eco-lockstep
step function-eco      signoff run signoff/dre_top_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_dre_top_eco

# Release 1.2's sign-off configurations read the same patched sources
step design-r12        signoff run signoff/dre_stripe_r12.toml --only lock,design --out build/ci/signoff_dre_stripe_r12
step design-top-r12    signoff run signoff/dre_top_r12.toml --only lock,design --out build/ci/signoff_dre_top_r12

# Release 1.3's second patch, applied after release 1.1's
step r13-source        make r13-source
step r13-lockstep      make r13-lockstep
step function-r13      signoff run signoff/dre_top_r13.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_dre_top_r13

# Release 1.4's third patch, in lockstep with release 1.3 at both levels
step r14-source        make r14-source
step r14-lockstep      make r14-lockstep-stripe
step r14-lockstep-top  make r14-lockstep-top
step r14-faults        make r14-lockstep-faults
step function-r14      signoff run signoff/dre_stripe_r14.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_dre_stripe_r14
step function-top-r14  signoff run signoff/dre_top_r14.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_dre_top_r14

#------------------------------------------------------------------------------
# Flow of release 1.2 through placement of both levels
#------------------------------------------------------------------------------

# The top is placed on the views of the routed partition, which takes about a
# minute to route. The placed-design check's case runs on release 1.0's
# placed partition.
step place-stripe      make r12-place-dre_stripe
step placed-stripe     make r12-placed-dre_stripe
step placed-cases      make placed-cases
step placed-cases-r12  make r12-placed-cases
step equiv-stripe      make r12-equiv-dre_stripe
step floorplan-stripe  make r12-check-dre_stripe
step floorplan-cases   make check-cases
step spares-stripe     make r12-spares-placed-dre_stripe
step early-stripe      make r12-early-dre_stripe
step place-top         make r12-place-dre_top
step placed-top        make r12-placed-dre_top
step floorplan-top     make r12-check-dre_top
step spares-top        make r12-spares-placed-dre_top
step early-top         make r12-early-dre_top

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
