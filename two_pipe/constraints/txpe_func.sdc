# ==============================================================================
# txpe_func.sdc : functional mode constraints, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 50 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# test_mode is low in functional use. The reset bypass of the reset
# synchronizers and the transparent clock gates are timed in shift mode.
set_case_analysis 0 [get_ports test_mode]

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
# Port budgets, from the mean clock arrival at the registers
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fab_clk]

# Blocks in (clk)
set blocks_in  [get_ports -filter "direction == input" blk_*]
set blocks_out [get_ports -filter "direction == output" blk_*]
set_input_delay  {*}$core -max 445 $blocks_in
set_input_delay  {*}$core -min 0   $blocks_in
set_output_delay {*}$core -max 445 $blocks_out
set_output_delay {*}$core -min 0   $blocks_out

# Samples out (clk)
set samples_out [get_ports smp_*]
set_output_delay {*}$core -max 310 $samples_out
set_output_delay {*}$core -min 0   $samples_out

# Reports and control (fab_clk)
set fabric_in  [get_ports -filter "direction == input" {fab_rpt_* fab_h*}]
set fabric_out [get_ports -filter "direction == output" {fab_rpt_* fab_h* fab_irq}]
set_input_delay  {*}$fabric -max 900 $fabric_in
set_input_delay  {*}$fabric -min 0   $fabric_in
set_output_delay {*}$fabric -max 900 $fabric_out
set_output_delay {*}$fabric -min 0   $fabric_out

# Test, at 40% of the period. Chain 15 shifts on fab_clk, chains 0 to 14 on
# clk. scan_en and test_mode count on clk alone; their paths into fab_clk
# registers are crossings.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_test_in    [concat $core_scan_in [get_ports {scan_en test_mode}]]
set fabric_scan_in  [get_ports {scan_in[15]}]
set fabric_scan_out [get_ports {scan_out[15]}]
set_input_delay  {*}$core   -max 356 $core_test_in
set_input_delay  {*}$core   -min 0   $core_test_in
set_output_delay {*}$core   -max 356 $core_scan_out
set_output_delay {*}$core   -min 0   $core_scan_out
set_input_delay  {*}$fabric -max 800 $fabric_scan_in
set_input_delay  {*}$fabric -min 0   $fabric_scan_in
set_output_delay {*}$fabric -max 800 $fabric_scan_out
set_output_delay {*}$fabric -min 0   $fabric_scan_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_n and fab_rst_n are asynchronous to both clocks. With test_mode at 0
# they reach only the first stages of the reset synchronizers, one in each
# domain for each port, and both edges are timed from there on. rst_n counts
# from the core clock and fab_rst_n from the fabric's port budget, so that
# the synchronizers' first stages are timed endpoints.
set resets [get_ports {rst_n fab_rst_n}]
set_input_delay {*}$core   -max 0   [get_ports rst_n]
set_input_delay {*}$core   -min 0   [get_ports rst_n]
set_input_delay {*}$fabric -max 900 [get_ports fab_rst_n]
set_input_delay {*}$fabric -min 0   [get_ports fab_rst_n]
# Asynchronous inputs: each reset wire is bounded to one core cycle after its
# input delay, so that both domains take an edge within about a cycle of each
# other.
set_max_delay 889  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1789 -ignore_clock_latency -from [get_ports fab_rst_n]
# The reset ports are asynchronous, so no hold relation applies to them.
set_false_path -hold -from $resets

# ------------------------------------------------------------------------------
# Crossings between clk and fab_clk
# ------------------------------------------------------------------------------
# The clocks are asynchronous. Gray-coded FIFO pointers, synchronized status
# bits and the configuration handshake cross here; one core cycle bounds the
# skew between bits of a word.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
# Asynchronous crossing: no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
# Same bound in the other direction. It also keeps the core reset's return
# from fab_clk to clk within one fab_clk period, which the clear of the status
# toggles needs.
set_max_delay 889 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
# Asynchronous crossing: no hold relation between the clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]

# scan_en reaches the fab_clk registers and gates, which capture on fab_clk
# edges, so its paths there get the 60% of a fab_clk period that its 40%
# budget leaves, rather than one core cycle.
set_max_delay 1200 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks fab_clk]
