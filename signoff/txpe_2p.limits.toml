# Nantahala-TXPE sign-off limits of the two-pipe derivative, from the specification

kind = "block"
kit = "asap7"
cells = 200000                      # twice the planned 100,000 placed cells of two pipes

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer = "M7"                    # signal layers M1 to M7

[power]
macro_mw.fakeram_256x64 = 1.6
macro_mw.fakeregfile_128x64 = 1.1
macro_mw.fakeram_256x128 = 2.4

[[corner]]
name = "SS"
role = "slow"                       # 0.63 V, 100 C

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks, by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889                   # 1.125 GHz
uncertainty_ns = [0.008, 0.027]     # hold, setup

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.0                     # 500 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["clk", "fab_clk"]
modes = ["shift", "capture"]
period_ns = 10.0                    # scan shift and capture at 100 MHz
uncertainty_ns = [0.008, 0.050]

# Ports, by interface and mode

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["blk_*"]
modes = ["func"]
input_ns = [0.0, 0.445]             # the distributor is across the die
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
output_ns = [0.0, 0.310]            # the adjacent DAC interface

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

# Results that the testbench prints

[[goal]]
figure = "bench_samples_per_cycle"  # FIGURE samples_per_cycle, sustained, on the workload run
min = 1.5

[[goal]]
figure = "bench_max_latency_cycles" # FIGURE latency_cycles, first sample in to first sample out
max = 1072

[[goal]]
figure = "latency_spread_cycles"    # one fixed latency over every run and both polarizations
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0
