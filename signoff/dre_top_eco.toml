# ------------------------------------------------------------------------------
# dre_top_eco.toml
# Sign-off configuration of the release 1.1 top
# ------------------------------------------------------------------------------

include = "signoff/dre_top.limits.toml"
design  = "designs/dre_top_eco.json"

# The 7.7 mm2 die takes the rule decks over an hour
patience = 4

[files]
synth = "build/eco/synth/dre_top.v"
def   = "build/eco/dre_top/final/dre_top.def"
gds   = "build/eco/dre_top/final/dre_top.gds"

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
# ECO on release 1.0's routed top
# ------------------------------------------------------------------------------

# The added registers and clock gate, then the cells that the ECO stage swept,
# as scripts/eco_except.py lists them from the stage's report; the ECO's own
# cells and buffers are named eco_*.
[frozen]
start  = "build/dre_top/final/dre_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is a functional ECO on release 1.0's routed top: the registers and the clock gate that the scene-cut change adds join the clock tree, the gates of the replaced cones are swept, and the ECO's cells and buffers are named eco_*"
except = [
    "eco_*",
    "u_cfg_sync.config_q[85]$_DFF_PP0_",
    "u_cfg_sync.config_q[86]$_DFF_PP0_",
    "u_cfg_sync.config_q[87]$_DFF_PP0_",
    "u_cfg_sync.config_q[88]$_DFF_PP0_",
    "u_cfg_sync.config_q[89]$_DFF_PP0_",
    "u_cfg_sync.config_q[90]$_DFF_PP0_",
    "u_cfg_sync.config_q[91]$_DFF_PP0_",
    "u_cfg_sync.config_q[92]$_DFF_PP0_",
    "u_cfg_sync.staging[85]$_DFF_P_",
    "u_cfg_sync.staging[86]$_DFF_P_",
    "u_cfg_sync.staging[87]$_DFF_P_",
    "u_cfg_sync.staging[88]$_DFF_P_",
    "u_cfg_sync.staging[89]$_DFF_P_",
    "u_cfg_sync.staging[90]$_DFF_P_",
    "u_cfg_sync.staging[91]$_DFF_P_",
    "u_cfg_sync.staging[92]$_DFF_P_",
    "u_regs.cut_threshold[0]$_DFF_PN0_",
    "u_regs.cut_threshold[1]$_DFF_PN0_",
    "u_regs.cut_threshold[2]$_DFF_PN0_",
    "u_regs.cut_threshold[3]$_DFF_PN0_",
    "u_regs.cut_threshold[4]$_DFF_PN0_",
    "u_regs.cut_threshold[5]$_DFF_PN0_",
    "u_regs.cut_threshold[6]$_DFF_PN0_",
    "u_regs.cut_threshold[7]$_DFF_PN0_",
    "u_regs.snapshot[85]$_DFF_PN0_",
    "u_regs.snapshot[86]$_DFF_PN0_",
    "u_regs.snapshot[87]$_DFF_PN0_",
    "u_regs.snapshot[88]$_DFF_PN0_",
    "u_regs.snapshot[89]$_DFF_PN0_",
    "u_regs.snapshot[90]$_DFF_PN0_",
    "u_regs.snapshot[91]$_DFF_PN0_",
    "u_regs.snapshot[92]$_DFF_PN0_",
    "u_regs.u_cut_sync.meta$_DFF_PN0_",
    "u_regs.u_cut_sync.q$_DFF_PN0_",
    "u_solver.current_high[0]$_DFF_PP0_",
    "u_solver.current_high[1]$_DFF_PP0_",
    "u_solver.current_high[2]$_DFF_PP0_",
    "u_solver.current_high[3]$_DFF_PP0_",
    "u_solver.current_high[4]$_DFF_PP0_",
    "u_solver.current_high[5]$_DFF_PP0_",
    "u_solver.current_high[6]$_DFF_PP0_",
    "u_solver.current_high[7]$_DFF_PP0_",
    "u_solver.current_low[0]$_DFF_PP0_",
    "u_solver.current_low[1]$_DFF_PP0_",
    "u_solver.current_low[2]$_DFF_PP0_",
    "u_solver.current_low[3]$_DFF_PP0_",
    "u_solver.current_low[4]$_DFF_PP0_",
    "u_solver.current_low[5]$_DFF_PP0_",
    "u_solver.current_low[6]$_DFF_PP0_",
    "u_solver.current_low[7]$_DFF_PP0_",
    "u_solver.cut$_DFF_PP0_",
    "u_solver.last_cut$_DFF_PP0_",
    "u_solver.previous_high[0]$_DFF_PP0_",
    "u_solver.previous_high[1]$_DFF_PP0_",
    "u_solver.previous_high[2]$_DFF_PP0_",
    "u_solver.previous_high[3]$_DFF_PP0_",
    "u_solver.previous_high[4]$_DFF_PP0_",
    "u_solver.previous_high[5]$_DFF_PP0_",
    "u_solver.previous_high[6]$_DFF_PP0_",
    "u_solver.previous_high[7]$_DFF_PP0_",
    "u_solver.previous_low[0]$_DFF_PP0_",
    "u_solver.previous_low[1]$_DFF_PP0_",
    "u_solver.previous_low[2]$_DFF_PP0_",
    "u_solver.previous_low[3]$_DFF_PP0_",
    "u_solver.previous_low[4]$_DFF_PP0_",
    "u_solver.previous_low[5]$_DFF_PP0_",
    "u_solver.previous_low[6]$_DFF_PP0_",
    "u_solver.previous_low[7]$_DFF_PP0_",
    "u_solver.previous_valid$_DFF_PP0_",
    "u_solver.u_previous_icg.u_cell",
    "_06287_",
    "_06289_",
    "_06291_",
    "_06292_",
    "_06293_",
    "_06294_",
    "_06296_",
    "_06297_",
    "_06298_",
    "_06299_",
    "_06300_",
    "_06302_",
    "_06303_",
    "_06304_",
    "_06305_",
    "_06306_",
    "_06308_",
    "_06309_",
    "_06310_",
    "_06311_",
    "_06312_",
    "_06313_",
    "_06314_",
    "_06315_",
    "_06316_",
    "_06317_",
    "_06318_",
    "_06319_",
    "_06320_",
    "_06321_",
    "_06322_",
    "_06323_",
    "_06324_",
    "_06325_",
    "_06328_",
    "_06329_",
    "_06330_",
    "_06331_",
    "_06332_",
    "_06333_",
    "_06334_",
    "_06335_",
    "_06336_",
    "_06337_",
    "_06338_",
    "_06339_",
    "_06340_",
    "_06341_",
    "_06342_",
    "_06343_",
    "_06344_",
    "_06345_",
    "_06346_",
    "_06347_",
    "_06348_",
    "_06349_",
    "_06350_",
    "_06351_",
    "_06352_",
    "_06353_",
    "_06354_",
    "_06355_",
    "_06356_",
    "_06357_",
    "_06358_",
    "_06359_",
    "_06360_",
    "_06361_",
    "_06362_",
    "_06363_",
    "_06364_",
    "_06365_",
    "_06366_",
    "_06367_",
    "_06368_",
    "_06369_",
    "_06370_",
    "_06371_",
    "_06372_",
    "_06373_",
    "_06374_",
    "_06375_",
    "_06376_",
    "_06377_",
    "_06385_",
    "_06681_",
    "_07239_",
    "_07240_",
    "_07457_",
    "_07553_",
    "_07554_",
    "_07555_",
    "_07558_",
    "_07564_",
    "_07565_",
    "_07569_",
    "_07574_",
    "_07575_",
    "_07580_",
    "_07581_",
    "_07586_",
    "_07587_",
    "_07588_",
    "_07591_",
    "_07958_",
    "_07959_",
    "_07960_",
    "_07961_",
    "_07965_",
    "_07966_",
    "_07967_",
    "_07968_",
    "_08018_",
    "_08059_",
    "_08060_",
    "_08062_",
    "_09726_",
    "_09727_",
    "_09728_",
    "_09729_",
    "_09730_",
    "_09731_",
    "_09732_",
    "_09733_",
    "_09734_",
    "_09736_",
    "_09737_",
    "_09738_",
    "_09739_",
    "_09740_",
    "_09741_",
    "_09742_",
    "_09743_",
    "_09744_",
    "_09745_",
    "_09746_",
    "_09747_",
    "_09749_",
    "_09750_",
    "_09751_",
    "_09752_",
    "_09753_",
    "_09754_",
    "_09755_",
    "_09756_",
    "_09757_",
    "_09758_",
    "_09759_",
    "_09760_",
    "_09761_",
    "rebuffer1214",
    "rebuffer1279",
    "rebuffer1341",
    "rebuffer1342",
    "rebuffer1433",
    "rebuffer1437",
    "rebuffer1494",
    "rebuffer1495",
    "rebuffer1507",
    "rebuffer2916",
    "rebuffer4485",
    "rebuffer4486",
    "rebuffer4489",
    "rebuffer4490",
    "rebuffer4516",
    "rebuffer4517",
    "remap3721",
]

# ECO targets, derived in runs/eco_scene_cut.rst: the 70 registers and gate,
# the patch's 355 cone gates, up to 40 tree buffers and 200 repair buffers
# added; at most the 410 gates of the 35 replaced cones removed; no cell of
# release 1.0 moved or resized; the 712 nets whose pins change, the repair's
# nets and the router's neighbours rerouted.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 410

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500
