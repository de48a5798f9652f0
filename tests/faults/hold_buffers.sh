#!/usr/bin/env bash
#------------------------------------------------------------------------------
# hold_buffers.sh
# Partition layout with every buffer turned into a delay cell
#------------------------------------------------------------------------------
# Deliberate test bug: sign-off plants this in a copy of the project, where the
# routed check's hold-cell rule must fail.
set -euo pipefail

def=${1:-build/dre_stripe/final}/dre_stripe.def
sed -i -E 's/^(    - [^ ]+ )sg13g2_buf_[0-9]+ /\1sg13g2_dlygate4sd3_1 /' "$def"
grep -q sg13g2_dlygate4sd3_1 "$def"
