.. ============================================================================
.. r36_release_1_4.rst : release run of release 1.4
.. ============================================================================

==============================================
R36 Release 1.4 from a clean checkout
==============================================

Commit 4f72506 was cloned into an empty folder with an empty home folder
and no ``build/``. In that checkout, ``.ci/run`` ran first and then ``make
signoff``: the 1.0 base from the RTL to the GDS, the 1.1 ECO, the 1.2 and
1.3 copies with their flows, and the 1.4 copy with the metal-only ECO on
the 1.3 final database, each with its whole sign-off at the release bars
and its own checks, the power reports, the hand-off views of 1.3 and 1.4
with their read-back and model comparison, and the abstract comparison.
Everything passed, and both commands exited 0.

.. table:: Release run

   ======================== ============= =============================================
   Step                     Time          Result
   ======================== ============= =============================================
   ``.ci/run``              17 min 35 s   CI PASSED, with the 1.4 copy's bench runs
                                          with the collision mode and its lock and
                                          design checks added
   ``make signoff``         111 min 19 s  SIGNOFF PASS for ``txpe``, ``txpe_eco``,
                                          ``txpe_power``, ``txpe_1g25`` and
                                          ``txpe_dft`` with the release bars, every
                                          own check of the five passed, exit 0
   ======================== ============= =============================================

The machine was otherwise idle. The ``build/`` folder held 17 GB after
``make signoff``. The verdict line read:

.. code-block:: text

   verdicts: 1.0 sign-off 0, 1.0 own checks 0, 1.1 sign-off 0, 1.1 own checks 0,
   1.2 sign-off 0, 1.2 own checks 0, 1.3 sign-off 0, 1.3 own checks 0,
   1.4 sign-off 0, 1.4 own checks 0

Each release gave the figures of its own record, as the following table
gives (setup at SS in ``func``, hold at FF, power on the workload).

.. table:: Figures of the five releases

   ============ =========== ========= ========= ========= ===========
   Release      Record      Setup ps  Hold ps   mW        Cell um2
   ============ =========== ========= ========= ========= ===========
   1.0          R18         +43.0     +7.9      63.31     8,406.4
   1.1          R21         +43.0     +7.9      63.32     8,406.7
   1.2          R22         +31.6     +11.8     53.82     9,019.9
   1.3          R33         +50.3     +12.7     58.17     9,129.5
   1.4          R35         +50.3     +12.7     58.17     9,129.5
   ============ =========== ========= ========= ========= ===========

The 1.4 sign-off kept 0 cells added, removed, resized and moved, 2 nets
rerouted and every frozen item at 0 changes, and ``capture`` gave +1,091.8
ps of setup and +22.0 ps of hold at SS and +12.7 ps of hold at FF. Its
record check passed against the row of R35, and the mutant check caught 29
of 30 and 19 of 20. The capture test detected 185 of 202 faults on 1.4 and
none on 1.3. The 1.4 hand-off read back 13 views, both models lie within
-0.1 to +0.8 ps of flat timing, and the abstract equals that of 1.3.
