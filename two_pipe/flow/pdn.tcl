# ==============================================================================
# pdn.tcl : power grid over the L, with an M8 and M9 mesh
# ==============================================================================

source $env(FLOW_DIR)/setup.tcl

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M1 and M2 rails on the rows, M5 and M6 straps as in the kit's grid, and a
# mesh of wide M8 and M9 straps whose M9 shapes are the supply pins. M6 and M8
# both run east to west, so sparse M7 straps under the M9 ones join them. The
# grid follows the polygon core, so nothing reaches into the notch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 21.6 -offset 4.528
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default cut arrays of M6 to M7 and M8 to M9 vias break the kit's via
# spacing; these pitches meet it.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The SRAMs' supply pins run on M4; the core's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db  $env(FLOW_OUTPUT)/pdn.odb
write_def $env(FLOW_OUTPUT)/pdn.def
