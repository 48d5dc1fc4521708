.. ============================================================================
.. r03_mutants_bench_mismatch.rst : mutant run stopped before drawing
.. ============================================================================

=============================================
R03 Mutant run stops with no mutant inserted
=============================================

The first mutant and coverage run (commit 30891c7,
``signoff run signoff/txpe.toml --only mutants,coverage``) passed coverage
and stopped before drawing any mutant:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 52 s
   ERROR mutants      0 of 1 items passed, 66 s
     error run: with no mutant on, run test=workload of txpe_tb does not pass
     on the RTL as Yosys reads it: BENCH FAIL block 0 (X, started at cycle
     1274) differs from the model under set 1: sample 64 is (237, -57),
     expected (250, 111)

The plain bench passes on the same RTL, so the difference lies in how the RTL
is simulated after it is read for mutation. Only blocks under a coefficient
set differ, which points at the coefficient engine, the banks or the
multiply, several of which run on gated clocks. The cause and the fix are
recorded in the run that follows.
