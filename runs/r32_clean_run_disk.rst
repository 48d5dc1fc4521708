.. ============================================================================
.. r32_clean_run_disk.rst : clean-checkout run after the CI build folder cut
.. ============================================================================

==============================================
R32 Clean-checkout run with the smaller build
==============================================

A CI run on a machine whose disk was full failed after 781 s: the bench
builds of the last two 1.3 line mutants could not be written, and the
failure named no cause. Each mutant's bench build was kept after its run,
and those builds filled about 3.4 GB of the 4.6 GB peak of a clean run's
``build/`` folder. Commit 875f449 removes each mutant's bench objects after
its run and keeps its logs.

Commit 875f449 was then cloned into an empty folder, with an empty home
folder and no ``build/``, and ``.ci/run`` and ``make signoff`` ran in it as
in R31.

.. table:: Clean-checkout run on 875f449

   ======================== ============ =============================================
   Step                     Time         Result
   ======================== ============ =============================================
   ``.ci/run``              15 min 11 s  CI PASSED; the ``build/`` folder peaked at
                                         1.29 GB
   ``make signoff``         70 min 20 s  SIGNOFF PASS for ``txpe``, ``txpe_eco``,
                                         ``txpe_power`` and ``txpe_1g25`` with the
                                         release bars, every own check passed,
                                         exit 0
   ======================== ============ =============================================

``record`` passed 18 of 18 items for each configuration, and the 1.3
database gave the figures of R30 and R31 (+59.5 ps setup at SS, +9.6 ps
hold at FF, 59,810 placed cells, 9,136.3 um2 of cell area). From the peak
of 1.29 GB, commit 1b4f1c9 makes ``.ci/run`` stop at its start, with the
free and needed figures, when the checkout's folder has less than 3 GB
free.
