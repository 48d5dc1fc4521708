# ==============================================================================
# txpe_eco.toml : sign-off of release 1.1, the CT0 word-map ECO
# ==============================================================================

include = "signoff/txpe.limits.toml"
design  = "build/txpe-eco/design.json"

# The patched sources and the ECO database; the start is the 1.0 build
[vars]
build = "build/txpe-eco"
base  = "build/txpe"

[files]
synth = "$build/synth/synth.v"
def   = "$build/final/final.def"
gds   = "$build/final/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/txpe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txpe_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# The patched copy's model returns unknown data on a same-word read and write
[[macro]]
name  = "fakeregfile_128x64"
model = ["$build/src/tb/models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["fab_hrdata[31]"]
reason = "no register holds a bit 31"

[[allow]]
what   = "unread_input"
names  = ["fab_haddr[0]", "fab_haddr[1]", "fab_htrans[0]", "fab_hburst", "fab_hprot", "fab_hwdata[31]"]
reason = "registers are word aligned, a transfer starts on htrans[1] alone, burst type and protection are ignored, and no register holds a bit 31"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_rst_sync.stage1", "u_rst_sync_fab.stage1"]
reason = "both edges of the core reset pass a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["fab_rst_n"]
to     = ["u_fab_rst_sync.stage1", "u_fab_rst_sync_core.stage1"]
reason = "both edges of the fabric reset pass a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rpt_fifo.write_gray", "u_rpt_fifo.read_gray"]
reason = "Gray-coded pointers of the report FIFO"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_request", "u_regs_core.cfg_acknowledge"]
reason = "request and acknowledge toggles of the configuration handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs_core.status_toggle", "u_ctrl.armed", "u_ctrl.set_active", "u_ctrl.set_ready"]
reason = "status event toggles and status levels of the core, one bit each"

[[crossing]]
scheme = "qualified"
from   = ["u_rpt_fifo.storage"]
to     = ["u_rpt_fifo.fifo_data", "u_rpt_fifo.fifo_start"]
reason = "FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cfg_lambda", "u_regs.cfg_band_edge"]
to     = ["u_regs_core.cfg_lambda", "u_regs_core.cfg_band_edge"]
reason = "held stable from the request toggle until its acknowledge, and captured on the synchronized request"

# ------------------------------------------------------------------------------
# ECO against the 1.0 routed database
# ------------------------------------------------------------------------------
# The two gates that only drove the old address bits are swept; no register is
# added, so the clock tree keeps every cell and sink.
[frozen]
start  = "$base/route/route.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_065030_", "_065051_"]
reason = "the two AO32 gates that drove the CT0 write and read address bit 3 are swept as dead gates"

# Bounds from the cone comparison before the ECO stage (build/txpe-eco/eco/cones.json)
[[goal]]
figure = "cells_added"
max    = 5

[[goal]]
figure = "cells_removed"
max    = 2

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 21
