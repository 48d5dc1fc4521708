# ==============================================================================
# txpe_power.toml : sign-off of release 1.2, power recovery
# ==============================================================================

include = "signoff/txpe.limits.toml"
design  = "build/txpe-power/design.json"

# The patched copy and its database; the frozen start is the 1.1 build
[vars]
build   = "build/txpe-power"
release = "build/txpe-eco"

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
# Drop-in replacement of release 1.1
# ------------------------------------------------------------------------------
# A full re-implementation on the 1.0 floorplan: cells, places and the clock
# tree are new, the abstract's ports, pin shapes, pin order and outline are not.
[frozen]
start  = "$release/route/route.def"
keep   = ["ports", "pins", "pin_order", "outline"]

# Workload power of release 1.2 (specification, section 8)
[[goal]]
figure = "power_mw"
max    = 56.0
