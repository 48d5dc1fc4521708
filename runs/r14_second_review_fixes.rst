.. ============================================================================
.. r14_second_review_fixes.rst : second review fixes and their sign-off
.. ============================================================================

=================================================
R14 Second review fixes, routed and signed off
=================================================

1. Cause
========

A second review of the plan gave five cases (design review DR-9 to DR-13).
A directed bench run was written for each from the specification. On the
RTL frozen at 0369d4c every run of the new bench stops at its first check,
which finds ``fab_hreadyout`` at 1 in the power-up fabric reset (DR-12), and
three cases fail their own checks, as the following table shows. The RTL was
changed at their cause. DR-9 and DR-13 rest on logic that the fixes leave as
it was (the report FIFO's word count, the configuration sender and the
engine's copy at word 0), so the design was left alone there. Their runs
pass on the fixed RTL and fail on copies with that logic broken.

.. table:: Second review cases

   ===== ================== ============================================= ===============================
   ID    Bench run          Frozen RTL                                    Broken copy of the fixed RTL
   ===== ================== ============================================= ===============================
   DR-9  ``report_restart`` stops at the DR-12 check                      fails with the word count not
                                                                          cleared by a core reset
   DR-10 ``default_delay``  fails: ``output is 4095 LSB from input        n/a
                            sample 33``
   DR-11 ``reset_phase``    fails: ``blk_in_ready changed 222 ps``        n/a
                            after an edge, with the port, and
                            ``fab_rpt_ready changed 949 ps``
   DR-12 ``ahb_reset``      fails: ``fab_hreadyout`` 1 while the fabric   n/a
                            reset is asserted, and OKAY for ERROR
   DR-13 ``config_timing``  stops at the DR-12 check                      fails with word 0 taken while a
                                                                          written value is on its way, or
                                                                          with ``LAMBDA`` copied during a
                                                                          set
   ===== ================== ============================================= ===============================

2. Fix
======

The fixes are in the following commits:

- f329ede: the reset synchronizers are two plain flops, so both reset edges
  are synchronized;
- adbf542: the default set C1 = rnd(8192 W256^(32k), 14), C2 = 0 replaces
  unit gain;
- 39e8076: the register slave holds ``fab_hreadyout`` at 0 in a fabric
  reset and ends a held transfer with a two-cycle ERROR;
- 919063c: the RTL's assertions wait for a known reset, which the four-state
  simulator needs now that the reset is unknown for two edges.

The outline stays as frozen in R09. The RTL is frozen again at 919063c.

Three failures on the way were mended before the sign-off run:

- The constraint check found four unconstrained endpoints, the D pins of
  the synchronizers' first stages, when the reset ports had only a
  ``set_max_delay``. The reset ports now have input delays as well (6ef66ad),
  ``fab_rst_n`` at the fabric's 900 ps, and the bound counts after them.
- ``crossings`` failed on the second stages in the reset entries, which no
  crossing reaches any more (7003ad6).
- ``design`` failed on 15 bench runs (at most 12), so the four runs that
  each load coefficient sets became the sections of one run,
  ``coefficients`` (6ce3c8f).

3. Result
=========

``make gds`` rebuilt every stage in 4 min 43 s at 8 threads. The sign-off
run (``signoff run signoff/txpe.toml --record``) gave:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 205 s
   PASS  slack        36 of 36 items passed, 270 s
   PASS  mutants      2 of 2 items passed, 678 s
   PASS  ir           2 of 2 items passed, 872 s
   PASS  rtl          7 of 7 items passed, 1165 s
   SIGNOFF PASS txpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is N/A in this run because it wrote ``runs/signoff.csv`` afresh.
The figures before and after are listed in the following table. R13 is the
last run on the frozen RTL.

.. table:: Figures before and after

   ================================= ================ ================
   Figure                            R13              R14
   ================================= ================ ================
   placed cells, with taps           61,895           61,645
   cell area (sign-off)              8,521.5 um2      8,539.1 um2
   setup slack, SS, ``func``         +24.7 ps         +42.5 ps
   hold slack, FF                    +10.2 ps         +11.7 ps
   worst pipeline stage              +11.3 ps (S3)    +35.3 ps (bin multiply)
   SLVT share                        13.6%            22.1%
   utilization of the L              54.1%            54.1%
   largest control fanout            31               31
   workload power (estimate)         63.8 mW          64.4 mW
   static drop (estimate)            2.05%            2.04%
   mutants caught                    29/30, 18/20     29/30, 18/20
   branch coverage                   99.55%           99.56%
   router's own markers              258              258
   ================================= ================ ================

The own checks on the routed database all passed: SLVT share, utilization,
port clocks, stage slack, control fanout, the four-state reset check on the
RTL and the synthesized netlist, the scan shift through 16 chains, and the
eight unit benches (``make unit``).

The repair after the clock tree changed the threshold voltage of 25,494
cells and left more slack than R13 did, at a higher SLVT share that is still
within the limit. The three surviving mutants are the same as before (R03).
The router's 258 markers again lie on the notch's inner edge at x = 133.16
um, between y = 83.2 and 144.7 um, where the ``smp_*`` pins are (R05), and
the sign-off routing check finds none.

4. Not checked
==============

The bench keeps reset edges at least 20 ps from the other clock's edges, so
the case of a reset port edge that is seen one clock edge later (interface
description, section 7.1) is not simulated. With the word-0 hold removed,
``config_timing`` still matched the model, because the configuration
transfer happened to beat the FIFO; only its guard on ``fab_rpt_ready``
caught that change. The branch of the reset synchronizers' test bypass is
the one of the two uncovered branches that is new, since no bench run sets
``test_mode``.

The run ``coefficients`` holds the former runs set_update, band_edge,
lambda_zero and saturation as sections, each after both resets as at
start-up. Gate-level simulation starts each run from a random state, so the
later sections now start from the state that the section before left, and a
random start is tried once for the four of them rather than four times.
