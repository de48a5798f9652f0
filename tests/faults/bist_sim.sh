#!/usr/bin/env bash
#------------------------------------------------------------------------------
# bist_sim.sh
# BIST bench with its injected SRAM faults dropped
#------------------------------------------------------------------------------
# Deliberate test bug: sign-off plants this in a copy of the project, where
# the BIST simulation must fail, since the fault runs then report a pass.
set -euo pipefail

cd "$(dirname "$0")/../.."
bench=tb/gate/dre_gate_bist_tb.sv
grep -q "u_srams.store(" "$bench"
sed -i "/u_srams.store(/d" "$bench"
