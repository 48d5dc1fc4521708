# Nantahala-TXPE transmit pre-equalizer slice

`txpe` is the transmit adaptive pre-equalizer slice of a coherent transponder
DSP, hardened as one flat ASAP7 block. Releases 1.3 and 1.4 run at 1.25
GHz, and releases 1.0 to 1.2 at 1.125 GHz. It takes 256-sample blocks of the X and Y
polarizations in turn, transforms each block with a 16 x 16 FFT, multiplies
every bin together with its mirror bin by per-bin coefficients, transforms
back and sends the 192 kept samples to the DAC interface (overlap-save
filtering with 64 samples of overlap). The coefficients are computed on
chip from response estimates that the far-end receiver reports, by
regularized division with a table-seeded reciprocal and two Newton-Raphson
steps. In release 1.4 the block has one pipe, seven SRAM macros, 59,699
placed cells (64,471 with the well taps) and a fixed latency of 884 cycles,
and draws 58.2 mW on the workload. Release 1.4 is release 1.3 with every
clock gate's test enable taken from `scan_en` alone, by a change of one pin
in the metal of the 1.3 layout, so that capture patterns observe the gates'
enables.

![txpe layout](doc/layout_1_3.png)

Release 2.0, the two-pipe derivative at 1.125 GHz (`PIPES` = 2, ten SRAM
macros, 1.5 samples per cycle), has reached its first full pass, RTL
freeze and a sign-off pass without the release bars; its hand-off and
release run are still to come (section Status).
Its first layout is [doc/layout_2_0.png](doc/layout_2_0.png), drawn by
`make two-pipe-picture`.

The picture is drawn from the 1.3 layout by `make grade-picture`, and the
1.4 layout differs from it in the wires of two nets. The 1.2
layout is [doc/layout_1_2.png](doc/layout_1_2.png), the 1.0 layout
[doc/layout.png](doc/layout.png), and release 1.1 differs from 1.0 by 5
added and 2 removed cells, shown close up in
[doc/eco_cells.png](doc/eco_cells.png).

## Targets and results

The following table compares each target of release 1.4 with its figure
and the run that gave it. Runs are described in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, `func` | 800 ps, 27 ps uncertainty, 5% OCV, at least +25 ps | +50.3 ps worst slack | R36, 4f72506 |
| Every transform, multiply and reciprocal stage | at least +25 ps | worst stage +50.6 ps (bin multiply) | R36, [doc/results.rst](doc/results.rst) |
| Hold at FF | 8 ps uncertainty, met in both modes | +12.7 ps worst slack | R36, 4f72506 |
| Fabric clock | 2.0 ns, 50 ps uncertainty | met (in the slack above) | R36, 4f72506 |
| Scan shift mode | 100 MHz | +1,092 ps setup, +22.0 ps hold at SS | R36, 4f72506 |
| Throughput | 0.75 samples per cycle | 0.75 (`FIGURE samples_per_cycle`) | R36, 4f72506 |
| Latency | one fixed value, at most 1,072 cycles | 884 in every block of every run | R36, 4f72506 |
| Workload power | at most 63.3 mW | 58.17 mW (53.82 mW in 1.2 at 889 ps), estimate | R36, 4f72506 |
| Utilization of the L | 54% +- 2.5 | 53.7% | R36, 4f72506 |
| Outline | 3:2 box with the notch, at 54% | 227.34 x 151.74 um, 34,496.6 um2 (goal at most 34,497) | R36, 4f72506 |
| Pins | the edges and order of 1.2 | same edges and order on every edge, moved by whole tracks | R36, 4f72506 |
| SLVT share | at most 32% | 21.1% of cells | R36, 4f72506 |
| Signal layers | M1 to M7 | M1 to M7 | R36, 4f72506 |
| Static IR drop | 3% per rail | 2.17% (15.2 mV), estimate | R36, 4f72506 |
| Control-register fanout | at most 32 | 32 | R36, 4f72506 |
| Cells | at most 100,000 | 59,699 placed | R36, 4f72506 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | R36, 4f72506 |
| Coverage | 90% lines and branches | passed | R36, 4f72506 |
| Metal-only ECO | no cell added, removed, resized or moved, base layers as in 1.3 | 0, 0, 0, 0; 2 nets rerouted (goal at most 2) | R36, 4f72506 |
| Capture mode | setup and hold met at SS and FF | +1,092 ps setup, +22.0 ps hold at SS, +12.7 ps hold at FF | R36, 4f72506 |
| Capture test | every gate enable stuck at 0 and 1 | 185 of 202 detected on 1.4 (the 17 others redundant or needing a memory sequence), 0 on 1.3 | R36, 4f72506 |

Every figure comes from run R36, the release run of release 1.4: `.ci/run`
and then `make signoff` in a clean checkout of commit 4f72506. It rebuilt
the 1.0 database, the 1.1 ECO, the 1.2 database, the 1.3 database and the
1.4 ECO, and its 1.4 figures equal those of run R35. The timing and power
figures of 1.4 equal those of 1.3 (R33, R34). Paths into and out of
the SRAMs, power and drop rest on the SRAMs' typical-only views and
specified powers, so those figures are estimates. Release 1.2's figures at
889 ps are in [doc/release_notes.rst](doc/release_notes.rst).

## Status

### Release 2.0: first full pass and RTL freeze

Release 2.0 is the two-pipe derivative of specification section 11: two
lockstep pipes, X in pipe 0 and Y in pipe 1, fed from shared input banks
that take an X and a Y block as one pair, with one coefficient read for
both pipes and both polarizations leaving on the one output port, marked
by `smp_out_pol`. Its sources are whole files in `two_pipe/` (RTL,
constraints, flow and the checks that change), applied to a copy of the
project in `build/txpe-2p` after the patches of 1.1 to 1.4, with the
two-pipe bench as a patch on the locked 1.1 bench. Releases 1.0 to 1.4
rebuild as released.

**RTL freeze: commit c618da8.** The first full pass (run R38) and its
reports call for no RTL change: every stage keeps at least +44.7 ps at SS,
every shared bus at least +245 ps, and power, drop and utilization lie
inside their aims. A later RTL change needs a reason from a report, a
review or a failing test. The outline of R38 joined `signoff/txpe_2p.toml`
as a goal on `die_area_um2` (at most 52,794 um2).

The figures of the first full pass come from run R38 on the flow of commit
5167ee7 and the RTL of c618da8; later commits change checks and documents,
not the 2.0 database.

| Figure | Aim or limit | R38 |
|---|---|---|
| Setup at SS, `func`, 889 ps | at least +25 ps | +49.2 ps |
| Every reported stage at SS | at least +25 ps | worst +44.7 ps (pipe 0 inverse twiddle) |
| Hold at FF, every mode | met | +8.5 ps |
| Shift and capture at 100 MHz | met | +1,096.5 ps setup, +24.2 ps hold at SS |
| Latency, X and Y | one value, at most 1,072 cycles | 1,027, no spread |
| Throughput | at least 1.5 samples per cycle | 1.5 |
| Workload power | at most 107.6 mW | 74.83 mW (estimate) |
| Energy per sample | no worse than 1.2 (63.8 pJ) | 44.3 pJ |
| Die area per sample per cycle | against 1.2 (43,784 um2) | 35,196 um2 |
| Utilization of the L | 54% +- 2.5 | 54.5% on a 281.34 x 187.65 um box |
| Static drop | at most 3% | 1.57% (11.0 mV), estimate |
| SLVT share, control fanout | at most 32%, at most 32 | 13.7%, 32 |
| Cells | at most 200,000 | 91,196 synthesized; 104,190 at placement and 113,396 after routing with the well taps (106,551 without) |
| Spare cells | about 1% | 950 in 95 groups |

Closed for 2.0 so far:

- the plan (specification, section 11) and its review before the RTL
  (DR-70 to DR-78), each finding with its test or run; DR-4 is closed by
  the two-pipe bench, where every block of X and Y has a latency of 1,027
  (R38);
- the RTL with `PIPES` = 2, whose sources with `PIPES` = 1 pass the twelve
  runs of the 1.4 bench bit-exact at a latency of 884 (`make two-pipe-one`);
- the two-pipe bench (interleaved driver, a monitor for each polarization,
  the twelve cases in pair form and eleven pair cases), bit-exact in all 23
  runs on the RTL and on the routed netlist, coverage of 99.7% of lines
  and 99.2% of branches, and 28 of 30 and 18 of 20 sign-off mutants (R38);
- the trial synthesis against the estimate (R37: 91,196 cells, +2.7%) and
  the estimate corrected in the specification;
- the floorplan, macro columns, pins, grid and spare field by query, and
  the first full pass to GDS with every own check of 1.4 passing on the 2.0
  database, the capture test included (363 of 388 enable faults, the same
  classes undetected as in 1.4), and the shared bus report (R38);
- CI over the 2.0 lock, design, bench, coverage and mutants, the `PIPES` =
  1 runs and the flow through placement with the early sign-off;
- `make signoff` over all six designs on a clean clone of commit d17eeaf:
  SIGNOFF PASS for 1.0 to 1.4 at the release bars and for 2.0 without
  them, every own check passing, in 2 h 59 min (R43);
- `signoff run signoff/txpe_2p.toml` gives SIGNOFF PASS without the release
  bars (29 checks, R42). The rtl check, which does not pair the stage B line
  pointers and pipe 0's inverse line counter once the clone stage has
  copied them, lists those registers under `[[retimed]]`; without the entry
  it passes on the placed netlist (`make two-pipe-rtl-placed`), and the
  equiv check proves the routed netlist equal to the synthesized one
  (R40, R42).

Open for 2.0:

- the equivalence checker on the placed netlist ends without a proof
  (`make two-pipe-equivalence`, a listed miss); in R43 it reported that it
  found no relation between the registers and asked for a named reset. The rtl check of
  sign-off passes with the registers that the clone stage's copies leave
  unpaired listed under `[[retimed]]`, so their loads rest on its random
  runs (R42);
- four sign-off mutants survive (8, 16, 107, 109). Mutants 8 and 107 fail
  their own assertions when applied by hand (`mirror_sum_valid`,
  `rotate_pending` in `make mutant-asserts` of the copy). 109 starts pipe
  1 on `in_first` alone, which rises only with `in_valid`; 16 sticks bit
  12 of a 17-bit value at 0 at the input of its comparison with -32,768,
  which bits 16 and 15 alone decide. Both are reasoned, not proved,
  equivalences;
- the router's 260 notch markers (two for each `smp_*` pin, one pin more
  than 1.x), explained by the notch check as in 1.x;
- the 2.0 hold margin at FF (+8.5 ps) is below the 1.x releases' (+12.7 ps
  in 1.3), and the SRAM and power figures rest on typical-only macro views
  and zero-delay activity, as in 1.x;
- no hand-off views, integration views or release run of 2.0 yet; they
  belong to the closure job.

### Releases 1.0 to 1.4

Release 1.4 is commit 4f72506, release 1.3 is commit a82ef66, release 1.2
is commit e9c0bcc, release 1.1 is commit a1c2e4c and release 1.0 is commit
f676c5f. Their release notes are in
[doc/release_notes.rst](doc/release_notes.rst). The block is signed off at
`PIPES` = 1: from a clean checkout of 4f72506, `.ci/run` passes and `make
signoff` gives SIGNOFF PASS with the release bars for the five releases,
and the own checks pass (run R36). No row is pending, so the project has
no `signoff/pending` file. The commits after 4f72506 change documents, 2.0
files, checks, the capture bench's largest chain length and the stamps of
the stages; the 1.3 and 1.4 final DEFs built before and after the change of
the stamps are the same (R41).

Release 1.4 is a metal-only ECO on the 1.3 routed database (specification,
section 10). Its patches in `dft/` come after those of 1.3 in a copy of the
project in `build/txpe-dft`:

- every clock gate's test enable is `scan_en` alone, so in capture each
  gate follows its enable; two line assertions skip the cycle after a shift
  edge (`dft/01`);
- a `capture` mode in the constraints and the flow, with `scan_en` timed at
  mid-cycle against both clocks (`dft/02`).

`flow/metal_eco.tcl` finds the OR2 behind the 101 SE pins by query, moves
its `test_mode` pin onto the `scan_en` buffer's net and routes those two
nets again; no cell is added, removed, moved or resized, and the fill
stays. `make dft-capture` shows the gain: a capture test through the chains
of the routed netlist detects 185 of the 202 enable faults on 1.4 and none
on 1.3.

Release 1.3 closes release 1.2 at 800 ps with the same function, ports,
test modes, power levers and latency. Its RTL, constraint and flow changes
are patches in `grade/` on top of those of `power/` and `eco/`, applied to a
copy of the project in `build/txpe-1g25`, whose own flow implements the
block on an outline grown to the specification's utilization:

- the period and the bounds between the clocks at 800 ps, and a bound of
  1,200 ps on `scan_en` into the `fab_clk` registers in place of one core
  cycle, which had made repair work those paths first and size the report
  FIFO's flops up (`grade/01`, `02`);
- the bin multiply re-cut across its existing registers, with no cycle
  added (`grade/03`);
- the outline derived again at 54%, with the macros placed from the notch
  on their 1.0 columns (`grade/04`), and a repair margin of 35 ps
  (`grade/05`);
- a fix of a fault of every earlier release: a core reset could set a
  sticky `STATUS` bit with no event (`grade/06`, DR-45), found by the bench
  at 800 ps;
- a bank gate assertion that skips an edge that the two-state simulator
  drops (`grade/07`, DR-46);
- a fix of another fault of every earlier release: two framing errors two
  `clk` cycles apart could leave `FRAMING_ERROR` clear; each status toggle
  now holds for four `clk` cycles after a flip and an event in that time
  flips it when the hold ends (`grade/08`, DR-53);
- each SRAM pin's clock gate fed by a copy of the buffer above its leaf,
  which cut the port skew at SS from 60.3 ps to 12.3 ps (`grade/09`).

Releases 1.0, 1.1 and 1.2 stay buildable as released, and `make signoff`
signs off all four.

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

Closed at 1.2:

- the power plan (specification, section 8) and its review before any RTL
  (DR-21 to DR-34), with a test or run for each finding;
- levers P1 to P3 as patches, with assertions that every new gate clocks
  each access and nothing else, each seen to fire on a mutant (`make
  power-mutants`), and a unit bench of the pointer-addressed line written
  from the specification;
- every bench run passes in four states with the collision mode on the 1.2
  RTL and on its routed netlist, and the collision mode still finds the 1.0
  CT0 map's same-word cycles with the register files' ports on separate
  gated clocks (`make power-collision-map`);
- the full re-implementation with its four flow patches, its sign-off
  configuration with frozen ports, pins, pin order and outline and the power
  goal, the power report by class, unit, lever and gate (R22), the hand-off
  views of the 1.2 database and `make signoff` over the three releases.

Closed at 1.4:

- the plan (specification, section 10) and its review before any change
  (DR-59 to DR-69), with a test or run for each finding;
- DR-24 for the unit, spare-word and line-word gates: the capture test
  detects every enable fault of those gates but the register bank gate
  stuck at 1, which no pattern can detect, and none on 1.3 (R35);
- the ECO with frozen base layers, placement, clock tree, ports, pins, pin
  order and outline against the 1.3 final DEF, 0 cells changed and 2 nets
  rerouted, and every 1.3 figure kept (R35);
- the `capture` mode timed at SS and FF in sign-off and in the flow, with
  the timeplate of the integration notes, section 5;
- every own check of 1.3 on the 1.4 database, the hand-off views of 1.4
  with their read-back, the models' comparison and an abstract equal to
  that of 1.3, and `make signoff` over the five releases;
- the delivered layout held to its floorplan and scan targets in CI and
  `make signoff`: the whole floorplan check on the 1.3 placed database,
  which 1.4 keeps, before and after the register copies, the constraint
  gates with the 1.3 and the 1.4 constraints, the early sign-off of both
  configurations, and each gate seen to fail on a bad copy (`make
  grade-faults`, R41). The 1.2 placed database gets the same gates, and
  every final database the whole floorplan check (`make reports`).

Open at 1.4:

- the 16 enable faults of the macro gates are not detected by one capture:
  the 8 stuck at 1 are redundant, and the 8 stuck at 0 need a write, a read
  and a capture; the macro arrays are tested by no block pattern;
- the capture test runs without delays, so capture timing rests on the
  timer, and no ATPG was run;
- a comparison of the 1.4 and 1.3 GDS below M1 was not run; sign-off's
  frozen base layers compare cells, places and fill from the DEF;
- the `capture` mode takes the values of `shift` in the project's sign-off
  configuration, because the locked limits give it no entry;
- CI runs the 1.4 copy's bench runs with the collision mode and its lock
  and design checks; its assertion mutants and its sign-off bench, coverage
  and mutant groups run in `make signoff` alone, because in `func` the 1.4
  RTL runs as the 1.3 RTL does, whose groups CI runs, and the mutant builds
  take four minutes;
- the items open at 1.3 stay open, except DR-24.

Closed at 1.3:

- the speed grade plan (specification, section 9) and its review before any
  RTL (DR-35 to DR-44), with a test or run for each finding, and the two
  findings of the 800 ps bench runs (DR-45, DR-46);
- every stage of the stage-slack report at +50.6 ps or more and the block's
  worst setup slack at +50.3 ps at SS, hold at FF +12.7 ps, 58.2 mW, 53.7% of
  the L, with the pins in the order of 1.2 (R33, R34);
- the status event fault (DR-53): a k-induction proof that each toggle
  holds for four cycles and loses no event, which the 1.2 RTL fails, and a
  status unit bench at 50 `fab_clk` phases, where the 1.2 core side misses
  framing error pairs two cycles apart (`make grade-status-proof`, `make
  grade-status-bench`), with the fix's review (DR-54 to DR-58);
- CI stops at its start when its folder has less than 3 GB free, and each
  mutant's bench objects are removed after its run (R32);
- the trials R24 to R28, which showed that the 1.2 RTL re-synthesized at 800
  ps misses only in the bin multiply, and why;
- every bench run passes at 800 ps in four states with the collision mode on
  the 1.3 RTL and on its routed netlist, and in the sign-off's two-state
  build, gate-level runs included;
- the hand-off views of the 1.3 database with their read-back and both
  models within 0.8 ps of flat timing, and `make signoff` and CI over the
  four releases.

Open at 1.3:

- hold at six fabric inputs may be about 8 ps optimistic, because the timers
  time the inputs of a gate that share a net one at a time, where silicon
  switches them together (R30, integration notes, section 6);
- the `scan_en` bound of 1,200 ps into the `fab_clk` registers assumes that
  the tester drives the enable against each clock's own budget;
- the power figure rests on the SRAMs' fixed energy per clock edge and on
  zero-delay activity, as in 1.2;
- the status toggles' hold assertion has run only from a reset, never from
  a random start without one (DR-57);
- the input bank 0 clock pin is reached 74.1 ps after the mean of the `clk`
  registers at SS (42.7 ps at worst over the macros in R30): its gate stands
  at the macro's clock pin, about 55 um from the BUFx3 copy that feeds it,
  and a larger or nearer copy was not tried; the paths out of the
  macros keep 226.0 ps of setup or more and those into them 101.2 ps or
  more (R33);
- the items open at 1.2 stay open, except the thin margins and the x4 report
  FIFO flops, which 1.3 does not have.

Open at 1.2:

- the clock gates are open in every test mode, so no capture pattern
  observes the enable logic of the new gates (DR-24), and no ATPG was run;
  releases 1.2 and 1.3 keep this, and 1.4 closes it;
- the power figure rests on the macro views' fixed energy for every clock
  edge, which a compiled SRAM does not spend with its enable low, and on
  zero-delay activity, which leaves out glitches;
- setup keeps 1.6 ps over the specification's 30 ps and the worst stage 2.4
  ps over its 25 ps, less than release 1.1 kept (+43.0 and +36.4 ps);
- repair gave 504 of the report FIFO's 612 flops the x4 size (8 in 1.1),
  because the `scan_en` budget counts from the `clk` mean arrival, which the
  deeper 1.2 tree moved 34 ps later, and its paths into those `fab_clk`
  flops end at the 889 ps bound between the clocks (R22); the `fab_clk`
  tree is 39 ps deeper, and the fabric inputs' hold constraints in the
  models rose by up to 66 ps;
- the result lies 0.3 mW above the plan's band (52.5 +- 1 mW), because the
  new selections and the clock tree cost 1.1 mW that the plan left out;
- the collision mode was shown to find same-word cycles with separate port
  clocks at RTL only;
- `PIPES` = 2 is not implemented (its cell count is an estimate in R01), so
  design review finding DR-4 has no run;
- two mutants survive the sign-off mutant check of 1.2 (three of 1.1),
  which simulates without assertions; each fails its own assertion when
  applied by hand (`make mutant-asserts`, `make power-mutants`), and none
  changes a port in functional mode (R17);
- the router's own checker counts 258 markers at the `smp_*` pins, against
  an obstruction that it builds over the notch from the die polygon; the
  sign-off routing and DRC checks find none (R16);
- the kit has no layout and only typical views for the SRAMs, so the GDS
  holds them as empty or abstract cells, LVS compares only their pins, and
  their timing, power and drop are estimates;
- the same-word assertion and the new gates' assertions run at RTL only,
  because netlists carry no assertion; on the netlists the collision mode
  stands in for the first, and a check in the register-file model was not
  added, because the random start states of the gate-level runs can put
  equal CT0 addresses on both ports before the reset acts;
- a core reset that no longer cleared the CT0 write enable is caught by the
  RTL assertion alone, not by the bench's output checks, and the bench
  places one reset in the middle of each CT0 case rather than at its edges;
- the 1.1 ECO finds changed endpoints by simulating both netlists on 4,096
  random patterns; a change that they missed would be left to the sign-off
  equivalence check against the patched synthesis, which passed;
- in release 1.1 the new cell `eco_cell_0` sits 39 um from a reused base gate
  and 39 um from a counter register, with long input wires; every stage
  still meets timing with the same worst slack;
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
- the scan chains are proven by shift simulation.

## Use

The project needs the installed `signoff` command (the sign-off checks),
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD for the hand-off read-back,
KLayout for the picture and the GDS merge, Verilator and Python 3. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

CI runs in three parts side by side, once the source copies and the 1.0
placement that more than one part reads are made. The 1.x part (`make
ci-one-pipe`) runs the model tests, the 1.0 placed gates and early
sign-off, the equivalence run and the RTL checks of every release. The
layout part (`make ci-layouts`) places releases 1.2 and 1.3 and holds
their placed databases to the floorplan and scan targets, the constraint
gates and the early sign-off, with the 1.4 constraints as well, and shows
each gate failing on a bad input. For release 2.0, CI runs the copy's
lock, design, bench, coverage and mutants checks, the twelve 1.4 runs with
`PIPES` = 1, and the flow through placement with its placed checks and the
early sign-off. The 2.0 routing,
sign-off run, own checks on the routed database and equivalence run are
left to `make signoff`, because the routed flow and a sign-off run of
113,000 cells take about 40 minutes together, twice the CI aim of 20
minutes. `make ci` prints the logs of the layout part and the 2.0 part
at the end.

The 20-minute aim is not met. On an idle machine, `.ci/run` with an empty
HOME took 23 min 51 s on a clean clone of commit 2521431, with all three
parts passing (R43).

Other targets:

| Target | Does |
|---|---|
| `make` | the 1.0 and the 2.0 databases, each to GDS |
| `make synth` | synthesis at SS |
| `make place` | floorplan, power grid, scan and placement |
| `make gds` | clock tree, routing and GDS |
| `make xcheck` | four-state reset simulation |
| `make scan-shift` | shift through every scan chain |
| `make unit` | every unit bench |
| `make mutant-asserts` | the three surviving mutants, each against its assertion |
| `make reports` | SLVT share, floorplan and scan targets, port clocks at SS and FF, pin map, notch markers, stage slack, control-register fanout |
| `make check`, `make check-clone` | floorplan and scan targets on the placed database, and after the register copies |
| `make placed-checks` | unconstrained endpoints, constraints that match nothing, placement, macros and supplies on the placed database |
| `make early` | the early sign-off on the placed DEF |
| `make picture` | `doc/layout.png` from the routed DEF |
| `make eco` | release 1.1: the patched copy of the sources, its synthesis and the ECO on the 1.0 route database, to GDS |
| `make eco-checks` | the reports, four-state check, scan shift and unit benches on the ECO database, and every bench run on its routed netlist with the collision mode |
| `make eco-ci` | the CT0 schedule replay, the collision mode and the same-word assertion on the 1.0 RTL (both must fail), the patched copy with the collision mode, the CT0 reset assertion against a mutant, and the ECO's lock, design, bench, coverage and mutants |
| `make eco-picture` | `doc/eco_cells.png`, the new and removed cells of the ECO |
| `make power` | release 1.2: the patched copy of the project and its flow to GDS in `build/txpe-power` |
| `make power-checks` | the reports (25 ps per stage), four-state check, scan shift, unit benches and assertion mutants on the 1.2 copy and database, and every bench run on its routed netlist with the collision mode |
| `make power-ci` | every bench run of the 1.2 RTL in four states with the collision mode, the 1.0 CT0 map on the 1.2 RTL (must fail), the assertion mutants, and the copy's lock, design, bench, coverage and mutants |
| `make power-check`, `power-placed`, `power-early` | the floorplan and scan targets, the placed gates and the early sign-off on the 1.2 placed database |
| `make power-picture` | `doc/layout_1_2.png` from the 1.2 routed DEF |
| `make grade` | release 1.3: the patched copy of the project and its flow at 800 ps to GDS in `build/txpe-1g25` |
| `make grade-checks` | the reports (25 ps per stage), four-state check, scan shift, unit benches and assertion mutants on the 1.3 copy and database, every bench run on its routed netlist with the collision mode, and the worst path of each class at SS and FF |
| `make grade-reset-sweep` | the core and fabric reset runs over 25 clock periods on the 1.3 RTL (all must pass) and the 1.2 RTL (core resets must fail, DR-45) |
| `make grade-ci` | every bench run of the 1.3 RTL in four states with the collision mode, the assertion mutants, and the copy's lock, design, bench, coverage and mutants |
| `make grade-check`, `grade-placed`, `grade-early` | the floorplan and scan targets, the placed gates and the early sign-off on the 1.3 placed database |
| `make grade-faults` | each placed gate and the early sign-off on a bad copy of the 1.3 placed database or constraints, where it must fail |
| `make grade-picture` | `doc/layout_1_3.png` from the 1.3 routed DEF |
| `make grade-report` | the 1.3 workload power by class, unit, macro and gate against 1.2 |
| `make dft` | release 1.4: the patched copy, its synthesis and the metal-only ECO on the 1.3 final database, to GDS in `build/txpe-dft` |
| `make dft-checks` | the 1.3 own checks on the 1.4 copy and database, the one-pin netlist difference, the routed netlist's bench runs, the path classes and the capture test |
| `make dft-placed`, `dft-early` | the placed gates and the early sign-off with the 1.4 constraints on the 1.3 placed database |
| `make dft-capture` | the capture test of the gates' enables on the 1.4 netlist (must pass) and the 1.3 netlist (must detect none) |
| `make dft-ci` | every bench run of the 1.4 RTL with the collision mode, and the copy's lock and design |
| `make handoff` | GDS, LEF abstract, netlists, SPEF, SDC of the three modes and Liberty models of the 1.4 database, read back |
| `make grade-handoff` | the same views of the 1.3 database |
| `make dft-lef-compare` | the 1.4 abstract against that of 1.3 |
| `make power-handoff` | the same views of the 1.2 database |
| `make model-accuracy` | the SS and FF models against flat routed timing |
| `make two-pipe` | release 2.0: the copy of the project with the whole files of `two_pipe/`, and its flow to GDS in `build/txpe-2p` |
| `make two-pipe-one` | the twelve runs of the 1.4 bench on the 2.0 sources with `PIPES` = 1, at a latency of 884 |
| `make two-pipe-bench` | every run of the two-pipe bench on the 2.0 RTL |
| `make two-pipe-checks` | the reports (25 ps per stage), four-state check, scan shift, unit benches and assertion mutants on the 2.0 copy and database, the shared buses, every bench run on its routed netlist and the capture test |
| `make two-pipe-buses` | slack and length of the buses that the pipes share |
| `make two-pipe-capture` | the capture test of every gate enable on the 2.0 netlist |
| `make two-pipe-rtl-placed` | the rtl and equiv checks of `signoff` on the placed 2.0 netlist, where the rtl check pairs every register without `[[retimed]]` |
| `make two-pipe-equivalence` | the placed 2.0 netlist against the RTL in the equivalence checker (a listed miss: no proof) |
| `make two-pipe-ci` | the `PIPES` = 1 runs, the placed checks, the early sign-off and the copy's lock, design and bench |
| `make two-pipe-signoff` | `signoff run signoff/txpe_2p.toml` on the 2.0 database |
| `make two-pipe-picture` | `doc/layout_2_0.png` from the 2.0 routed DEF |
| `make signoff` | the 1.0 base, the 1.1 ECO, the 1.2 re-implementation, the 1.3 speed grade and the 1.4 ECO, each to GDS with `signoff` at the release bars and its own checks, the hand-off views of 1.3 and 1.4, and beside them the 2.0 database with its own checks and then its sign-off run (without the release bars), the rtl and equiv checks on its placed netlist and its equivalence run |

`build/` holds every generated file. Each stage runs again only when the
content of its inputs changes.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file, as released in 1.0 |
| `eco/` | patches of release 1.1 to the sources, and the CT0 schedule replay |
| `power/` | patches of release 1.2 to the RTL, tests and flow, applied after those of `eco/` |
| `grade/` | patches of release 1.3 to the RTL, constraints and flow, applied after those of `power/` |
| `dft/` | patches of release 1.4 to the RTL, constraints and flow, applied after those of `grade/` |
| `two_pipe/` | release 2.0 as whole files (RTL, constraints, flow, its checks) and the two-pipe bench patch, applied after those of `dft/` |
| `model/` | reference model and its tests |
| `tb/`, `tests/` | top-level testbench, vectors and their generator, unit benches, scan shift and capture tests |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, picture and hand-off scripts |
| `tools/` | tool command lines, synthesis script, versions |
| `scripts/` | own checks and reports, the power breakdown |
| `signoff/` | sign-off configurations of 1.0, the 1.1 ECO, 1.2, 1.3, the 1.4 ECO and 2.0, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes, routed results, release notes |
| `runs/` | run table and records |
