# ============================================================================
# cfu_r18.toml : sign-off of release 1.8, release 1.7 mended in a new layout
# ============================================================================

include = "signoff/cfu_g1066.limits.toml"
design  = "design_r18.json"

# The layout judged: the Vt stage's final one by default. The stage's start
# (spare/results, final) and each pass are timed with -D.
[vars]
layout = "leakage/results"
stage  = "final"

# ----------------------------------------------------------------------------
# Files and modes
# ----------------------------------------------------------------------------

[files]
synth = "build/r18/flow/synth/cfu.v"
def   = "build/r18/$layout/$stage.def"
gds   = "build/r18/leakage/results/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc  = ["constraints/cfu_g1066_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cfu_g1066_shift.sdc"]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The swap brings in the RVT cells, so each corner reads their libraries
# beside the LVT and SLVT ones.
[[corner]]
name      = "SS"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
             "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
             "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
             "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
             "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]

[[corner]]
name      = "TT"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
             "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
             "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
             "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
             "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"]

[[corner]]
name      = "FF"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
             "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
             "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
             "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
             "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib"]

# ----------------------------------------------------------------------------
# Drop-in for releases 1.0 to 1.7
# ----------------------------------------------------------------------------

# A new layout in release 1.0's outline, with its pins in the same places and
# order, as every release has kept them.
[frozen]
start  = "build/flow/results/2_floorplan.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the release is a drop-in for releases 1.0 to 1.7"

# ----------------------------------------------------------------------------
# Hand-off views of release 1.8
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/release-1.8/cfu.lef"
built     = "build/r18/leakage/views/cfu.lef"

[[rebuilt]]
committed = "views/release-1.8/cfu_ss.lib"
built     = "build/r18/leakage/views/cfu_ss.lib"

[[rebuilt]]
committed = "views/release-1.8/cfu_ff.lib"
built     = "build/r18/leakage/views/cfu_ff.lib"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched after placement, where the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every burst is INCR of 32-byte beats, normal bufferable, unprivileged non-secure data, as the interface fixes them"

[[allow]]
what   = "constant_output"
names  = ["ctx_rsp_data[221]", "ctx_rsp_data[222]", "ctx_rsp_data[223]", "ctx_rsp_data[224]", "ctx_rsp_data[225]", "ctx_rsp_data[226]", "ctx_rsp_data[227]", "ctx_rsp_data[228]", "ctx_rsp_data[229]", "ctx_rsp_data[230]", "ctx_rsp_data[231]", "ctx_rsp_data[232]", "ctx_rsp_data[233]", "ctx_rsp_data[234]", "ctx_rsp_data[235]", "ctx_rsp_data[236]", "ctx_rsp_data[237]", "ctx_rsp_data[238]", "ctx_rsp_data[239]", "ctx_rsp_data[240]", "ctx_rsp_data[241]", "ctx_rsp_data[242]", "ctx_rsp_data[243]", "ctx_rsp_data[244]", "ctx_rsp_data[245]", "ctx_rsp_data[246]", "ctx_rsp_data[247]", "ctx_rsp_data[248]", "ctx_rsp_data[249]", "ctx_rsp_data[250]", "ctx_rsp_data[251]", "ctx_rsp_data[252]", "ctx_rsp_data[253]", "ctx_rsp_data[254]", "ctx_rsp_data[255]"]
reason = "context bits 255:221 are reserved and read as zero"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "each reset port is asynchronous at the pin and passes a two-flop synchronizer of its domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so the tester drives the resets in step with the clocks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.cross_req", "u_regs.cross_ack", "u_regs.core_ready", "u_regs.irq"]
reason = "four-phase APB request and acknowledge, the core ready level and the interrupt, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.cross_addr", "u_apb.cross_wdata", "u_apb.cross_write"]
reason = "APB address, data and direction stay still while the request is up, and the core copies them once it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cross_rdata", "u_regs.cross_error"]
reason = "read data and error are held behind the acknowledge, and the APB side takes them once it sees the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Earlier code put back into release 1.8's patched copy, one fault at a
# time: release 1.6's for the three mends of release 1.7, and release 1.7's
# link priority and unmerged edits for the pick rate of release 1.8. Each
# must fail the bench run that tests its rule.
[[fault]]
name  = "burst_credit"
build = "patch -p1 -s -d build/r18/src < tests/faults/r17_burst_credit.patch"
fails = "bench:run/test=arbitration,period_ns=0.937"

[[fault]]
name  = "fixed_priority"
build = "patch -p1 -s -d build/r18/src < tests/faults/r17_fixed_priority.patch"
fails = "bench:run/test=config,period_ns=0.937"

[[fault]]
name  = "answer_reset"
build = "patch -p1 -s -d build/r18/src < tests/faults/r17_answer_reset.patch"
fails = "bench:run/test=reset_core,period_ns=0.937"

[[fault]]
name  = "link_first"
build = "patch -p1 -s -d build/r18/src < tests/faults/r18_link_first.patch"
fails = "bench:run/test=arbitration,period_ns=0.937"

[[fault]]
name  = "unmerged_edits"
build = "patch -p1 -s -d build/r18/src < tests/faults/r18_unmerged_edits.patch"
fails = "bench:run/test=arbitration,period_ns=0.937"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The chip's bumps land on the M9 straps 51.2 um apart (five strap pairs) for
# each rail, VSS offset from VDD by half a pitch in x and y. One feed point
# stands for each bump.
[power]
workload    = "test=workload,period_ns=0.937"
sources.VDD = [["M9",  27.60,  25.0], ["M9",  78.80,  25.0], ["M9", 130.00,  25.0], ["M9", 181.20,  25.0], ["M9", 232.40,  25.0],
               ["M9",  27.60,  75.0], ["M9",  78.80,  75.0], ["M9", 130.00,  75.0], ["M9", 181.20,  75.0], ["M9", 232.40,  75.0],
               ["M9",  27.60, 125.0], ["M9",  78.80, 125.0], ["M9", 130.00, 125.0], ["M9", 181.20, 125.0], ["M9", 232.40, 125.0]]
sources.VSS = [["M9",   2.00,  50.0], ["M9",  53.20,  50.0], ["M9", 104.40,  50.0], ["M9", 155.60,  50.0], ["M9", 206.80,  50.0],
               ["M9",   2.00, 100.0], ["M9",  53.20, 100.0], ["M9", 104.40, 100.0], ["M9", 155.60, 100.0], ["M9", 206.80, 100.0],
               ["M9",   2.00, 150.0], ["M9",  53.20, 150.0], ["M9", 104.40, 150.0], ["M9", 155.60, 150.0], ["M9", 206.80, 150.0]]
