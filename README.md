# Nantahala-TXPE transmit pre-equalizer slice

`txpe` is the transmit adaptive pre-equalizer slice of a coherent transponder
DSP, hardened as one flat ASAP7 block at 1.125 GHz. It takes 256-sample
blocks of the X and Y polarizations in turn, transforms each block with a
16 x 16 FFT, multiplies every bin together with its mirror bin by per-bin
coefficients, transforms back and sends the 192 kept samples to the DAC
interface (overlap-save filtering with 64 samples of overlap). The
coefficients are computed on chip from response estimates that the far-end
receiver reports, by regularized division with a table-seeded reciprocal and
two Newton-Raphson steps. The block has one pipe, seven SRAM macros, 56,948
placed cells (61,645 with the well taps) and a fixed latency of 884 cycles.

![txpe layout](doc/layout.png)

## Targets and results

The following table compares each target of the specification with the
latest measured figure and the run that gave it. Runs are described in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, `func` | 889 ps, 27 ps uncertainty, 5% OCV | +42.5 ps worst slack | R15, 19d848b |
| Hold at FF | 8 ps uncertainty | +11.7 ps worst slack | R15, 19d848b |
| Fabric clock | 2.0 ns, 50 ps uncertainty | met (in the slack above) | R15, 19d848b |
| Scan shift mode | 100 MHz | +1,050 ps setup, +11.7 ps hold | R15, 19d848b |
| Every transform, multiply and reciprocal stage | meets timing | worst stage +35.3 ps (bin multiply) | R14, [doc/results.rst](doc/results.rst) |
| Throughput | 0.75 samples per cycle | 0.75 (`FIGURE samples_per_cycle`) | R15, 19d848b |
| Latency | fixed, at most 1,072 cycles | 884 in every block of every run | R15, 19d848b |
| SLVT share | at most 32% | 22.1% of cells | R15, 19d848b |
| Utilization of the L | 54% | 54.1% | R15, 19d848b |
| Signal layers | M1 to M7 | M1 to M7 | R15, 19d848b |
| Static IR drop | 3% per rail | 2.04% (14.3 mV), estimate | R15, 19d848b |
| Control-register fanout | at most 32 | 31 | R15, 19d848b |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | R15, 19d848b |
| Coverage | 90% lines and branches | 100% lines, 99.56% branches | R15, 19d848b |

Run R15 is `make signoff` in a clean checkout: every stage from the RTL to
the GDS, the whole sign-off command (SIGNOFF PASS, 28 checks passed), the
own checks and the hand-off views. Paths into and out of the SRAMs, power
and drop rest on the SRAMs' typical-only views and specified powers, so
those figures are estimates.

## Status

The block is signed off: `make signoff` from a clean checkout gives SIGNOFF
PASS with every check of the sign-off command, and the own checks pass (run
records R14 and R15 in `runs/`). Nothing stands in `signoff/pending`.

The RTL was first frozen at commit 0369d4c (run record R09). A second
review of the plan (design review DR-9 to DR-13) then changed it in three
places: the default coefficient set carries the 32-sample bulk delay, both
edges of each reset are synchronized, and the register slave ends a transfer
that meets a fabric reset with an ERROR response. It is frozen again at
919063c (R14). The outline is still the one fixed at the first freeze, a 3:2
box of 221.94 by 147.96 um with a northeast notch of 88.78 by 66.69 um,
which the routed design fills to 54.1% with 8,676.0 um2 of cells (scan,
hold buffers, clock trees and taps included) and 5,056.1 um2 of macros.

Closed:

- specification, interface description, design review table with both
  reviews, integration notes and routed results (`doc/`);
- bit-exact reference model with its framing and default-set tests
  (`model/`);
- full RTL at `PIPES` = 1, bit-exact with the model in the testbench's
  twelve runs, with mutants and coverage in CI;
- flow to GDS at 889 ps: the L outline, macros and pins placed from the
  data flow, the power grid, 16 scan chains, clock trees, control-register
  cloning, routing on M1 to M7, the GDS merge and the hand-off views;
- own checks: four-state reset simulation, scan shift through every chain
  of the routed netlist, eight unit benches, SLVT share, utilization of the
  L, port clocks, stage slack and control-register fanout.

Open:

- `PIPES` = 2 is not implemented (its cell count is an estimate in R01), so
  design review finding DR-4 has no run;
- three mutants survive that change no port in functional mode by analysis
  (R03);
- the router's own checker counts 258 markers between the `smp_*` pins and
  the notch, which the sign-off routing and DRC checks do not find (R05,
  R14);
- the kit has no layout for the SRAMs, so the GDS holds them as empty cells
  and LVS compares only their pins;
- the copies of control registers share their original's scan input and
  sit outside the chains, so no pattern unloads a copy directly;
- the register slave's data-phase flag has no reset, so on a bus where
  `fab_hready` is this slave's own `fab_hreadyout` alone, the first reset
  after power-up can end with a two-cycle ERROR response although no
  transfer was made (integration notes, section 4);
- a reset port edge that the synchronizer sees one clock edge later is not
  simulated, since the bench keeps reset edges away from the clock edges,
  and two weaker spots of the bench are listed in R14 (the word-0 hold that
  only a guard catches, and one random start for the four sections of the
  run `coefficients`).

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
| `make unit` | every unit bench |
| `make handoff` | GDS, LEF abstract, netlists, SPEF, SDC and Liberty models of the block |
| `make signoff` | every stage from a clean checkout to GDS, then `signoff`, the own checks and the hand-off views |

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
| `doc/` | specification, interface, design review, integration notes, routed results |
| `runs/` | run table and records |
