.. ============================================================================
.. r31_release_1_3.rst : release run of release 1.3, clean checkout
.. ============================================================================

==============================================
R31 Release 1.3 from a clean checkout
==============================================

Commit ed2a0d5 was cloned into an empty folder with an empty home folder
and no ``build/``. In that checkout, ``.ci/run`` ran first and then ``make
signoff``. That command rebuilt the 1.0 base from the RTL to the GDS and
signed it off with the release bars and its own checks, then the 1.1 ECO on
the 1.0 route database, then the patched copy of release 1.2 on the 1.0
floorplan, and then the patched copy of release 1.3, its flow at 800 ps to
GDS on the grown outline, its whole sign-off, its own checks, the power
report and the hand-off views of the 1.3 database with their read-back and
the timing model comparison. Everything passed, and both commands exited 0.

.. table:: Release run

   ======================== ============ =============================================
   Step                     Time         Result
   ======================== ============ =============================================
   ``.ci/run``              14 min 20 s  CI PASSED, with the 1.1, 1.2 and 1.3 copies'
                                         lock, design, bench, coverage and mutants
                                         and the 1.3 reset sweep
   ``make signoff``         71 min 6 s   SIGNOFF PASS for ``txpe``, ``txpe_eco``,
                                         ``txpe_power`` and ``txpe_1g25`` with the
                                         release bars, every own check of the four
                                         passed, exit 0
   ======================== ============ =============================================

.. code-block:: text

   SIGNOFF PASS txpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS txpe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS txpe_power: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS txpe_1g25: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   PASS model txpe_ss within -2 to +15 ps of flat timing at every timed port
   PASS model txpe_ff within -2 to +15 ps of flat timing at every timed port
   verdicts: 1.0 sign-off 0, 1.0 own checks 0, 1.1 sign-off 0, 1.1 own checks 0, 1.2 sign-off 0, 1.2 own checks 0, 1.3 sign-off 0, 1.3 own checks 0

``record`` passed 18 of 18 items for each configuration against
``runs/signoff.csv``, so each release's figures are within 2% of R18, R21,
R22 and R30. The 1.3 database gave the figures of R30 exactly: +59.496 ps
setup at SS, +9.558 ps hold at FF, 57.783 mW, 59,810 placed cells and
9,136.3 um2 of cell area. ``lock`` is not applicable in the clean checkout,
which has no copy of the locked files beside it; in the project's own
checkout it passes.
