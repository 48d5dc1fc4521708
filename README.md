# Nantahala-TXPE transmit pre-equalizer slice

`txpe` is the transmit adaptive pre-equalizer slice of a coherent transponder
DSP, hardened as one flat ASAP7 block at 1.125 GHz. It takes 256-sample
blocks of the X and Y polarizations in turn, transforms each block with a
16 x 16 FFT, multiplies every bin together with its mirror bin by per-bin
coefficients, transforms back and sends the 192 kept samples to the DAC
interface (overlap-save filtering with 64 samples of overlap). The
coefficients are computed on chip from response estimates that the far-end
receiver reports, by regularized division with a table-seeded reciprocal and
two Newton-Raphson steps. The block has one pipe, seven SRAM macros, about
58,000 placed cells and a fixed latency of 884 cycles.

![txpe layout](doc/layout.png)

## Targets and results

The following table compares each target of the specification with the
latest measured figure and the run that gave it. Runs are described in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, `func` | 889 ps, 27 ps uncertainty, 5% OCV | +24.7 ps worst slack | R08, a233a78 |
| Hold at FF | 8 ps uncertainty | +12.3 ps worst slack | R08, a233a78 |
| Fabric clock | 2.0 ns | met (in the slack check above) | R08, a233a78 |
| Scan shift mode | 100 MHz | +1,190 ps setup, +12.3 ps hold | R08, a233a78 |
| Throughput | 0.75 samples per cycle | 0.75 (`FIGURE samples_per_cycle`) | bench workload run, 7003d5b |
| Latency | fixed, at most 1,072 cycles | 884 in every block of every run | bench, 7003d5b |
| SLVT share | at most 32% | 19.0% of cells | routed database, fd8b445 |
| Utilization of the L | 54% | 54.1% | R08, a233a78 |
| Signal layers | M1 to M7 | M1 to M7 (sign-off routing check) | R08, a233a78 |
| Static IR drop | 3% per rail | 2.25% VDD, 2.30% VSS, estimate | R06, a233a78 |
| Control-register fanout | at most 32 | 31 | R08, a233a78 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | R04, 24cab94 |
| Coverage | 90% lines and branches | 100% lines, 99.55% branches | R04, 24cab94 |

The timing figures come from the sign-off command's slack, clocks and
electrical checks on the routed layout, with extracted parasitics; paths
into and out of the SRAMs rest on their typical-only views and are
estimates. The static drop is the flow's own estimate with every signal net
switching every other cycle; the sign-off drop check has not yet run.

The block is **not signed off**. The routed layout and the whole sign-off
run are open work, listed under Status.

## Status

The RTL is frozen at commit 0369d4c (run record R09). The outline is fixed
at a 3:2 box of 221.94 by 147.96 um with a northeast notch of 88.78 by
66.69 um, which the first full pass fills to 54.1% with 8,658.5 um2 of cells
(scan, hold buffers, clock trees and taps included) and 5,056.1 um2 of
macros.

Closed:

- specification, interface description, design review table and
  integration notes (`doc/`);
- bit-exact reference model with its framing tests (`model/`);
- full RTL at `PIPES` = 1, bit-exact with the model in the top-level
  testbench's ten runs;
- testbench, mutants and coverage in CI;
- flow to GDS at 889 ps: the L outline, macros and pins placed from the
  data flow, the power grid, 16 scan chains, clock trees, control-register
  cloning, routing on M1 to M7 and the GDS merge;
- own checks: four-state reset simulation, scan shift through every chain
  of the routed netlist, SLVT share, utilization of the L, port clocks,
  stage slack and control-register fanout.

Open:

- the whole sign-off run on the routed GDS (power, drop, DRC, LVS,
  equivalence and gate-level simulation of the final netlist have not yet
  passed); misses are listed in `signoff/pending`;
- `PIPES` = 2 is not implemented (its cell count is an estimate in R01), so
  design review finding DR-4 has no run;
- three mutants survive that change no port in functional mode by analysis
  (R03);
- the router's own checker counts 258 markers between the `smp_*` pins and
  the notch, which the sign-off routing check does not find (R05).

## Use

The project needs the installed `signoff` command (the sign-off checks),
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and
the GDS merge, Verilator and Python 3. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

Other targets:

| Target | Does |
|---|---|
| `make synth` | synthesis at SS |
| `make place` | floorplan, power grid, scan and placement |
| `make gds` | clock tree, routing and GDS |
| `make xcheck` | four-state reset simulation |
| `make scan-shift` | shift through every scan chain |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the own checks |

`build/` holds every generated file. Each stage runs again only when the
content of its inputs changes.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and its tests |
| `tb/`, `tests/` | top-level testbench, vectors and their generator, unit benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts |
| `tools/` | tool command lines, synthesis script, versions |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
