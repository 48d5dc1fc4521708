# ==============================================================================
# txpe_shift.sdc : scan shift mode constraints, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 50 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 50 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift: every scan flop takes SI, the clock gates are open and the reset
# synchronizers pass their port straight through.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds through the shift.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays get twice the margin.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ------------------------------------------------------------------------------
# Port budgets, 40% of the shift period from the mean clock arrival
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fab_clk]

# clk: blocks in, samples out, chains 0 to 14, test controls and rst_n
set core_in  [concat [get_ports -filter "direction == input" blk_*] [get_ports {scan_en test_mode rst_n}]]
set core_out [concat [get_ports -filter "direction == output" blk_*] [get_ports smp_*]]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_in  [get_ports "scan_in\[$chain\]"]
    lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 4000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0    $core_out

# fab_clk: reports, control, chain 15 and fab_rst_n
set fabric_in  [concat [get_ports -filter "direction == input" {fab_rpt_* fab_h*}] [get_ports {scan_in[15] fab_rst_n}]]
set fabric_out [concat [get_ports -filter "direction == output" {fab_rpt_* fab_h* fab_irq}] [get_ports {scan_out[15]}]]
set_input_delay  {*}$fabric -max 4000 $fabric_in
set_input_delay  {*}$fabric -min 0    $fabric_in
set_output_delay {*}$fabric -max 4000 $fabric_out
set_output_delay {*}$fabric -min 0    $fabric_out

# ------------------------------------------------------------------------------
# Crossings between clk and fab_clk
# ------------------------------------------------------------------------------
# The tester runs both clocks with no fixed phase, and no chain crosses. The
# functional crossings and the reset ports, which reach both domains through
# the bypass, settle within one shift cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
# Asynchronous crossing: no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
# Same bound in the other direction.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
# Asynchronous crossing: no hold relation between the clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]
