# ------------------------------------------------------------------------------
# dre_top_r16.toml
# Sign-off configuration of the release 1.6 top
# ------------------------------------------------------------------------------

include = "signoff/dre_top_r15.limits.toml"
design  = "designs/dre_top_r16.json"

# The 7.7 mm2 die takes the rule decks over an hour
patience = 4

[files]
synth = "build/r16/dre_top/synth/dre_top.v"
def   = "build/r16/dre_top/final/dre_top.def"
gds   = "build/r16/dre_top/final/dre_top.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/r15/dre_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/r15/dre_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/r15/dre_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/r15/dre_top/mbist.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "*"
input_ns  = [0.0, 2.8]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name     = "hresetn"
modes    = ["func", "mbist"]
input_ns = [0.0, 5.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift", "capture"]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "dre_stripe"
lef  = "build/r16/dre_stripe/views/dre_stripe.lef"
gds  = "build/r16/dre_stripe/final/dre_stripe.gds"
report = "build/signoff/dre_stripe_r16/report.json"
lib  = { slow = "build/r16/dre_stripe/views/dre_stripe_slow.lib", typical = "build/r16/dre_stripe/views/dre_stripe_typ.lib", fast = "build/r16/dre_stripe/views/dre_stripe_fast.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in the layout flow"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave has zero wait states and answers every transfer OKAY (the interface, section 3)"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word aligned, NONSEQ and SEQ are told from IDLE and BUSY by htrans[1] alone, and no register field lies above bit 25"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["mbist_start"]
reason = "asynchronous BIST start pin, two flops before its edge detector"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.event_toggle", "u_cfg_sync.last_late", "u_cfg_sync.last_skipped", "u_cfg_sync.request", "u_mbist.done", "u_mbist.fail", "u_mbist.result", "u_mbist.running", "u_regs.acknowledge", "u_regs.bist_start_toggle", "u_regs.snapshot_new"]
reason = "events cross as toggles, status as levels held for many cycles, and the copy handshake as request and acknowledge levels; the BIST result is held still from before done rises"

[[crossing]]
scheme = "synchroniser"
from   = ["u_solver.last_cut"]
reason = "STATUS[8] crosses as a level that changes at most once a frame, through two flops like STATUS[5:4]"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.snapshot"]
reason = "the snapshot is held still while the request is up, and the staging register loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from   = ["pix_rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer in the scan modes, where the tester holds pix_rst_n still while the group clocks run (the specification, section 6)"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
modes  = ["shift", "capture"]
reason = "in the scan modes the AHB registers run on the top's scan clock, and the tester holds hresetn still while the group clocks run (the specification, section 6)"

[[crossing]]
scheme = "reset"
from   = ["pix_rst_n"]
reason = "asynchronous assert, release through the two-flop synchronizer of dre_rst"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_cfg_sync.u_hresetn_sync.meta"]
reason = "the AHB reset reaches the pixel side only through its synchronizer, so the pixel side sees the other side's reset"

[[crossing]]
scheme = "reset"
from   = ["u_rst.u_release.q"]
reason = "the synchronized pixel reset reaches the hclk side only through its synchronizer"

# ------------------------------------------------------------------------------
# Own checks on bad inputs
# ------------------------------------------------------------------------------

[[fault]]
name    = "shift_simulation"
build   = "tests/faults/shift_sim.sh build/r16/dre_stripe/final"
command = "TOP_FINAL=build/r16/dre_top/final STRIPE_FINAL=build/r16/dre_stripe/final TOP_SOURCE=build/r16/source CHAIN_DOC=doc/chains/r16 scripts/gate_shift.sh"
says    = "shift-sim FAIL"
needs   = ["build/r16/dre_top/final/dre_top.v", "build/r16/dre_top/final/dre_top_chains.txt", "build/r16/dre_stripe/final/dre_stripe.v", "build/r16/dre_stripe/final/dre_stripe_chains.txt"]

[[fault]]
name    = "bist_simulation"
build   = "tests/faults/bist_sim.sh"
command = "TOP_FINAL=build/r16/dre_top/final STRIPE_FINAL=build/r16/dre_stripe/final scripts/gate_bist.sh"
says    = "bist-sim FAIL fault run"
needs   = ["build/r16/dre_top/final/dre_top.v", "build/r16/dre_stripe/final/dre_stripe.v"]

[[fault]]
name    = "reset_four_state"
build   = "tests/faults/reset_xcheck.sh build/r16/dre_top/final"
command = "TOP_FINAL=build/r16/dre_top/final STRIPE_FINAL=build/r16/dre_stripe/final TOP_SOURCE=build/r16/source scripts/gate_reset.sh"
says    = "mbist_done unknown in"
needs   = ["build/r16/dre_top/final/dre_top.v", "build/r16/dre_stripe/final/dre_stripe.v", "build/dre_top/final/dre_top.v"]

[[fault]]
name    = "flat_timing"
build   = "tests/faults/flat_timing.sh build/r16/dre_stripe/final"
command = "FLAT_PARTITION_DIR=build/r16/dre_stripe/final FLAT_PARTITION_SDC_DIR=constraints/r15/dre_stripe FLAT_TOP_DIR=build/r16/dre_top/final FLAT_TOP_SDC_DIR=constraints/r15/dre_top FLAT_PARTITION_VIEWS=build/r16/dre_stripe/views FLAT_MODES=func FLAT_CORNERS=slow python3 scripts/flat_timing.py"
says    = "flat/func_slow: setup slack -"
needs   = ["build/r16/dre_top/final/dre_top.v", "build/r16/dre_stripe/final/dre_stripe.v", "build/r16/dre_top/final/dre_top.spef", "build/r16/dre_stripe/final/dre_stripe.spef", "build/r16/dre_stripe/views/dre_stripe_slow.lib", "build/r16/dre_stripe/views/dre_stripe_typ.lib", "build/r16/dre_stripe/views/dre_stripe_fast.lib"]

[[fault]]
name    = "spare_distance"
build   = "tests/faults/spare_distance.sh build/r16/dre_top/final build/r16/dre_stripe/views/dre_stripe.lef"
command = "python3 scripts/spare_check.py build/r16/dre_top/final/dre_top.def --lef build/r16/dre_stripe/views/dre_stripe.lef"
says    = "FAIL  distance"
needs   = ["build/r16/dre_top/final/dre_top.def", "build/r16/dre_stripe/views/dre_stripe.lef"]

[[fault]]
name    = "release_hashes"
build   = "tests/faults/release_hashes.sh"
command = "python3 scripts/release_hashes.py doc/handoff.rst=build/handoff doc/handoff_1.2.rst=build/handoff_1.2"
says    = "FAIL  build/handoff/dre_top/dre_top.gds: SHA-256"
needs   = ["build/handoff/dre_stripe/*", "build/handoff/dre_top/*", "build/handoff_1.2/dre_stripe/*", "build/handoff_1.2/dre_top/*"]
release = true
