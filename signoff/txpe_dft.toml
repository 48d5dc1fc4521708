# ==============================================================================
# txpe_dft.toml : sign-off of release 1.4, the test enable ECO
# ==============================================================================

include = "signoff/txpe_1g25.limits.toml"
design  = "build/txpe-dft/design.json"

# The patched copy and the ECO database; the start is the 1.3 build
[vars]
build = "build/txpe-dft"
base  = "build/txpe-1g25"

[files]
synth = "$build/synth/synth.v"
def   = "$build/final/final.def"
gds   = "$build/final/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["$build/src/constraints/txpe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$build/src/constraints/txpe_shift.sdc"]

# Capture (specification, section 10.3). The locked limits give this mode no
# entry, so its clocks and ports take the values of shift here, and scan_en
# its mid-cycle change.
[[mode]]
name = "capture"
sdc  = ["$build/src/constraints/txpe_capture.sdc"]

[[timing.clock]]
name = ["clk", "fab_clk"]
modes = ["capture"]
period_ns = 10.0                    # the tester's cycle, as in shift
uncertainty_ns = [0.008, 0.050]

[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_pct = [50, 50]                # changes at mid-cycle, with both clocks low

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0, 40]
output_pct = [0, 40]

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

# In capture the reset ports reach both domains through the bypass
[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["rst_n", "fab_rst_n"]
reason = "in capture the reset ports pass the synchronizers' bypass into both domains; they change only at mid-cycle with both clocks low, and a capture cycle pulses one clock, so each is static at every capture edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_sync_fab.stage2"]
reason = "the core reset as the fabric side sees it returns to clk through two flops, which hold the status toggles in reset"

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
# Metal-only ECO against the 1.3 final database
# ------------------------------------------------------------------------------
[frozen]
start  = "$base/final/final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# Bounds from the plan (specification, section 10.2): one pin moves, and the
# two nets that it leaves and joins are routed again.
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
max    = 2

# ------------------------------------------------------------------------------
# Goals of release 1.3 (specification, section 9)
# ------------------------------------------------------------------------------
[[goal]]
figure = "power_mw"
max    = 63.3

# Outline of release 1.3, fixed at its RTL freeze (specification, section 9.5)
[[goal]]
figure = "die_area_um2"             # the L's 3:2 box, 227.34 x 151.74 um, at 54% of the L's core
max    = 34497
