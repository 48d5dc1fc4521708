.. ============================================================================
.. r42_signoff_2_0.rst : rtl check with retimed registers, 2.0 sign-off
.. ============================================================================

=============================================================
R42 The 2.0 rtl check with the unpaired registers, and sign-off
=============================================================

1. Cause and change
===================

Run R38 failed the rtl check on the routed 2.0 netlist, and run R40 traced
every difference to registers that the check does not pair once the clone
stage has copied them for the control fanout limit: one stage B line
pointer of each equal pair and pipe 0's inverse line counter, which keep
their RTL names. The check was run again on the same netlist with the same
result before any change (3 of 6 items, 482 s).

The sign-off configuration lists registers that the back end has moved
under ``[[retimed]]``, and the check then lets their loads rest on its
random runs. ``signoff/txpe_2p.toml`` now lists the two unpaired pointers,
the counter and the stage C output positions that synthesis merged into
the pointers, with the reason. The row in ``signoff/pending`` is removed.
No RTL, constraint or layout file changed, and the database is that of
R38: the DEF of this run has the sum ``f2c720d8...`` of R38 and R40.

2. Runs
=======

The rtl check passed with a first, wider list (every stage B pointer, 830
s) and with the list above (898 s), each with ``--only rtl``. The whole
sign-off run followed, in the main build, on top of commit f87310a with the
changed configuration.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1315 s
           note: not a full proof: 2662 of 56819 compare points rest on 20000 random cycles
   PASS  equiv        6 of 6 items passed, 422 s
   PASS  slack        54 of 54 items passed, 920 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=74.828 period_ns=0.889 setup_slack_ns=0.049184 hold_slack_ns=0.008452 ...
   SIGNOFF PASS txpe_2p: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 1,716 s. Its figures equal those of R38.

.. table:: rtl check on the routed 2.0 netlist

   ========================== ============ ============== ===================
   Configuration              Items        Random points  Time
   ========================== ============ ============== ===================
   without ``[[retimed]]``    3 of 6       n/a            482 s
   with ``[[retimed]]``       7 of 7       2,662          898 s, 1,315 s
   placed netlist (R40)       7 of 7       2,657          1,828 s
   ========================== ============ ============== ===================

3. Not run or open
==================

- The listed registers' loads rest on 64 random runs of 20,000 cycles, not
  on a proof. The placed netlist, which the check pairs in full without the
  entry, and the equiv check of the routed netlist against the synthesized
  one stay in ``make signoff`` (``make two-pipe-rtl-placed``).
- The run was made without ``--release``. The hand-off views, integration
  views and release run of 2.0 are not made.
- The equivalence checker on the placed 2.0 netlist still ends without a
  proof (``make two-pipe-equivalence``).
