.. ============================================================================
.. release_notes.rst : what each release of txpe holds
.. ============================================================================

======================
txpe release notes
======================

1. Release 1.4
==============

1.1 Release
-----------

Release 1.4 of ``txpe`` is a metal-only ECO on the routed database of
release 1.3. Every clock gate takes ``scan_en`` alone as its test enable,
so in capture each gate follows its functional enable and a capture
pattern can observe the enable logic (design review DR-24). The base
layers, function, ports, latency and every figure of release 1.3 stay as
they are. Releases 1.0 to 1.3 stay buildable as released, and ``make
signoff`` rebuilds and signs off all five. The release commit and the
release run are given in the following table.

.. table:: Release run

   ======================== =================================================
   Step                     Result
   ======================== =================================================
   commit                   4f72506, run R36 from a clean checkout
   ``.ci/run``              CI PASSED in 17 min 35 s (R36)
   ``make signoff``         SIGNOFF PASS with the release bars for 1.0,
                            the 1.1 ECO, 1.2, 1.3 and the 1.4 ECO, every
                            own check of the five passed, 111 min 19 s
   hand-off read-back       13 views of the 1.4 database, no FAIL line,
                            abstract equal to that of 1.3
   timing models            SS and FF within -0.1 to +0.8 ps of flat timing
   ======================== =================================================

1.2 Change
----------

The change is one pin: the OR2 that drives the test enable tree of the 101
gates takes ``scan_en`` on both inputs, where its B pin had ``test_mode``
(specification, section 10, and run R35). Two patches of ``dft/`` make the
1.4 copy of the project after those of release 1.3:

- the test enable is ``scan_en`` alone, two line assertions skip the cycle
  after a shift edge, and the gate mutant follows the new line
  (``dft/01``);
- the ``capture`` constraints and the flow's third mode (``dft/02``).

``flow/metal_eco.tcl`` finds the cell by query from both sides, moves the
pin, and routes the two nets again on the 1.3 final database; no cell is
added, removed, moved or resized, and the fill stays. The plan was reviewed
before any change (DR-59 to DR-69). The sign-off configuration
``signoff/txpe_dft.toml`` includes the locked limits of the speed grade,
freezes base layers, placement, clock tree, ports, pins, pin order and
outline against the 1.3 final DEF, and keeps the 1.3 goals on power and
die area with goals of no cell changed and at most two nets rerouted. It
adds the ``capture`` mode, to which the locked limits give no entry, with
the values of ``shift``.

1.3 Views to take again
-----------------------

The abstract and the ``func`` and ``shift`` constraints are identical to
those of release 1.3. The GDS, both netlists, both SPEF files and the
three timing models must be taken again, and the new ``capture``
constraints added (integration notes, section 1.4). The test program must
follow the capture rules of the integration notes, section 5, and patterns
are per release.

1.4 Figures
-----------

Every figure of release 1.3 holds for release 1.4 (R35): setup +50.3 ps at
SS in ``func``, hold +12.7 ps at FF, 58.2 mW, 59,699 placed cells, SLVT
21.1%, utilization 53.7%. ``capture`` adds +1,091.8 ps of setup and +22.0
ps of hold at SS and +12.7 ps of hold at FF. The capture test detects 185
of the 202 faults of the gates' enables on 1.4 and none on 1.3.

1.5 Open at this release
------------------------

The items below are open, as the README lists them:

- The 16 faults of the macro gates stay undetected by single-capture
  patterns, and the macro arrays are tested by no block pattern.
- No capture run with delays was made, and no ATPG was run.
- The items open at release 1.3 stay open, except DR-24.

2. Release 1.3
==============

2.1 Release
-----------

Release 1.3 of ``txpe`` is the 1.25 GHz speed grade of release 1.2, with
the same function, ports, test modes, power levers and latency of 884
cycles, on an outline grown to the specification's utilization. Releases
1.0, 1.1 and 1.2 stay buildable as released: ``rtl/``, ``eco/``,
``power/``, the scripts of every stage and their sign-off configurations
are unchanged, and ``make signoff`` rebuilds and signs off all four. The
release commit and the release run are given in the following table.

.. table:: Release run

   ======================== =================================================
   Step                     Result
   ======================== =================================================
   commit                   a82ef66, run R34 from a clean checkout
   ``.ci/run``              CI PASSED in 20 min 23 s, beside another
                            build for most of it (R34)
   ``make signoff``         SIGNOFF PASS with the release bars for 1.0,
                            the 1.1 ECO, 1.2 and 1.3, every own check of the
                            four passed, 83 min 27 s
   hand-off read-back       12 views of the 1.3 database, no FAIL line
   timing models            SS and FF within -0.2 to +0.8 ps of flat timing
   ======================== =================================================

An earlier release run, R31 on commit ed2a0d5, passed before the fixes of
``grade/08`` and ``grade/09``. Commit a82ef66 replaces it as release 1.3.

2.2 Change
----------

``clk`` runs at 800 ps (1.25 GHz) at SS, 0.63 V and 100 C, against 889 ps,
and every stage keeps at least 25 ps (specification, section 9, and run
R33). Nine changes make it, each a patch of ``grade/`` that ``make grade``
applies to a copy of the project after those of ``eco/`` and ``power/``:

- the 800 ps constraints, with the crossing and reset bounds at one core
  cycle of 800 ps (``grade/01``);
- a bound of 1,200 ps on ``scan_en`` into the ``fab_clk`` registers in
  place of one core cycle, whose paths had taken repair's effort first and
  sized 478 report FIFO flops to x4 in 1.2 (``grade/02``);
- the bin multiply re-cut across its existing registers, with no cycle
  added (``grade/03``);
- the outline derived again at 54% (227.34 by 151.74 um), with the macros
  placed from the notch on their 1.0 columns and the pins in the order of
  1.2 (``grade/04``);
- a repair margin of 35 ps (``grade/05``);
- the core's status toggles cleared only after the core reset has returned
  from the fabric side, which fixes a false sticky ``STATUS`` bit after a
  core reset that every earlier release has (``grade/06``, design review
  DR-45);
- a bank gate assertion that skips a clock edge that the two-state
  simulator drops (``grade/07``, DR-46);
- each status toggle holds for four ``clk`` cycles after a flip, and an
  event in that time flips it when the hold ends, which fixes a fault of
  every earlier release: two framing errors two ``clk`` cycles apart could
  leave ``FRAMING_ERROR`` clear (``grade/08``, DR-53);
- in the clock tree step, each SRAM pin's gate is fed by a copy of the
  buffer above its leaf, not from that buffer's input net, which cut the
  port skew at SS from 60.3 ps to 12.3 ps (``grade/09``).

The plan was reviewed before any RTL (DR-35 to DR-44), the status reset
fix after it was written (DR-47 to DR-52), and the status event fix after
it was written (DR-54 to DR-58). The sign-off configuration
``signoff/txpe_1g25.toml`` includes the locked limits of the speed grade,
sets the power goal of 63.3 mW and the outline's die area as a goal.

2.3 Views to take again
-----------------------

Every view must be taken again (integration notes, section 1.3): the
outline, the pin coordinates and the supply straps move, ``clk`` runs at
800 ps, and the models' arcs are those of the new layout. Pin edges and
order are those of release 1.2. Software on any earlier release should
clear the sticky ``STATUS`` bits after a core reset before it waits on
them, and should not take a clear ``FRAMING_ERROR`` as proof that no beat
broke the framing.

2.4 Figures
-----------

The main figures of releases 1.2 and 1.3 are given in the following table.

.. table:: Release figures

   ================================== ================ ================
   Figure                             1.2 (R23)        1.3 (R34)
   ================================== ================ ================
   clock period                       889 ps           800 ps
   workload power                     53.8 mW          58.2 mW
   setup slack, SS, ``func``          +31.6 ps         +50.3 ps
   hold slack, FF                     +11.8 ps         +12.7 ps
   worst pipeline stage               +27.4 ps         +50.6 ps
   latency                            884 cycles       884 cycles
   throughput                         0.75 samples     0.75 samples
                                      per cycle        per cycle
   die box                            221.94 x 147.96  227.34 x 151.74
                                      um               um
   placed cells                       58,616           59,699
   SLVT share                         17.8%            21.1%
   utilization of the L               56.0%            53.7%
   static drop, worst rail            1.98%            2.17%
   largest control-register fanout    32               32
   ================================== ================ ================

Power, static drop and every timing figure on a path into or out of an SRAM
are estimates, as in the earlier releases.

2.5 Open at this release
------------------------

The items below are open, as the README lists them:

- Hold through gates with two inputs on one net may be about 8 ps
  optimistic, because the timers time such inputs one at a time.
- ``scan_en`` must settle within 40% of the period of each clock whose
  registers capture with it.
- The hold assertion of the status toggles was run only from a reset,
  never from a random start (DR-57).
- The input bank 0 clock pin is reached 74.1 ps after the mean of the
  ``clk`` registers at SS, where its gate stands at the macro's clock pin
  about 55 um from the copy that feeds it; the macro paths keep 101.2 ps
  of setup or more (R33).
- The items open at release 1.2 stay open, except its thin margins and the
  x4 report FIFO flops.

3. Release 1.2
==============

3.1 Release
-----------

Release 1.2 of ``txpe`` is commit e9c0bcc. It is a drop-in
replacement of release 1.1 at a lower workload power, with the same
function, ports, pins, pin order, outline, constraint sources and latency.
Releases 1.0 and 1.1 stay buildable as released: ``rtl/``, ``eco/``, the
scripts of every stage and their sign-off configurations are unchanged, and
``make signoff`` rebuilds and signs off all three. Run R23 built and signed
off the three releases from a clean checkout of that commit.

.. table:: Release run

   ======================== =================================================
   Step                     Result (run R23, commit e9c0bcc)
   ======================== =================================================
   ``.ci/run``              CI PASSED in 9 min 46 s
   ``make signoff``         SIGNOFF PASS with the release bars for 1.0, the
                            1.1 ECO and 1.2, every own check of the three
                            passed, 53 min 2 s
   hand-off read-back       12 views of the 1.2 database, no FAIL line
   timing models            SS and FF within -2 to +15 ps of flat timing
   ======================== =================================================

3.2 Change
----------

The workload power falls from 63.3 mW to 53.8 mW, below the 56.0 mW of the
specification, section 8 (run R22). Three levers make it:

- Each macro clock pin is gated, and runs only in the cycles that access its
  port (7.3 mW). The coefficient bank that the workload's set does not use
  is never clocked.
- Each input-bank word is read once, its high sample held for 16 cycles in a
  spare register file (0.9 mW).
- The delay lines of 4 samples and more in the transforms keep their words
  in place behind an output register, with a clock gate for each word, in
  place of shift registers (2.4 mW).

The RTL and test changes are the patches ``power/01`` to ``power/03`` and
``power/06``, which ``make power`` applies to a copy of the project after
the 1.1 patches of ``eco/``. The layout is a full re-implementation on the
1.0 floorplan by the project's own flow, with four flow patches, each made
for a report of run R22 (``power/04``, ``05``, ``07`` and ``08``). The
sign-off configuration ``signoff/txpe_power.toml`` freezes the ports, pins,
pin order and outline against the 1.1 route database and sets the power
goal. Every new gate has RTL assertions that it clocks every access and
nothing else, each seen to fire on a mutant.

3.3 Views to take again
-----------------------

The integration notes, section 1.2, compare each view with that of release
1.1. The GDS, both netlists, both SPEF files, both constraint files (new
reference registers, same budgets) and the three timing models must be
taken again. The LEF abstract is identical to that of release 1.1. The
fabric inputs' hold constraints rose by up to 66 ps, so a top must check
hold there again.

3.4 Figures
-----------

The main figures of releases 1.1 and 1.2 are given in the following table.

.. table:: Release figures

   ================================== ================ ================
   Figure                             1.1 (R21)        1.2 (R23)
   ================================== ================ ================
   workload power                     63.3 mW          53.8 mW
   setup slack, SS, ``func``          +43.0 ps         +31.6 ps
   hold slack, FF                     +7.9 ps          +11.8 ps
   worst pipeline stage               +36.4 ps         +27.4 ps
   latency                            884 cycles       884 cycles
   throughput                         0.75 samples     0.75 samples
                                      per cycle        per cycle
   placed cells                       56,221           58,616
   SLVT share                         15.6%            17.8%
   utilization of the L               53.6%            56.0%
   static drop, worst rail            2.06%            1.98%
   largest control-register fanout    32               32
   ================================== ================ ================

Power, static drop and every timing figure on a path into or out of an SRAM
are estimates, as in the earlier releases.

3.5 Open at this release
------------------------

The items below are open, as the README lists them:

- The clock gates are open in every test mode, so no capture pattern
  observes the enable logic of the new gates, and no ATPG was run (design
  review DR-24). Release 1.2 keeps this; release 1.4 closes it for the
  unit, spare-word and line-word gates.
- The power figure rests on the macro views' fixed energy for every clock
  edge and on zero-delay activity.
- Setup keeps 1.6 ps over the specification's 30 ps, and the worst stage 2.4
  ps over its 25 ps.
- The items open at release 1.1 stay open, except the CT0 hazard, which 1.1
  closed.

4. Release 1.1
==============

4.1 Release
-----------

Release 1.1 of ``txpe`` is commit a1c2e4c. It is a functional ECO on the
routed database of release 1.0, which stays buildable as released: the RTL
in ``rtl/``, the scripts of every stage and ``signoff/txpe.toml`` are those
of 1.0, and ``make`` still rebuilds the 1.0 database. The register-file
model gained a collision mode that is off in the 1.0 bench. Run R21 built
and signed off both releases from a clean checkout of that commit.

.. table:: Release run

   ======================== =================================================
   Step                     Result (run R21, commit a1c2e4c)
   ======================== =================================================
   ``.ci/run``              CI PASSED in 8 min 51 s
   ``make signoff``         SIGNOFF PASS with the release bars for 1.0 and for
                            the 1.1 ECO, every own check of both passed,
                            45 min 36 s
   hand-off read-back       12 views of the ECO database, no FAIL line
   timing models            SS and FF within -2 to +15 ps of flat timing
   ======================== =================================================

4.2 Change
----------

CT0 stores slot s of a block in word {s[7:5], s[4] ^ s[0], s[3:1]} of its
register file, in place of word s[7:1], so that no read meets a write to
the other half of its word (specification, section 4.3). Release 1.0 relied
on the register file returning the old word in one cycle of every block,
which no view of the macro states. With a model that returns unknown data
for such a read, every bench run of the 1.0 RTL fails (run R19). The fix
keeps the latency of 884 cycles, the ports and every output value.

The RTL and bench changes are the patches in ``eco/``, which ``make eco``
applies to a copy of the sources. The ECO stage copied the two changed
address cones from the patched synthesis into the 1.0 route database. It
added 5 cells, removed 2, rerouted 21 nets, moved no cell and needed no
repair, in 74 s (run R20). The sign-off configuration of the ECO
(``signoff/txpe_eco.toml``) freezes ports, pins, pin order, outline,
placement and clock tree against the 1.0 route database and bounds these
counts by the figures derived from the patch.

The 1.1 bench runs with the collision mode for CT0, CT1 and the mirror
buffer in every run, and every register-file wrapper asserts that no word
is read and written in one cycle.

4.3 Views to take again
-----------------------

The integration notes, section 1.1, compare each view with that of release
1.0. The GDS, both netlists, both SPEF files and the three timing models
must be taken again. The LEF abstract and both constraint files are
identical to those of release 1.0. No arc of the timing models moved by more
than 0.01 ps.

4.4 Figures
-----------

The main figures of both releases are given in the following table.

.. table:: Release figures

   ================================== ================ ================
   Figure                             1.0 (R18)        1.1 (R21)
   ================================== ================ ================
   setup slack, SS, ``func``          +43.0 ps         +43.0 ps
   hold slack, FF                     +7.9 ps          +7.9 ps
   worst pipeline stage (bin          +36.4 ps         +36.4 ps
   multiply)
   latency                            884 cycles       884 cycles
   throughput                         0.75 samples     0.75 samples
                                      per cycle        per cycle
   placed cells                       56,218           56,221
   SLVT share                         15.6%            15.6%
   utilization of the L               53.6%            53.6%
   workload power                     63.3 mW          63.3 mW
   static drop, worst rail            2.06%            2.06%
   largest control-register fanout    32               32
   mutants caught                     29 of 30,        29 of 30,
                                      18 of 20         18 of 20
   coverage                           100% lines,      100% lines,
                                      99.56% branches  99.56% branches
   ================================== ================ ================

Power, static drop and every timing figure on a path into or out of an SRAM
are estimates, as in release 1.0.

4.5 Open at this release
------------------------

The items below are open, as the README lists them:

- ``PIPES`` = 2 is not built, and design review DR-4 has no run.
- The three surviving mutants still count as survivors in the sign-off
  mutant check, which simulates without assertions.
- The SRAMs have no layout and typical views only.
- A core reset that no longer cleared the CT0 write enable is caught by the
  RTL assertion alone, not by any output check of the bench, and the bench
  places one reset in the middle of each CT0 case.
- The ECO finds changed endpoints by simulating 4,096 random patterns. A
  change that they miss is left to the sign-off equivalence check, which
  passed.
- Some testbench sections start from another section's end state at gate
  level, and ``config_timing`` shows a missing word-0 hold through its data
  in one case only.
- The scan chains are proven by shift simulation, and no ATPG was run.

5. Release 1.0
==============

5.1 Release
-----------

Release 1.0 of ``txpe`` is commit f676c5f. It is the block
at ``PIPES`` = 1 as it is handed to the top level: the RTL and testbench,
the constraints of both modes, the flow from synthesis to GDS and the
hand-off views that ``make handoff`` builds from the routed database. Run
R18 built and signed it off from a clean checkout of that commit. The
commits after it changed documents only, up to the work of release 1.1.

.. table:: Release run

   ======================== =================================================
   Step                     Result (run R18, commit f676c5f)
   ======================== =================================================
   ``.ci/run``              CI PASSED in 7 min 14 s
   ``make signoff``         SIGNOFF PASS with the release bars, every own
                            check passed, 32 min 45 s
   hand-off read-back       12 views, no FAIL line
   timing models            SS and FF within -2 to +15 ps of flat timing
   ======================== =================================================

5.2 Contents
------------

The hand-off views are listed in the integration notes, section 1. Those of
release 1.0 are rebuilt by ``make handoff HANDOFF_FROM=build/txpe/final
HANDOFF=build/txpe/handoff``. No view is committed. The results report
(``doc/results.rst``) is copied into the same folder.

5.3 Figures
-----------

The main figures of the release run are given in the following table.

.. table:: Release figures

   ================================== ==========================
   Figure                             Value
   ================================== ==========================
   setup slack, SS, ``func``          +43.0 ps
   hold slack, FF                     +7.9 ps
   worst pipeline stage               +36.4 ps (bin multiply)
   latency                            884 cycles, fixed
   throughput                         0.75 samples per cycle
   die area                           32,838 um2 (L in a 221.94
                                      x 147.96 um box)
   cells                              56,218 (60,915 with taps)
   SLVT share                         15.6%
   utilization of the L               53.6%
   workload power                     63.3 mW (estimate)
   static drop, worst rail            2.06% (estimate)
   largest control-register fanout    32
   mutants caught                     29 of 30, 18 of 20
   coverage                           100% lines, 99.56% branches
   ================================== ==========================

Power, static drop and every timing figure on a path into or out of an SRAM
rest on the SRAMs' typical-only views and specified powers, so they are
estimates. No port path of the timing models starts or ends at an SRAM.

5.4 Closed in release 1.0
-------------------------

Since the signed-off layout of run R15, this release closes the following:

- the register slave's data-phase flag is cleared on a reset of both
  domains, so the first reset after power-up ends with no ERROR on a bus
  whose only HREADY source is the slave, and the four-state check from
  power-up passes with that bus;
- every copy of a control register is in a scan chain of its clock, and the
  shift simulation of the routed netlist covers the copies;
- the router's 258 markers at the ``smp_*`` pins are traced to its own
  obstruction over the notch (R16);
- the testbench simulates reset port edges next to a clock edge for both
  outcomes of the synchronizer's first stage, runs the four coefficient-set
  runs from their own starts, and ``config_timing`` catches a missing word-0
  hold through its data check;
- the three surviving mutants have rules in the specification and
  assertions in the RTL, each seen to fail on its mutant;
- the layout picture shows the units and the data flow;
- the hand-off views are complete and read back, the timing models are
  compared with flat timing, and the integration notes cover pins,
  supplies, clocks, resets, test and the known limits.

5.5 Open at release 1.0
-----------------------

The items below are open, as the README lists them:

- ``PIPES`` = 2 is not built, and design review DR-4 has no run.
- The three surviving mutants still count as survivors in the sign-off
  mutant check, which simulates without assertions.
- The SRAMs have no layout and typical views only.
- CT0 relies on the register file's old-data behaviour.
- Some testbench sections start from another section's end state at gate
  level, and ``config_timing`` shows a missing word-0 hold through its data
  in one case only.
- The scan chains are proven by shift simulation, and no ATPG was run.
