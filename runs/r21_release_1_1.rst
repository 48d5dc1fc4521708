.. ============================================================================
.. r21_release_1_1.rst : release run of release 1.1, clean checkout
.. ============================================================================

==============================================
R21 Release 1.1 from a clean checkout
==============================================

Commit a1c2e4c was cloned into an empty folder with an empty home folder
and an empty ``build/``. In that checkout, ``.ci/run`` ran first and then
``make signoff``. That command rebuilt the 1.0 base from the RTL to the GDS
and ran its whole sign-off with the release bars and its own checks. It
then built the patched copy, its synthesis and the ECO on the 1.0 route
database, ran the ECO's whole sign-off with the release bars, its own
checks, the hand-off views of the ECO database with their read-back and the
timing model comparison. Everything passed, and both commands exited 0.

.. table:: Release run

   ======================== ============ =============================================
   Step                     Time         Result
   ======================== ============ =============================================
   ``.ci/run``              8 min 51 s   CI PASSED, with the ECO's lock, design,
                                         bench, coverage and mutants
   ``make signoff``         45 min 36 s  SIGNOFF PASS for ``txpe`` and for
                                         ``txpe_eco`` with the release bars, every
                                         own check of both passed, exit 0
   ======================== ============ =============================================

.. code-block:: text

   SIGNOFF PASS txpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 297 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txpe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   map 1.0: 4320 blocks, 4320 same-word cycles, 0 wrong reads
   map 1.1: 4320 blocks, 0 same-word cycles, 0 wrong reads
   PASS every run of the 1.0 RTL fails with the collision mode
   PASS the same-word assertion fires in every run of the 1.0 RTL
   PASS every run of the patched RTL passes with the collision mode and its assertions
   PASS the CT0 reset assertion fires when the write enable is kept in reset
   PASS every run of the ECO routed netlist passes with the collision mode
   PASS scan shift through 16 chains of build/txpe-eco/verify/scan/layout.v
   PASS model txpe_ss within -2 to +15 ps of flat timing at every timed port
   verdicts: 1.0 sign-off 0, 1.0 own checks 0, 1.1 sign-off 0, 1.1 own checks 0

The rebuilt 1.0 database gave the figures of run R18 exactly, and the ECO
database those of run R20, with ``record`` passing 18 of 18 items for each
configuration against ``runs/signoff.csv``. Both releases are compared in
the following table.

.. table:: Release 1.0 against release 1.1

   ================================ ================ ================
   Figure                           1.0              1.1
   ================================ ================ ================
   setup slack, SS, ``func``        +42.986 ps       +42.986 ps
   hold slack, FF                   +7.935 ps        +7.898 ps
   worst stage (bin multiply)       +36.4 ps         +36.4 ps
   placed cells                     56,218           56,221
   cell area                        8,406.4 um2      8,406.7 um2
   wire length                      246,474 um       246,638 um
   workload power                   63.31 mW         63.32 mW
   static drop, worst rail          2.06%            2.06%
   cells added, removed, resized    -                5, 2, 0
   nets rerouted                    -                21
   synthesis to GDS                 3 min 38 s       1 min 46 s
   layout stages                    2 min 22 s       15 s
   ================================ ================ ================

Times come from the output files of the clean build. The 1.0 layout
stages are floorplan, power grid, placement, register copies, clock tree and
routing. The ECO's are the ECO stage alone. Synthesis to GDS includes the
fill, extraction, reports and the GDS merge, which take about the same time
in both (66 s and 75 s). The ECO's synthesis, cone comparison and stage
took 31 s together.

``lock`` had nothing to compare in the clone and is not applicable there;
``signoff lock`` in the working tree passes. Nothing stands in
``signoff/pending``.

Not run: ATPG, a top-level route against the abstract, and a comparison of
the TT model with flat timing.
