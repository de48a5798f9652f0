#!/usr/bin/env bash
#------------------------------------------------------------------------------
# release_hashes.sh
# Release 1.0's table with one digit of the top's GDS checksum changed
#------------------------------------------------------------------------------
# Deliberate test bug: sign-off plants this in a copy of the project, where the
# release hash check must fail on build/handoff/dre_top/dre_top.gds.
set -euo pipefail

cd "$(dirname "$0")/../.."
doc=doc/handoff.rst

# The fourth cell of the row whose file is dre_top.gds
awk '
    /^   \* - / { cell = 0 }
    /^   [* ] - / { cell++ }
    cell == 2 { file = $0 }
    cell == 4 && file == "     - ``dre_top.gds``" && !done {
        digit = substr($0, 10, 1)
        $0 = substr($0, 1, 9) (digit == "0" ? "1" : "0") substr($0, 11)
        done = 1
    }
    { print }' "$doc" > "$doc.damaged"

# A negated command can't stop the script under set -e, so the test is spelt out
if cmp -s "$doc" "$doc.damaged"; then
    echo "release_hashes.sh: no dre_top.gds row in $doc"
    exit 1
fi
mv "$doc.damaged" "$doc"
