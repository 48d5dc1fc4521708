# ==============================================================================
# txpe_2p_placed.toml : the 2.0 placed netlist, for the rtl and equiv checks
# ==============================================================================
# The placed netlist is the last one before the layout's register copies
# (specification, section 11.8). Run with --only rtl,equiv by
# make two-pipe-rtl-placed, beside the sign-off run of signoff/txpe_2p.toml,
# whose equiv check compares the routed netlist with the synthesized one.

include = "signoff/txpe_2p.limits.toml"
design  = "build/txpe-2p/design.json"

[vars]
build = "build/txpe-2p"

[files]
synth = "$build/synth/synth.v"
def   = "$build/place/place.def"

[[mode]]
name = "func"
sdc  = ["$build/src/constraints/txpe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$build/src/constraints/txpe_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["$build/src/constraints/txpe_capture.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_128x64"
model = ["$build/src/tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
