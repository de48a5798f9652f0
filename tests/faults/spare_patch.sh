#!/usr/bin/env bash
#------------------------------------------------------------------------------
# spare_patch.sh
# Spare mapping with the IRQ_ENABLE[4] multiplexer's inputs swapped
#------------------------------------------------------------------------------
# Deliberate test bug: sign-off plants this in a copy of the project, where
# the mapping's check against the new netlist must fail.
set -euo pipefail

cd "$(dirname "$0")/../.."
script=scripts/spare_patch.py
good='{"A0": "enable", "A1": "write_data_4", "S": "enable_write"}'
bad='{"A0": "write_data_4", "A1": "enable", "S": "enable_write"}'
grep -qF "$good" "$script"
sed -i "s/$good/$bad/" "$script"
if grep -qF "$good" "$script"; then
    echo "spare_patch.sh: the multiplexer's inputs were not swapped"
    exit 1
fi
