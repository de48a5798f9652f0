# ------------------------------------------------------------------------------
# dre_top_r15.toml
# Sign-off configuration of the release 1.5 top: release 1.3's layout at the
# 148.5 MHz speed grade
# ------------------------------------------------------------------------------

include = "signoff/dre_top_r15.limits.toml"
design  = "designs/dre_top_r15.json"

# The 7.7 mm2 die takes the rule decks over an hour
patience = 4

[files]
synth = "build/r13/synth/dre_top.v"
def   = "build/r13/dre_top/final/dre_top.def"
gds   = "build/r13/dre_top/final/dre_top.gds"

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
lef  = "build/r12/dre_stripe/views/dre_stripe.lef"
gds  = "build/r12/dre_stripe/final/dre_stripe.gds"
report = "build/signoff/dre_stripe_r15/report.json"
lib  = { slow = "build/r15/dre_stripe/views/dre_stripe_slow.lib", typical = "build/r15/dre_stripe/views/dre_stripe_typ.lib", fast = "build/r15/dre_stripe/views/dre_stripe_fast.lib" }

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
build   = "tests/faults/shift_sim.sh build/r12/dre_stripe/final"
command = "TOP_FINAL=build/r13/dre_top/final STRIPE_FINAL=build/r12/dre_stripe/final TOP_SOURCE=build/r13/source CHAIN_DOC=doc/chains/r13 STRIPE_CHAIN_DOC=doc/chains/r12 scripts/gate_shift.sh"
says    = "shift-sim FAIL"
needs   = ["build/r13/dre_top/final/dre_top.v", "build/r13/dre_top/final/dre_top_chains.txt", "build/r12/dre_stripe/final/dre_stripe.v", "build/r12/dre_stripe/final/dre_stripe_chains.txt"]

[[fault]]
name    = "bist_simulation"
build   = "tests/faults/bist_sim.sh"
command = "TOP_FINAL=build/r13/dre_top/final STRIPE_FINAL=build/r12/dre_stripe/final scripts/gate_bist.sh"
says    = "bist-sim FAIL fault run"
needs   = ["build/r13/dre_top/final/dre_top.v", "build/r12/dre_stripe/final/dre_stripe.v"]

[[fault]]
name    = "reset_four_state"
build   = "tests/faults/reset_xcheck.sh build/r13/dre_top/final"
command = "TOP_FINAL=build/r13/dre_top/final STRIPE_FINAL=build/r12/dre_stripe/final TOP_SOURCE=build/r13/source SPARES_USED=build/r13/dre_top/final/dre_top_spares_used.txt scripts/gate_reset.sh"
says    = "mbist_done unknown in"
needs   = ["build/r13/dre_top/final/dre_top.v", "build/r12/dre_stripe/final/dre_stripe.v", "build/dre_top/final/dre_top.v", "build/r13/dre_top/final/dre_top_spares_used.txt"]

[[fault]]
name    = "flat_timing"
build   = "tests/faults/flat_timing.sh build/r12/dre_stripe/final"
command = "FLAT_PARTITION_DIR=build/r12/dre_stripe/final FLAT_PARTITION_SDC_DIR=constraints/r15/dre_stripe FLAT_TOP_DIR=build/r13/dre_top/final FLAT_TOP_SDC_DIR=constraints/r15/dre_top FLAT_PARTITION_VIEWS=build/r15/dre_stripe/views FLAT_MODES=func FLAT_CORNERS=slow python3 scripts/flat_timing.py"
says    = "flat/func_slow: setup slack -"
needs   = ["build/r13/dre_top/final/dre_top.v", "build/r12/dre_stripe/final/dre_stripe.v", "build/r13/dre_top/final/dre_top.spef", "build/r12/dre_stripe/final/dre_stripe.spef", "build/r15/dre_stripe/views/dre_stripe_slow.lib", "build/r15/dre_stripe/views/dre_stripe_typ.lib", "build/r15/dre_stripe/views/dre_stripe_fast.lib"]

[[fault]]
name    = "spare_distance"
build   = "tests/faults/spare_distance.sh build/r13/dre_top/final build/r12/dre_stripe/views/dre_stripe.lef"
command = "python3 scripts/spare_check.py build/r13/dre_top/final/dre_top.def --lef build/r12/dre_stripe/views/dre_stripe.lef --used build/r13/dre_top/final/dre_top_spares_used.txt"
says    = "FAIL  distance"
needs   = ["build/r13/dre_top/final/dre_top.def", "build/r12/dre_stripe/views/dre_stripe.lef", "build/r13/dre_top/final/dre_top_spares_used.txt"]

[[fault]]
name    = "spare_chain"
build   = "tests/faults/spare_chain.sh build/r13/dre_top/final"
command = "LEVEL=dre_top DEF=build/r13/dre_top/final/dre_top.def BLOCK_LEF=build/r12/dre_stripe/views/dre_stripe.lef BLOCK_LIB=build/r12/dre_stripe/views/dre_stripe_slow.lib SPARES_USED=build/r13/dre_top/final/dre_top_spares_used.txt RULES=scan-chains openroad -no_splash -exit scripts/check_floorplan.tcl"
says    = "used spare registers in no chain: spare_05_dff_0"
needs   = ["build/r13/dre_top/final/dre_top.def", "build/r13/dre_top/final/dre_top_spares_used.txt", "build/r12/dre_stripe/views/dre_stripe.lef", "build/r12/dre_stripe/views/dre_stripe_slow.lib"]

[[fault]]
name    = "spare_tied"
build   = "tests/faults/spare_use.sh build/r13/dre_top/final tied"
command = "python3 scripts/spare_check.py build/r13/dre_top/final/dre_top.def --lef build/r12/dre_stripe/views/dre_stripe.lef --used build/r13/dre_top/final/dre_top_spares_used.txt"
says    = "used spares not driven by the design: spare_05_and2_0/A"
needs   = ["build/r13/dre_top/final/dre_top.def", "build/r12/dre_stripe/views/dre_stripe.lef", "build/r13/dre_top/final/dre_top_spares_used.txt"]

[[fault]]
name    = "spare_mapping"
build   = "tests/faults/spare_patch.sh"
command = "python3 scripts/spare_patch.py --netlist build/r12/dre_top/final/dre_top.v --def build/r12/dre_top/final/dre_top.def --lef build/r12/dre_stripe/views/dre_stripe.lef --new build/r13/synth/dre_top.v --liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib --macro dre_stripe=build/r12/dre_stripe/views/dre_stripe_slow.lib --chains build/r12/dre_top/final/dre_top_chains.txt --table build/r13/fault_spare_use.txt --tcl build/r13/fault_patch.tcl"
says    = "spare_patch: FAIL  u_regs.irq_enable[4]$_DFF_PN0_/D"
needs   = ["build/r12/dre_top/final/dre_top.v", "build/r12/dre_top/final/dre_top.def", "build/r12/dre_top/final/dre_top_chains.txt", "build/r12/dre_stripe/views/dre_stripe.lef", "build/r12/dre_stripe/views/dre_stripe_slow.lib", "build/r13/synth/dre_top.v"]

[[fault]]
name    = "release_hashes"
build   = "tests/faults/release_hashes.sh"
command = "python3 scripts/release_hashes.py doc/handoff.rst=build/handoff doc/handoff_1.1.rst=build/handoff_1.1 doc/handoff_1.2.rst=build/handoff_1.2"
says    = "FAIL  build/handoff/dre_top/dre_top.gds: SHA-256"
needs   = ["build/handoff/dre_stripe/*", "build/handoff/dre_top/*", "build/handoff_1.1/dre_stripe/*", "build/handoff_1.1/dre_top/*", "build/handoff_1.2/dre_stripe/*", "build/handoff_1.2/dre_top/*"]
release = true
