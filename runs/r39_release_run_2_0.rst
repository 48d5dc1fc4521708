.. ============================================================================
.. r39_release_run_2_0.rst : make signoff over six designs, clean clone
.. ============================================================================

==============================================================
R39 CI and make signoff over all six designs from a clean clone
==============================================================

1. Run
======

Commit cd418bd was cloned into an empty folder with no ``build/``.
``.ci/run`` ran first, then ``make signoff`` with an empty home folder.
The run was stopped before its end, at the landing of this work, during
the 2.0 sign-off run, so the 2.0 verdict, the 2.0 equivalence run and the
closing verdict line of ``make signoff`` were not reached.

.. table:: Steps of R39

   ============================ =========== ==============================================
   Step                         Ended       Result
   ============================ =========== ==============================================
   ``.ci/run``                  10:16       CI PASSED in 35 min 47 s, with the 1.x and
                                            2.0 parts side by side and an rtl check of
                                            30 minutes on the same machine
   1.0 sign-off                 10:49       SIGNOFF PASS ``txpe``, 28 passed
   1.1 sign-off                 11:32       SIGNOFF PASS ``txpe_eco``, 29 passed
   2.0 database and own checks  11:13       status 0, every own check passed
   1.2 sign-off                 12:12       SIGNOFF PASS ``txpe_power``, 29 passed
   1.3 sign-off                 13:02       SIGNOFF PASS ``txpe_1g25``, 28 passed
   1.4 sign-off                 13:54       SIGNOFF PASS ``txpe_dft``, 29 passed
   2.0 sign-off                 not reached stopped after grid (14 checks passed so far)
   ============================ =========== ==============================================

The lock check was not applicable in the clone, which has no locked
limits beside it. No own check of 1.0 to 1.4 printed a failure, but the
verdict line that sums them was not reached. The 2.0 part printed, among
others:

.. code-block:: text

   PASS every run of the 1.4 bench on the 2.0 sources with PIPES = 1, at a latency of 884
   PASS every run of the two-pipe bench passes on the routed netlist
   PASS  equiv        6 of 6 items passed, 801 s
   PASS  gatesim      24 of 24 items passed, 977 s

2. Not run or open
==================

- The 2.0 sign-off verdict, the 2.0 equivalence run and the closing
  verdict of ``make signoff`` were not reached.
- ``make two-pipe-rtl-placed`` and the 2.0 coverage and mutants checks in
  CI came after commit cd418bd and are not part of R39 (run R40 and the
  README give their results).
- The CI time was taken on a shared machine and does not show the 20-minute
  aim.
