.. ============================================================================
.. r34_release_1_3.rst : release run of release 1.3 with the status event fix
.. ============================================================================

==============================================
R34 Release 1.3 from a clean checkout
==============================================

Commit a82ef66 was cloned into an empty folder with an empty home folder
and no ``build/``. In that checkout, ``.ci/run`` ran first and then ``make
signoff``, as in R31: the 1.0 base from the RTL to the GDS with the release
bars and its own checks, the 1.1 ECO on the 1.0 route database, the patched
copy of release 1.2 on the 1.0 floorplan, and the patched copy of release
1.3 with ``grade/08`` and ``grade/09``, its flow at 800 ps to GDS, its
whole sign-off, its own checks, the power report and the hand-off views of
the 1.3 database with their read-back and the timing model comparison.
Everything passed, and both commands exited 0.

.. table:: Release run

   ======================== ============ =============================================
   Step                     Time         Result
   ======================== ============ =============================================
   ``.ci/run``              20 min 23 s  CI PASSED, with the 1.1, 1.2 and 1.3 copies'
                                         lock, design, bench, coverage and mutants,
                                         the 1.3 reset sweep, the status proof and
                                         the status bench
   ``make signoff``         83 min 27 s  SIGNOFF PASS for ``txpe``, ``txpe_eco``,
                                         ``txpe_power`` and ``txpe_1g25`` with the
                                         release bars, every own check of the four
                                         passed, exit 0
   ======================== ============ =============================================

A rebuild of the 1.3 database in the project's own checkout (R33's repeat)
ran beside ``.ci/run`` for all but its first two minutes and beside ``make
signoff`` for its first 11 minutes, so both times are longer than on an
idle machine (15 min 11 s and 70 min 20 s in R32). The ``build/`` folder
held 0.9 GB after ``.ci/run`` and 13.2 GB after ``make signoff``.
``.ci/run``'s status checks printed:

.. code-block:: text

   PASS the status toggles of the 1.3 RTL hold and lose no event, and the 1.2 RTL fails the hold
   PASS the status bench passes on the 1.3 RTL, and the 1.2 RTL misses 5 framing error pairs
   CI PASSED

``make signoff`` printed:

.. code-block:: text

   SIGNOFF PASS txpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS txpe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS txpe_power: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS txpe_1g25: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   PASS every view is present in build/txpe-1g25/handoff (12 files)
   PASS model txpe_ss within -2 to +15 ps of flat timing at every timed port
   PASS model txpe_ff within -2 to +15 ps of flat timing at every timed port
   verdicts: 1.0 sign-off 0, 1.0 own checks 0, 1.1 sign-off 0, 1.1 own checks 0, 1.2 sign-off 0, 1.2 own checks 0, 1.3 sign-off 0, 1.3 own checks 0

``record`` passed 18 of 18 items for each configuration against
``runs/signoff.csv``, so each release's figures are within 2% of R18, R21,
R22 and R33. The 1.3 database gave the figures of R33 exactly: +50.27 ps
setup at SS, +12.658 ps hold at FF, 58.172 mW, 52,657 cells after
synthesis and 9,129.5 um2 of cell area. Both timing
models lie within -0.2 to +0.8 ps of flat timing at every timed port
(integration notes, section 6). ``lock`` is not applicable in the clean
checkout, which has no copy of the locked files beside it; in the
project's own checkout it passes.
