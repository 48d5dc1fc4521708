.. ============================================================================
.. r10_first_full_signoff.rst : first whole sign-off run on the routed GDS
.. ============================================================================

==============================================
R10 First whole sign-off run on the routed GDS
==============================================

The whole sign-off command ran on the routed layout of commit a233a78
(``signoff run signoff/txpe.toml``, 22 minutes, both modes, SS, TT and FF).
Twenty checks passed, among them slack, clocks, electrical, sdc,
constrained, exceptions, corners, routing, drc, lvs, placement, macros,
grid, bench, coverage and mutants:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 387 s
   PASS  lvs          7 of 7 items passed, 390 s
   PASS  routing      5 of 5 items passed, 671 s
   PASS  mutants      2 of 2 items passed, 966 s
   PASS  drc          3 of 3 items passed, 966 s
   PASS  clocks       16 of 16 items passed, 1323 s
   SIGNOFF FAIL txpe (not signed off): 20 passed; failed: gatesim, equiv,
   rtl, structure, crossings, power, ir, parasitics, record

Every failure but ``record`` had one cause. The netlist reader refused the
routed netlist:

.. code-block:: text

   ERROR: Cannot add cell `\g_pipe_0__u_fwd_u_ct0_u_macro_clock' because a
   signal with the same name was already created

The clock stage gives each SRAM a leaf buffer of its own, and named the
buffer and its output net alike. Seven such pairs stopped every check that
reads the routed netlist (gate-level simulation, equivalence, structure,
crossings, power and drop), and the same seven nets lacked parasitics. The
buffers are now named apart from their nets (commit 33a40d1). The rebuilt
layout has the same timing summary as before, to the tenth of a ps.

``record`` failed because ``runs/signoff.csv`` did not exist yet. The next
whole run writes it with ``--record``.

The drc check ran the flow's deck on 69 of the die's 345 windows and found
nothing beyond the 13 rules that stock blocks break. LVS traced the GDS's
metal and vias to the cells' pins, with the SRAMs as black boxes of their
LEF pins, since the kit ships no layout for them.
