.. ============================================================================
.. r23_release_1_2.rst : release run of release 1.2, clean checkout
.. ============================================================================

==============================================
R23 Release 1.2 from a clean checkout
==============================================

Commit e9c0bcc was cloned into an empty folder with an empty home folder
and no ``build/``. In that checkout, ``.ci/run`` ran first and then ``make
signoff``. That command rebuilt the 1.0 base from the RTL to the GDS and ran
its whole sign-off with the release bars and its own checks. It then built
the 1.1 ECO on the 1.0 route database and signed it off with its own
checks, and then the patched copy of release 1.2, its flow to GDS on the
1.0 floorplan with the pins of 1.1, its whole sign-off, its own checks, the
power report and the hand-off views of the 1.2 database with their
read-back and the timing model comparison. Everything passed, and both
commands exited 0.

.. table:: Release run

   ======================== ============ =============================================
   Step                     Time         Result
   ======================== ============ =============================================
   ``.ci/run``              9 min 46 s   CI PASSED, with the 1.1 and 1.2 copies'
                                         lock, design, bench, coverage and mutants
   ``make signoff``         53 min 2 s   SIGNOFF PASS for ``txpe``, ``txpe_eco`` and
                                         ``txpe_power`` with the release bars, every
                                         own check of the three passed, exit 0
   ======================== ============ =============================================

.. code-block:: text

   SIGNOFF PASS txpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txpe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 152 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txpe_power: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS every run of the 1.2 RTL passes with the collision mode and its assertions
   PASS every stage meets setup with 25 ps to spare, and every register of the units is in exactly one stage
   PASS scan shift through 16 chains of /var/cache/release-1.2/build/txpe-power/verify/scan/layout.v
   PASS tests/unit/line/run.sh
   PASS every run of the 1.2 routed netlist passes with the collision mode
   PASS model txpe_ss within -2 to +15 ps of flat timing at every timed port
   verdicts: 1.0 sign-off 0, 1.0 own checks 0, 1.1 sign-off 0, 1.1 own checks 0, 1.2 sign-off 0, 1.2 own checks 0

The rebuilt 1.0 database gave the figures of run R18 exactly, the 1.1 ECO
those of run R21, and the 1.2 database those of run R22, with ``record``
passing 18 of 18 items for each configuration against
``runs/signoff.csv``. The three releases are compared in the following
table.

.. table:: Releases 1.0, 1.1 and 1.2

   ================================ ============ ============ ============
   Figure                           1.0          1.1          1.2
   ================================ ============ ============ ============
   workload power                   63.31 mW     63.32 mW     53.82 mW
   setup slack, SS, ``func``        +42.986 ps   +42.986 ps   +31.554 ps
   hold slack, FF                   +7.935 ps    +7.898 ps    +11.821 ps
   placed cells                     56,218       56,221       58,616
   cell area                        8,406.4 um2  8,406.7 um2  9,019.9 um2
   wire length                      246,474 um   246,638 um   276,185 um
   static drop, worst rail          2.06%        2.06%        1.98%
   latency                          884 cycles   884 cycles   884 cycles
   ================================ ============ ============ ============

The power report of the run (``make power-report``,
``build/txpe-power/reports/power.txt``) equals that of run R22 line for
line in its class table. ``lock`` had nothing to compare in the clone and
is not applicable there; ``signoff lock`` in the working tree passes.
Nothing stands in ``signoff/pending``.

Not run: ATPG, a top-level route against the abstract, a comparison of the
TT model with flat timing, and a comparison of the 1.2 hand-off views with
those of 1.1 in this checkout (that comparison ran in the working tree on
the R22 database, which this run rebuilt with the same figures).
