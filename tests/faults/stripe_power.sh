#!/usr/bin/env bash
#------------------------------------------------------------------------------
# stripe_power.sh
# Release 1.4 partition RTL with a held copy or bank broken
#------------------------------------------------------------------------------
# Deliberate test bug: planted in a copy of release 1.4's sources, where the
# lockstep against release 1.3 or one of the patch's assertions must fail.
# Arguments: the copy's folder, which holds rtl/, and the kind.
#   row_stale  the row buffer's held words never load (row_read at 0)
#   row_bist   the row buffer's held words miss the BIST reads
#   row_reset  the row buffer's read marks are cleared by the reset
#   bin_stale  the histogram's held bin never loads (bin_fetch at 0)
#   bin_bist   the histogram's held bin misses the BIST reads
#   bin_reset  the histogram's read mark is cleared by the reset
#   bin_test   the histogram's clock gate has its test enable tied low
#   bank_late  each window bank loads one cycle after its step
#   bank_group each window bank loads on the next group's steps
#   bank_rgb   each entry takes its colour from the next group's bank
#   pixel_late the pixel data register loads one cycle after the beat
# The RTL has no scan chains, so bin_test is seen only in a netlist's shift.
set -euo pipefail

cd "$(dirname "$0")/../.."
folder=${1:?source folder}
kind=${2:?kind}
python3 - "$folder/rtl" "$kind" <<'PYTHON'
import sys
from pathlib import Path

rtl, kind = sys.argv[1:]

# File, text that must occur exactly once, its replacement
MUTANTS = {
    "row_stale": ("dre_rowbuf.sv", "row_read <= macro_read;", "row_read <= '0;"),
    "row_bist": ("dre_rowbuf.sv",
                 "assign macro_read[m] = sram_bist_en ? (sram_bist_access & sram_bist_read) : (macro_enable[m] & macro_ren[m]);",
                 "assign macro_read[m] = macro_enable[m] & macro_ren[m];"),
    "bin_stale": ("dre_hist.sv", "bin_fetch <= port_a_read;", "bin_fetch <= 1'b0;"),
    "bin_bist": ("dre_hist.sv", "assign port_a_read = sram_bist_en ? sram_bist_read : port_a_enable;",
                 "assign port_a_read = port_a_enable;"),
    "row_reset": ("dre_rowbuf.sv", "  always_ff @(posedge clk) begin\n    row_read <= macro_read;\n",
                  "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n)\n      row_read <= '0;\n"
                  "    else\n      row_read <= macro_read;\n"),
    "bin_reset": ("dre_hist.sv", "  always_ff @(posedge clk) begin\n    bin_fetch <= port_a_read;\n",
                  "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n)\n      bin_fetch <= 1'b0;\n"
                  "    else\n      bin_fetch <= port_a_read;\n"),
    "bin_test": ("dre_hist.sv", "    .en      (bin_fetch),\n    .test_en (scan_en),",
                 "    .en      (bin_fetch),\n    .test_en (1'b0),"),
    "bank_late": ("dre_window.sv", "      .en      (bank_load[b]),",
                  "      .en      (bank_late[b]),"),
    "bank_group": ("dre_window.sv", "assign bank_load[b] = |target_hot[b*BANK_SIZE +: BANK_SIZE];",
                   "assign bank_load[b] = |target_hot[((b + 1) % BANKS)*BANK_SIZE +: BANK_SIZE];"),
    "bank_rgb": ("dre_window.sv", "      rgb  <= bank_rgb[k / BANK_SIZE];",
                 "      rgb  <= bank_rgb[(k / BANK_SIZE + 1) % BANKS];"),
    "pixel_late": ("dre_stripe.sv", "    .en      (in_valid),", "    .en      (in_valid_q),"),
}

# The late bank's enable, registered beside the others
EXTRA = {
    "bank_late": ("dre_window.sv", "  logic [BANKS-1:0] bank_clk;\n",
                  "  logic [BANKS-1:0] bank_clk;\n  logic [BANKS-1:0] bank_late;\n\n"
                  "  always_ff @(posedge clk)\n    bank_late <= bank_load;\n\n"),
}

if kind not in MUTANTS:
    sys.exit(f"kind {kind} is none of {' '.join(MUTANTS)}")

for name, old, new in [MUTANTS[kind]] + ([EXTRA[kind]] if kind in EXTRA else []):
    path = Path(rtl) / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"{name}: '{old.strip()}' found {text.count(old)} times, not once")
    path.write_text(text.replace(old, new))
    print(f"{name}: {old.strip()!r} now {new.strip()!r}")
PYTHON
