# Nantahala-TXPE transmit pre-equalizer slice

`txpe` is the transmit adaptive pre-equalizer slice of a coherent transponder
DSP, hardened as one flat ASAP7 block at 1.125 GHz. It takes 256-sample
blocks of the X and Y polarizations in turn, transforms each block with a
16 x 16 FFT, multiplies every bin together with its mirror bin by per-bin
coefficients, transforms back and sends the 192 kept samples to the DAC
interface (overlap-save filtering with 64 samples of overlap). The
coefficients are computed on chip from response estimates that the far-end
receiver reports, by regularized division with a table-seeded reciprocal and
two Newton-Raphson steps. The block has one pipe, seven SRAM macros, 56,221
placed cells (60,918 with the well taps) and a fixed latency of 884 cycles.

![txpe layout](doc/layout.png)

The picture is drawn from the 1.0 layout. Release 1.1 differs from it by 5
added and 2 removed cells, shown close up in
[doc/eco_cells.png](doc/eco_cells.png).

## Targets and results

The following table compares each target of the specification with the
figure of release 1.1 and the run that gave it. Runs are described in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, `func` | 889 ps, 27 ps uncertainty, 5% OCV | +43.0 ps worst slack | R21, a1c2e4c |
| Hold at FF | 8 ps uncertainty | +7.9 ps worst slack | R21, a1c2e4c |
| Fabric clock | 2.0 ns, 50 ps uncertainty | met (in the slack above) | R21, a1c2e4c |
| Scan shift mode | 100 MHz | +1,151 ps setup, +7.9 ps hold | R21, a1c2e4c |
| Every transform, multiply and reciprocal stage | meets timing | worst stage +36.4 ps (bin multiply) | R21, [doc/results.rst](doc/results.rst) |
| Throughput | 0.75 samples per cycle | 0.75 (`FIGURE samples_per_cycle`) | R21, a1c2e4c |
| Latency | fixed, at most 1,072 cycles | 884 in every block of every run | R21, a1c2e4c |
| Outline | 221.94 x 147.96 um box, at most 32,839 um2 | 32,838 um2, L with the notch free | R21, a1c2e4c |
| SLVT share | at most 32% | 15.6% of cells | R21, a1c2e4c |
| Utilization of the L | 54% | 53.6% | R21, a1c2e4c |
| Signal layers | M1 to M7 | M1 to M7 | R21, a1c2e4c |
| Static IR drop | 3% per rail | 2.06% (14.4 mV), estimate | R21, a1c2e4c |
| Control-register fanout | at most 32 | 32 | R21, a1c2e4c |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | R21, a1c2e4c |
| Coverage | 90% lines and branches | 100% lines, 99.56% branches | R21, a1c2e4c |
| ECO changes | bounded by the patch: 5 added, 2 removed, 0 resized, 21 nets | 5, 2, 0, 21 | R21, a1c2e4c |

Every figure comes from run R21, the release run of release 1.1: `.ci/run`
and then `make signoff` in a clean checkout of commit a1c2e4c. It rebuilt
the 1.0 database from the RTL to the GDS, with the figures of run R18, and
then the ECO on it. Both configurations gave SIGNOFF PASS with the release
bars (28 checks for 1.0, 29 for the ECO with its frozen and goal checks),
and every own check of both passed. Paths into and out of the SRAMs, power
and drop rest on the SRAMs' typical-only views and specified powers, so
those figures are estimates.

## Status

Release 1.1 is commit a1c2e4c, and release 1.0 is commit f676c5f. Their
release notes are in [doc/release_notes.rst](doc/release_notes.rst). The
block is signed off at `PIPES` = 1: from a clean checkout of a1c2e4c,
`.ci/run` passes and `make signoff` gives SIGNOFF PASS with the release
bars for both releases, and the own checks pass (run R21). Nothing stands
in `signoff/pending`. The commits after a1c2e4c change documents only.

Release 1.1 is a functional ECO on the routed database of release 1.0. CT0
stores its samples in other words of the register file, so that no read
meets a write to the same word, and the block no longer relies on the
register file's read-during-write behaviour (specification, section 4.3).
The 1.0 RTL fails every bench run when the register-file model returns
unknown data for such a read (R19). The RTL, bench and model changes are
patches in `eco/` that `make` applies to a copy of the sources, and
`flow/eco.tcl` brings the two changed cones into the 1.0 route database
(R20). The 1.0 RTL in `rtl/`, its scripts and `signoff/txpe.toml` stay as
released, and `make` rebuilds the 1.0 database. The integration notes say
which hand-off views an integrator must take again: the GDS, netlists, SPEF
and timing models, while the LEF abstract and the constraints are
unchanged.

Closed at 1.0:

- specification, interface description, design review table with both
  reviews, integration notes and routed results (`doc/`);
- bit-exact reference model with its framing and default-set tests
  (`model/`);
- full RTL at `PIPES` = 1, bit-exact with the model in the testbench's
  twelve runs, with mutants and coverage in CI;
- flow to GDS at 889 ps: the L outline, macros and pins placed from the
  data flow, the power grid, 16 scan chains that hold every scan flop with
  the copies of control registers, clock trees, control-register cloning,
  routing on M1 to M7, the GDS merge and the hand-off views with their
  read-back and the timing models compared with flat timing;
- own checks: four-state reset simulation from power-up, scan shift through
  every chain of the routed netlist, eight unit benches, the assertions
  against the three surviving mutants, SLVT share, utilization of the L,
  pin map, port clocks at SS and FF, stage slack, control-register fanout
  and the router's notch markers.

Closed at 1.1:

- CT0's read-during-write: the bench with the collision mode passes in
  every run on the patched RTL, on the ECO's synthesis and routed netlist
  (the sign-off command's gate-level runs) and in four states on the ECO
  routed netlist, and the same-word assertion holds in every run at RTL;
- the review of the fix plan (DR-14 to DR-20) with a test or run for each
  finding, including the CT0 reset rule and its assertion, and a bench
  section that resets the core against the CT0 schedule;
- the ECO stage, its sign-off configuration with frozen ports, pins, pin
  order, outline, placement and clock tree, and goals derived from the
  patch, all met exactly;
- the hand-off views of the ECO database with their read-back and model
  comparison, and CI and `make signoff` covering both releases.

Open at 1.1:

- `PIPES` = 2 is not implemented (its cell count is an estimate in R01), so
  design review finding DR-4 has no run;
- three mutants survive the sign-off mutant check, which simulates without
  assertions; each fails its own assertion when applied by hand (`make
  mutant-asserts`), and none changes a port in functional mode (R17);
- the router's own checker counts 258 markers at the `smp_*` pins, against
  an obstruction that it builds over the notch from the die polygon; the
  sign-off routing and DRC checks find none (R16);
- the kit has no layout and only typical views for the SRAMs, so the GDS
  holds them as empty or abstract cells, LVS compares only their pins, and
  their timing, power and drop are estimates;
- the same-word assertion runs at RTL only, because netlists carry no
  assertion; on the netlists the collision mode stands in for it, and a
  check in the register-file model was not added, because the random
  start states of the gate-level runs can put equal CT0 addresses on both
  ports before the reset acts;
- a core reset that no longer cleared the CT0 write enable is caught by the
  RTL assertion alone, not by the bench's output checks, and the bench
  places one reset in the middle of each CT0 case rather than at its edges;
- the ECO finds changed endpoints by simulating both netlists on 4,096
  random patterns; a change that they missed would be left to the sign-off
  equivalence check against the patched synthesis, which passed;
- the new cells start between the drivers and loads of their nets, and one
  reused base gate lies far from CT0, so the new cell `eco_cell_0` sits
  39 um from that gate and 39 um from a counter register, with long input
  wires; every stage still meets timing with the same worst slack;
- the ECO stage repairs timing only when a scene fails, and no scene did, so
  that branch of `flow/eco.tcl` has never run;
- several testbench runs hold a second section that starts from the end
  state of the first, so at gate level it has no random start of its own:
  `report_restart`, the reset-edge sections and the CT0 reset section in
  `core_reset`, `config_timing` in `registers`, `reset_phase` in
  `idle_reset`, the reset-edge sections in `fabric_reset` and the
  fabric-reset rows of `ahb_reset`;
- `config_timing` shows a missing word-0 hold through its data check only
  for writes behind a configuration transfer that is under way, since the
  handshake wins in every other case;
- the scan chains are proven by shift simulation, and no ATPG was run.

## Use

The project needs the installed `signoff` command (the sign-off checks),
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD for the hand-off read-back,
KLayout for the picture and the GDS merge, Verilator and Python 3. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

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
| `make mutant-asserts` | the three surviving mutants, each against its assertion |
| `make reports` | SLVT share, utilization, port clocks at SS and FF, pin map, notch markers, stage slack, control-register fanout |
| `make picture` | `doc/layout.png` from the routed DEF |
| `make eco` | release 1.1: the patched copy of the sources, its synthesis and the ECO on the 1.0 route database, to GDS |
| `make eco-checks` | the reports, four-state check, scan shift and unit benches on the ECO database, and every bench run on its routed netlist with the collision mode |
| `make eco-ci` | the CT0 schedule replay, the collision mode and the same-word assertion on the 1.0 RTL (both must fail), the patched copy with the collision mode, the CT0 reset assertion against a mutant, and the ECO's lock, design, bench, coverage and mutants |
| `make eco-picture` | `doc/eco_cells.png`, the new and removed cells of the ECO |
| `make handoff` | GDS, LEF abstract, netlists, SPEF, SDC and Liberty models of the ECO database, read back |
| `make model-accuracy` | the SS and FF models against flat routed timing |
| `make signoff` | the 1.0 base and then the ECO, each to GDS with `signoff` at the release bars and its own checks, and the hand-off views of the ECO |

`build/` holds every generated file. Each stage runs again only when the
content of its inputs changes.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file, as released in 1.0 |
| `eco/` | patches of release 1.1 to the sources, and the CT0 schedule replay |
| `model/` | reference model and its tests |
| `tb/`, `tests/` | top-level testbench, vectors and their generator, unit benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, picture and hand-off scripts |
| `tools/` | tool command lines, synthesis script, versions |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configurations of 1.0 and of the 1.1 ECO, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes, routed results, release notes |
| `runs/` | run table and records |
