.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

==========
txpe runs
==========

1. Run table
============

Each run that decided something is listed in the following table, with the
commit of its inputs. Slack is at SS in ``func`` (setup) and at FF (hold),
in ps. Overflow is the global router's, DRC the router's own count. Area is
the standard-cell area without macros (5,056 um2 of macros in every run).

.. table:: Runs

   ====== ========= ============== ======== ====== ====== ======== ======== ===== ========= ======================================
   Run    Commit    Stage reached  Cells    WNS    TNS    Hold WNS Overflow DRC   Area um2  Record
   ====== ========= ============== ======== ====== ====== ======== ======== ===== ========= ======================================
   R01    3760536   synthesis      51,035   n/a    n/a    n/a      n/a      n/a   7,081     ``r01_first_synthesis.rst``
   R02    3760536   placement      58,088   +20.3  0      n/a      0        n/a   8,204     ``r02_first_placement.rst``
   R03    30891c7   mutants        n/a      n/a    n/a    n/a      n/a      n/a   n/a       ``r03_mutants_bench_mismatch.rst``
   R04    24cab94   mutants        n/a      n/a    n/a    n/a      n/a      n/a   n/a       ``r03_mutants_bench_mismatch.rst``
   ====== ========= ============== ======== ====== ====== ======== ======== ===== ========= ======================================
