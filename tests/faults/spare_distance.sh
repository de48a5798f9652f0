#!/usr/bin/env bash
#------------------------------------------------------------------------------
# spare_distance.sh
# Level layout with one spare cluster taken out
#------------------------------------------------------------------------------
# Deliberate test bug: sign-off plants this in a copy of the project, where
# the cells nearest the lost cluster lie beyond the distance limit, so the
# spare check must fail. Arguments: the level's final folder, then the block
# LEFs that its DEF needs (the partition's at the top).
set -euo pipefail

cd "$(dirname "$0")/../.."
final=${1:-build/r12/dre_stripe/final}
def=$final/$(basename "$(dirname "$final")").def

# The cluster is found by place, not by number: the one whose loss leaves a
# cell farthest from every other cluster, measured as the spare check does
cluster=$(PYTHONPATH=scripts python3 - "$def" "${@:2}" <<'EOF'
import sys

from def_reader import ReadError
from spare_check import DISTANCE_UM, KINDS, SPARE_NAME, read_inputs

try:
    masters, _, _, layout = read_inputs(sys.argv[1], sys.argv[2:])
except ReadError as error:
    sys.exit(f"spare_distance.sh: {error}")
um = 1.0 / layout.dbu

# Cluster centres
groups = {}
spares = set()
for component in layout.components.values():
    match = SPARE_NAME.fullmatch(component.name)
    if match and match[2] in KINDS:
        spares.add(component.name)
        if component.placed:
            groups.setdefault(match[1], []).append(component)
centres = {name: (sum(c.x for c in group) * um / len(group), sum(c.y for c in group) * um / len(group))
           for name, group in groups.items()}
if len(centres) < 2:
    sys.exit(f"spare_distance.sh: {len(centres)} placed spare clusters in {sys.argv[1]}")

# Worst distance with each cluster gone
worst = dict.fromkeys(centres, 0.0)
for component in layout.components.values():
    if component.name in spares or masters[component.master].is_block or not component.placed:
        continue
    x = component.x * um
    y = component.y * um
    (nearest, owner), (second, _) = sorted((abs(x - cx) + abs(y - cy), name)
                                           for name, (cx, cy) in centres.items())[:2]
    for name in worst:
        worst[name] = max(worst[name], second if name == owner else nearest)

cluster = max(sorted(worst), key=worst.get)
x, y = centres[cluster]
if worst[cluster] <= DISTANCE_UM:
    sys.exit(f"spare_distance.sh: no cluster's loss leaves a cell beyond {DISTANCE_UM:.0f} um "
             f"(at most {worst[cluster]:.1f} um, cluster {cluster})")
print(f"spare_distance.sh: cluster {cluster} at ({x:.1f} {y:.1f}) taken out, "
      f"which leaves a cell {worst[cluster]:.1f} um from the nearest other cluster", file=sys.stderr)
print(cluster)
EOF
)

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

# A negated command can't stop the script under set -e, so the test is spelt out
if grep -q "spare_${cluster}_" "$def"; then
    echo "spare_distance.sh: cluster $cluster still named in $def"
    exit 1
fi
