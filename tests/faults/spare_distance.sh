#!/usr/bin/env bash
#------------------------------------------------------------------------------
# spare_distance.sh
# Level layout with one spare cluster taken out
#------------------------------------------------------------------------------
# Deliberate test bug: sign-off plants this in a copy of the project, where
# the cells of the lost cluster's tile lie beyond the distance limit, so the
# spare check must fail. Arguments: the level's final folder and the cluster.
set -euo pipefail

cd "$(dirname "$0")/../.."
final=${1:-build/r12/dre_stripe/final}
cluster=${2:-00}
def=$final/$(basename "$(dirname "$final")").def
grep -q "^ *- spare_${cluster}_" "$def"

# Components and tie nets of the cluster, and any connection to them
awk -v prefix="spare_${cluster}_" -v counts="$def.counts" '
    /^COMPONENTS [0-9]+ ;/ { section = "components" }
    /^NETS [0-9]+ ;/       { section = "nets" }
    /^END (COMPONENTS|NETS)$/ { section = "" }
    section != "" && !dropping && $1 == "-" && index($2, prefix) == 1 {
        dropping = 1
        dropped[section]++
    }
    dropping {
        if ($NF == ";") dropping = 0
        next
    }
    section == "nets" {
        gsub("\\( " prefix "[^ ]+ [^ ]+ \\) ?", "")
    }
    { print }
    END { print dropped["components"] + 0, dropped["nets"] + 0 > counts }
' "$def" > "$def.damaged"

read -r components nets < "$def.counts"
awk -v components="$components" -v nets="$nets" '
    /^COMPONENTS [0-9]+ ;$/ { $2 -= components }
    /^NETS [0-9]+ ;$/       { $2 -= nets }
    { print }
' "$def.damaged" > "$def"
rm "$def.damaged" "$def.counts"
[ "$components" -gt 0 ]
! grep -q "spare_${cluster}_" "$def"
