#!/usr/bin/env bash
#------------------------------------------------------------------------------
# shift_ir.sh
# Partition fed at one pin strap per rail
#------------------------------------------------------------------------------
# Deliberate test bug: sign-off plants this in a copy of the project, where
# the partition's DEF keeps the first pin strap of each rail and loses the
# other eight, so the shift case's drop must exceed the partition's share.
set -euo pipefail

cd "$(dirname "$0")/../.."
def=${1:-build/dre_stripe/final}/dre_stripe.def

# Keep the first three TopMetal1 shapes (one strap and its two end pieces)
awk '
    /^PINS/                         { pins = 1 }
    /^END PINS/                     { pins = 0 }
    pins && /^    - (VDD|VSS) /     { supply = 1; kept = 0 }
    pins && supply && /LAYER TopMetal1/ {
        if (kept++ >= 3) next
    }
    pins && /;$/                    { supply = 0 }
    { print }
' "$def" > "$def.damaged"
mv "$def.damaged" "$def"
[ "$(grep -c 'LAYER TopMetal1' "$def")" -lt 51 ]
