# ============================================================================
# tfm_slice.toml  Sign-off configuration of the slice
# ============================================================================
include = "signoff/tfm_slice.limits.toml"
design  = "designs/tfm_slice.json"

[files]
synth = "build/tfm_slice/synth.v"
def   = "build/tfm_slice/final.def"
gds   = "build/tfm_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tfm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tfm_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every functional slice port is registered at the boundary. The slice keeps
# at most 30% of the period and the top at least 70%, so the outside delay is
# 70% of it. The scan ports have their own budget below.
[[timing.port]]
name      = ["core_rst_n", "ascan_*", "ctl_*", "ct_*", "cfg_*", "row_*", "sts_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Scan ports carry data in shift mode only and keep a 50 ps outside budget
# in functional mode.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.05]
output_ns = [0.0, 0.05]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
