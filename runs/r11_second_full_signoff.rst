.. ============================================================================
.. r11_second_full_signoff.rst : second whole sign-off run
.. ============================================================================

==================================
R11 Second whole sign-off run
==================================

The whole sign-off command ran again with ``--record`` on the layout of
commit 33a40d1, after the netlist name fix of R10 (28 minutes). Every check
that reads the routed netlist now ran, and 26 checks passed:

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 541 s
   PASS  equiv        6 of 6 items passed, 823 s
   PASS  power        4 of 4 items passed, 936 s
   PASS  ir           2 of 2 items passed, 1222 s
   PASS  rtl          7 of 7 items passed, 1639 s
   figures: power_mw=63.779 setup_slack_ns=0.024696 hold_slack_ns=0.010197
   SIGNOFF FAIL txpe (not signed off): 26 passed; failed: structure, crossings

The two failures were listings that the configuration lacked, not faults of
the design:

.. code-block:: text

   fail constant_output: 3 constant outputs not listed under [[allow]]:
     fab_hrdata[31], fab_hreadyout, fab_hresp
   fail unread_input: 11 unread inputs not listed under [[allow]]
   fail unlisted/func: 2411 crossings with no [[crossing]] entry

The register slave has no wait state and no error response, ignores the
burst type and protection, and holds no bit 31, as the interface
description states. The crossings are the report FIFO's Gray pointers and
words, the configuration handshake, the status toggles and levels, and the
two resets. Each reset is asserted at once through the clear pins of its
synchronizers, so every synchronous reset behind them follows the port on
assertion; that case is listed as ``other`` with its reason and is not
verified by the check. The entries were added to ``signoff/txpe.toml``, and
``signoff run --only structure,crossings`` then passed both (7 of 7 and 10
of 10 items).

.. table:: Sign-off figures of R11

   ======================== ==========
   Figure                   Value
   ======================== ==========
   setup slack, SS          +24.7 ps
   hold slack, FF           +10.2 ps
   power, workload          63.8 mW
   cell area (no taps)      8,521.5 um2
   wire length              252,702 um
   latency                  884 cycles
   samples per cycle        0.75
   ======================== ==========

The rtl check proved 27,510 of 28,906 compare points; the other 1,396 (in
the forward transform's W16 constant products) rest on 20,000 random cycles,
as the check allows. Power and drop rest on the SRAMs' specified powers and
on a workload run without cell delays, so they leave out glitch power and
are estimates.
