#!/usr/bin/env bash
#------------------------------------------------------------------------------
# abstract.sh
# Partition abstract with one pin moved
#------------------------------------------------------------------------------
# Deliberate test bug: sign-off plants this in a copy of the project, where
# the first signal pin of the new abstract sits one track higher than in the
# kept abstract, so the abstract comparison must fail. Argument: the LEF.
set -euo pipefail

cd "$(dirname "$0")/../.."
lef=${1:-build/r14/dre_stripe/views/dre_stripe.lef}

awk '
    /^  PIN / && !moved { inside = 1 }
    inside && /^ *RECT / {
        $3 += 0.84
        $5 += 0.84
        $0 = "        " $0
        inside = 0
        moved = 1
    }
    { print }
    END { if (!moved) exit 1 }
' "$lef" > "$lef.moved"
mv "$lef.moved" "$lef"
