.. ============================================================================
.. release_notes.rst : what release 1.0 of txpe holds
.. ============================================================================

======================
txpe release 1.0
======================

1. Release
==========

Release 1.0 of ``txpe`` is commit f676c5f, tagged ``v1.0``. It is the block
at ``PIPES`` = 1 as it is handed to the top level: the RTL and testbench,
the constraints of both modes, the flow from synthesis to GDS and the
hand-off views that ``make handoff`` builds from the routed database. Run
R18 built and signed it off from a clean checkout of that commit. The
commits after it on main change documents only.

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

2. Contents
===========

The hand-off views are listed in the integration notes, section 1, and are
rebuilt by ``make handoff`` into ``build/txpe/handoff/``. No view is
committed. The results report (``doc/results.rst``) is copied into the same
folder.

3. Figures
==========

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

4. Closed in this release
=========================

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

5. Open at this release
=======================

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
