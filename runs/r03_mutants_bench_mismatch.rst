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

Cause and fix
=============

The coefficient engine built each 128-bit bank word with an indexed part
select, ``write_data[32 * slot +: 32]``. Read for mutation, the select comes
back with a signed offset, and the simulator then takes the offset with the
wrong sign. Only slot 0 of each bank word was written, so every block under
a set failed. The same fault showed in the coefficient unit testbench on a
copy of ``txpe_coef`` read the same way, and in a ten-line case where a
second simulator gave the right answer. Taking the mutation logic out of a
bank's clock path changed nothing, so a clock race was ruled out.

The engine now builds the word from one fixed 32-bit slice per slot
(commit 0369d4c). The synthesized netlist is unchanged byte for byte.

.. table:: Mutant run before and after

   =========================== ===================== ======================
   Item                        Before (30891c7)      After (24cab94)
   =========================== ===================== ======================
   mutants, all modules        not drawn             29 of 30 caught
   mutants, control logic      not drawn             18 of 20 caught
   coverage, lines             passed                100% (1,091 of 1,091)
   coverage, branches          passed                99.55% (444 of 446)
   time on 4 cores             66 s (stopped)        409 s mutants, 59 s coverage
   =========================== ===================== ======================

Three survivors were answered with new bench checks (the engine reading as
idle during a set, the configuration sender not waiting for its
acknowledge, a wrong exponent for denominators below 256). Three remain:
the mirror's output valid stuck at 1, the clock gates always open in
functional mode, and a spurious column-rotate marker in the first cycles
after a reset. None of them changes a port in functional mode by analysis;
the mutant check's proof did not settle them and no test was found that
the specification allows to catch them.
