# ============================================================================
# tfm_top_r03.toml  Sign-off of the top after its metal-only change
# ============================================================================
# Release 1.4: release 1.3's routed top with STATUS[5] and ID 0x54464D03
# built from spare cells in M1 to M4 and V1 to V3 (eco/fabric_reset_seen).
# The same locked limits, supply bumps and settings as the top; the RTL and
# the bench are the patched copies that make r03-src writes, and the
# reference netlist is the patched RTL synthesised with the release
# settings.
# It runs at commit 6ebe880 as signoff/tfm_top_r03.toml, with its design
# file in designs/ (eco/README.rst, section 9).
name     = "tfm_top_r03"
include  = ["signoff/tfm_top.limits.toml", "signoff/tfm_top.sources.toml"]
design   = "designs/tfm_top_r03.json"
patience = 4

[files]
synth = "build/fabric_reset_seen/synth.v"
def   = "build/fabric_reset_seen/final.def"
gds   = "build/fabric_reset_seen/final.gds"

# ----------------------------------------------------------------------------
# Frozen base layers and held masks
# ----------------------------------------------------------------------------
# The start is release 1.3's final top DEF after its timing ECO. No cell is
# added, removed, resized or moved; spares take the change, so netlist,
# logic and clock_tree change and are not kept. base_layers compares cells
# and not wires, so the layers above V3 are named as well. The bound on
# rerouted nets is the change's count before the run: 11 base nets that
# gain or lose pins (ten joined by a branch, two of them also cut from a
# pin, and the island's tie net pruned) and 7 new nets, with no neighbour
# allowed to move, since every other wire is held in the routing session.
[frozen]
start  = "build/tfm_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only change rewires spare cells in M1 to M4 and V1 to V3"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 18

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
reason = "no register defines these read bits: the configuration registers end at bit 9, and the ID register reads 0x54464D03, which is 0 in each of them"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "transfers are told by HTRANS[1] alone: NONSEQ and SEQ are taken alike, each beat decoded on its own, and IDLE and BUSY alike (Interface, section 5.1)"
