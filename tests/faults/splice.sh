#!/usr/bin/env bash
#------------------------------------------------------------------------------
# splice.sh
# Own abstract with one obstruction outside the kept ones
#------------------------------------------------------------------------------
# Deliberate test bug: writes a copy of the layout's own abstract (first
# argument) to the second argument with one Metal2 obstruction added, 0.1 um
# wide and 1 um tall, inside the first area that the kept abstract (third
# argument) leaves free on Metal2, along its left edge. The top may route 0.21
# um from that edge, so the splice of the abstract comparison must fail.
set -euo pipefail

cd "$(dirname "$0")/../.."
own=${1:-build/r14/dre_stripe/views/dre_stripe_own.lef}
out=${2:-build/r14/own/splice_fault/dre_stripe_own.lef}
kept=${3:-build/r12/dre_stripe/views/dre_stripe.lef}
mkdir -p "$(dirname "$out")"

python3 - "$own" "$out" "$kept" <<'PYTHON'
import sys
sys.path.insert(0, 'scripts')
import abstract_compare
import klayout.db as db

own, out, kept = sys.argv[1:]
abstract = abstract_compare.read(kept)
width, height = (round(float(value) * 1000) for value in abstract['header']['SIZE'].replace('BY', ' ').split())
free = db.Region(db.Box(0, 0, width, height)) - abstract['obs']['Metal2']
box = next(free.each()).bbox()
rect = f'        RECT  {box.left / 1000:.3f} {box.bottom / 1000:.3f} {(box.left + 100) / 1000:.3f} {(box.bottom + 1000) / 1000:.3f} ;\n'
lines = open(own).readlines()
for index, line in enumerate(lines):
    if line.split()[:1] == ['OBS']:
        lines[index + 1:index + 1] = ['      LAYER Metal2 ;\n', rect]
        break
else:
    sys.exit('splice.sh: no OBS in ' + own)
open(out, 'w').writelines(lines)
print('splice.sh: added Metal2 ' + rect.strip())
PYTHON
