# ------------------------------------------------------------------------------
# dre_top.toml
# Sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = "signoff/dre_top.limits.toml"
design  = "designs/dre_top.json"

[files]
synth = "build/dre_top/synth/dre_top.v"
def   = "build/dre_top/final/dre_top.def"
gds   = "build/dre_top/final/dre_top.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dre_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dre_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/dre_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/dre_top/mbist.sdc"]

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
lef  = "build/dre_stripe/views/dre_stripe.lef"
gds  = "build/dre_stripe/final/dre_stripe.gds"
lib  = { slow = "build/dre_stripe/views/dre_stripe_slow.lib", typical = "build/dre_stripe/views/dre_stripe_typ.lib", fast = "build/dre_stripe/views/dre_stripe_fast.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in the layout flow"
