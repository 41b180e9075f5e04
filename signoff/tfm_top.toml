# ============================================================================
# tfm_top.toml  Sign-off configuration of the top
# ============================================================================
include  = ["signoff/tfm_top.limits.toml", "signoff/tfm_top.sources.toml"]
design   = "designs/tfm_top.json"
patience = 4

[files]
synth = "build/tfm_top/synth.v"
def   = "build/tfm_top/final.def"
gds   = "build/tfm_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tfm_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tfm_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Scan ports carry data in shift mode only and are bound by the whole period
# of their chain's clock in functional mode.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]

# ----------------------------------------------------------------------------
# Hardened slice and macros
# ----------------------------------------------------------------------------
[[macro]]
name = "tfm_slice"
lef  = "build/tfm_slice/views/tfm_slice.lef"
gds  = "build/tfm_slice/final.gds"
lib  = { slow = "build/tfm_slice/views/tfm_slice.SS.lib", typical = "build/tfm_slice/views/tfm_slice.TT.lib", fast = "build/tfm_slice/views/tfm_slice.FF.lib" }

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
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n", "pass_rst_n"]
reason = "raw resets of the three domains, each sampled by its own synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_if.u_core.busy_status", "u_host_if.u_core.core_alive", "u_host_if.u_core.framing_status",
          "u_host_if.u_core.table_dropped", "u_host_if.u_core.ctrl_applied", "u_host_if.u_fabric.open_stage[0]",
          "u_host_if.u_queue.publish_gray", "u_host_if.u_queue.read_gray"]
gated_by = ["u_host_if.u_fabric.open_stage", "u_host_if.u_core.u_open_sync.stage2"]
reason = "status bits, the enable acknowledgement, the queue's open flag and its Gray-coded pointers, each into a two-flop synchroniser; the synchronisers of the acknowledgement and the write pointer are cleared while the queue is closed on their side"

[[crossing]]
scheme = "qualified"
from   = ["u_host_if.u_queue.entries"]
reason = "queue words, read by the core only once the write pointer's Gray copy has passed its synchroniser"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
reason = "scan inputs reach only the slices' and the top's SI pins, which scan_en holds off in functional mode; they move only in shift mode"

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[15]", "ahb_hrdata[16]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register defines these read bits: the configuration registers end at bit 9, and the ID register's block code 0x54464D in bits 31 to 8 is 0 in each of them; the revision byte lies below them, so they are 0 in every revision"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "transfers are told by HTRANS[1] alone: NONSEQ and SEQ are taken alike, each beat decoded on its own, and IDLE and BUSY alike (Interface, section 5.1)"
