.. ============================================================================
.. r18_release_1_0.rst : release run of release 1.0, clean checkout
.. ============================================================================

==============================================
R18 Release 1.0 from a clean checkout
==============================================

Commit f676c5f was cloned into an empty folder with an empty home folder
and an empty ``build/``. In that checkout, ``.ci/run`` ran first and then
``make signoff``, which rebuilt every stage from the RTL to the GDS, ran the
whole sign-off command with the release bars (``--release``), and then the
own checks, the unit benches, the assertions against the surviving mutants,
the hand-off views with their read-back and the timing model comparison.
Everything passed, and both commands exited 0.

.. table:: Release run

   ======================== ============ =============================================
   Step                     Time         Result
   ======================== ============ =============================================
   ``.ci/run``              7 min 14 s   CI PASSED
   ``make signoff``         32 min 45 s  SIGNOFF PASS with the release bars, every
                                         own check passed, exit 0
   ======================== ============ =============================================

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_samples_per_cycle=0.75 bench_latency_cycles=884 synth_cells=50767
            die_area_um2=32838 core_area_um2=31290 cell_area_um2=8406.4 power_mw=63.31
            period_ns=0.889 setup_slack_ns=0.042986 hold_slack_ns=0.007935 ...
   SIGNOFF PASS txpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS SLVT share 15.6 % (at most 32 %)
   PASS utilization            53.6% placed, 53.6% with 0 hold buffers, target 54% +- 2.5
   PASS every stage meets setup, and every register of the units is in exactly one stage
   PASS largest fanout 32 (at most 32), 0 registers above
   PASS four-state reset check on the RTL
   PASS four-state reset check on build/txpe/synth/synth.v
   PASS scan shift through 16 chains of build/txpe/verify/scan/layout.v
   caught mirror_sum_valid by a_empty_after_reset
   caught gates_open by a_gates_in_func
   caught rotate_pending by a_marker_after_first
   PASS every view is present in build/txpe/handoff (12 files)
   PASS model txpe_ss within -2 to +15 ps of flat timing at every timed port
   PASS model txpe_ff within -2 to +15 ps of flat timing at every timed port

The rebuilt layout equals R17's. ``record`` passed 18 of 18 items against
``runs/signoff.csv`` (written by R17), and every printed figure is the
same: setup +43.0 ps at SS, hold +7.9 ps at FF, 8,406.4 um2 of
cells, 63.3 mW, stage slack down to +36.4 ps, SLVT 15.6%, the same port
clocks, and the same largest model difference (+10.7 ps at
``fab_hrdata[7]``). The flow's own final summary is identical, with 60,915
cells. All eight unit benches passed, and the hand-off read-back gave no
FAIL line.

``lock`` had nothing to compare in the clone and is not applicable there;
``signoff lock`` in the working tree passes. The release bars allow no open
item, and ``signoff/pending`` is empty.

Not run: ATPG, a top-level route against the abstract, and a comparison of
the TT model with flat timing.
