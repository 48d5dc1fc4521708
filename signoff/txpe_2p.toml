# ==============================================================================
# txpe_2p.toml : sign-off of release 2.0, the two-pipe derivative
# ==============================================================================

include = "signoff/txpe_2p.limits.toml"
design  = "build/txpe-2p/design.json"

# The copy of the 2.0 sources and its build
[vars]
build = "build/txpe-2p"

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

# Capture (specification, section 10.3), with the limits' clocks and port
# budgets of shift
[[mode]]
name = "capture"
sdc  = ["$build/src/constraints/txpe_capture.sdc"]

# ------------------------------------------------------------------------------
# Two-pipe runs of the bench
# ------------------------------------------------------------------------------
# The twelve runs of design.json are the cases of release 1.4 in pair form;
# these are the cases of the pairs themselves (specification, section 11.6).
[[extra_bench]]
top      = "txpe_tb"
files    = ["$build/src/tb/txpe_tb.sv"]
plusargs = ["+test=pair_first_mid", "+test=pair_missing_y", "+test=pair_missing_x", "+test=pair_first_beat1",
            "+test=pair_first_later", "+test=pair_stray", "+test=pair_late", "+test=pair_core_reset",
            "+test=pair_fabric_reset", "+test=pair_set_switch", "+test=pair_set_same_cycle"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# The copy's model returns unknown data on a same-word read and write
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

# The clone stage copies the stage B line pointers and pipe 0's inverse
# line counter for the control fanout limit. The rtl check then pairs
# neither one pointer of each equal pair nor the counter, though both keep
# their RTL names, and loses the stage C output positions that synthesis
# merged into the pointers. Their loads rest on the random runs.
[[retimed]]
registers = ["g_pipe[0].u_fwd.u_s1.u_stage_b.g_pointer.u_line.pointer*",
             "g_pipe[1].u_fwd.u_s2.u_stage_b.g_pointer.u_line.pointer*",
             "g_pipe[0].u_inv.u_lines.word*", "g_pipe[*].u_fwd.u_s*.u_stage_c.out_position*"]
reason = "copies made by the clone stage for the fanout limit leave these registers unpaired by the rtl check; the placed netlist passes the check without this entry and the equiv check proves the routed netlist equal to the synthesized one"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Aims of release 2.0 (specification, section 11.10)
# ------------------------------------------------------------------------------
[[goal]]
figure = "power_mw"                 # twice the 53.82 mW of release 1.2
max    = 107.6

# The outline, fixed at RTL freeze (commit c618da8) from the first full pass:
# 281.34 x 187.65 um in run R38
[[goal]]
figure = "die_area_um2"
max    = 52794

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

