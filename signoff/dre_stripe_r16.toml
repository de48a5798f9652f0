# ------------------------------------------------------------------------------
# dre_stripe_r16.toml
# Sign-off configuration of the release 1.6 partition
# ------------------------------------------------------------------------------

include = "signoff/dre_stripe_r15.limits.toml"
design  = "designs/dre_stripe_r16.json"

[files]
synth = "build/r16/dre_stripe/synth/dre_stripe.v"
def   = "build/r16/dre_stripe/final/dre_stripe.def"
gds   = "build/r16/dre_stripe/final/dre_stripe.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/r15/dre_stripe/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/r15/dre_stripe/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/r15/dre_stripe/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/r15/dre_stripe/mbist.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The top spends 3.0 ns of each port path on its register, the spine wire and
# the skew between the trees (the specification, section 10).
[[timing.port]]
name      = "*"
input_ns  = [0.2, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# The test clock may change scan_en 10 ns before the group's edge, and the
# top's tree takes up to 2.5 ns more
[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.2, 45.5]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in the layout flow"

# ------------------------------------------------------------------------------
# Registers that synthesis shares
# ------------------------------------------------------------------------------

# The step stream's delay line into the resampler repeats flags that the row
# buffer and the histogram also register, and synthesis keeps one copy. The
# equivalence check of the placed and routed netlists against the RTL proves
# the merge (tools/equiv.sh).
[[retimed]]
registers = ["delay_valid*", "delay_pixel*", "delay_first*", "delay_sof*"]
reason    = "synthesis keeps one copy of step flags that two units register alike"

# ------------------------------------------------------------------------------
# Own checks on bad inputs
# ------------------------------------------------------------------------------

[[fault]]
name    = "hold_cells"
build   = "tests/faults/hold_buffers.sh build/r16/dre_stripe/final"
command = "LEVEL=dre_stripe DEF=build/r16/dre_stripe/final/dre_stripe.def openroad -no_splash -exit scripts/check_floorplan.tcl"
says    = "FAIL  hold-buffers"
needs   = ["build/r16/dre_stripe/final/dre_stripe.def"]

[[fault]]
name    = "shift_ir"
build   = "tests/faults/shift_ir.sh build/r16/dre_stripe/final"
command = "CASES=dre_stripe:shift STRIPE_FINAL=build/r16/dre_stripe/final STRIPE_VIEWS=build/r16/dre_stripe/views TOP_FINAL=build/r16/dre_top/final python3 scripts/group_ir.py"
says    = "failing dre_stripe:shift"
needs   = ["build/r16/dre_stripe/final/dre_stripe.def", "build/r16/dre_stripe/final/dre_stripe.spef", "build/r16/dre_top/final/dre_top.def", "build/r16/dre_top/final/dre_top.spef", "build/r16/dre_stripe/views/dre_stripe.lef", "build/r16/dre_stripe/views/dre_stripe_typ.lib"]

[[fault]]
name    = "spare_distance"
build   = "tests/faults/spare_distance.sh build/r16/dre_stripe/final"
command = "python3 scripts/spare_check.py build/r16/dre_stripe/final/dre_stripe.def"
says    = "FAIL  distance"
needs   = ["build/r16/dre_stripe/final/dre_stripe.def"]
