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

#------------------------------------------------------------------------------
# Flow through placement of both levels
#------------------------------------------------------------------------------

# The top is placed on the views of the routed partition, which takes about a
# minute to route.
step place-stripe      make place-dre_stripe
step placed-stripe     make placed-dre_stripe
step placed-cases      make placed-cases
step equiv-stripe      make equiv-dre_stripe
step floorplan-stripe  make check-dre_stripe
step floorplan-cases   make check-cases
step early-stripe      make early-dre_stripe
step place-top         make place-dre_top
step placed-top        make placed-dre_top
step floorplan-top     make check-dre_top
step early-top         make early-dre_top

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
