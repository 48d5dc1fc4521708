.. ============================================================================
.. integration.rst : notes for the top-level owner
.. ============================================================================

==========================
txpe integration notes
==========================

1. Views
========

The block is handed over as the views listed in the following table, all
built by ``make handoff`` from the routed database into
``build/txpe/handoff/``.

.. table:: Hand-off views

   ==================== ==============================================================
   View                 Content
   ==================== ==============================================================
   GDS                  routed layout with the kit's cells; the seven SRAMs are empty
                        cells, because the kit ships no layout for them
   LEF abstract         box outline with obstructions over the L only, so the notch
                        stays free; signal pins on M4 and M5; supply pins on M9
   netlist              routed Verilog, with and without supply pins
   SPEF                 one file for each corner
   Liberty              SS, TT and FF timing models of the block
   SDC                  ``func`` and ``shift`` constraints
   ==================== ==============================================================

Timing through the SRAMs rests on their typical-only views, with 10% of
derate, so every figure on a path into or out of a macro is an estimate.

The Liberty models carry no on-chip variation derate on their
clock-to-output arcs, so the top must apply its 5% cell derate to them; the
setup and hold values already include it. The models also leave out the
bound on the reset ports, which the block's own SDC sets to the first stages
of the reset synchronizers. Each model was written with only its corner
loaded, so its figures can differ by a few ps from the block's own
three-corner reports.

2. Outline and pins
===================

The block is an L. Its box is 221.94 by 147.96 um and the northeast notch,
88.78 by 66.69 um, belongs to the DAC interface block: the layout holds no
cell, wire or strap there, and every metal carries a blockage over it. The
``smp_*`` pins lie on M4 along the notch's inner vertical edge, facing the
DAC interface. The ``blk_*``, ``clk`` and ``rst_n`` pins are on the west
edge, and the fabric, scan and test pins on the south edge.

3. Supplies
===========

VDD and VSS come in on the M9 straps of the M8 and M9 mesh, which are the
supply pins of the abstract and which the top must strap from above. The
block's own static drop is 1.95% on VDD and 2.04% on VSS at the workload's
power, with the specified SRAM powers (sign-off check ir, run R14), so the
top's grid has about 0.96% of the supply left within the 3% of the
specification. Both figures are estimates, because the SRAMs' power is
specified, not modelled.

4. Clocks and resets
====================

``clk`` and ``fab_clk`` are asynchronous. The mean insertion delay at SS is
299.6 ps for ``clk`` and 128.3 ps for ``fab_clk`` over all their registers
(``make port-clocks``, run R14). The port budgets of the specification count
from the mean clock arrival at the registers, so a top that delays ``clk``
by a tree of its own must shift its port delays by the same amount.

Each reset is asynchronous at the port, and both of its edges pass a
two-flop synchronizer in every domain that it reaches. Both clocks must
therefore run while a reset is asserted, and a reset must last at least
eight cycles of ``fab_clk`` (16 ns). The ready outputs of a domain fall two
clock edges after its reset port falls, one edge before the logic behind
them is held in reset (interface description, section 7).

The register slave keeps its data-phase flag out of the fabric reset and
loads it in every cycle in which ``fab_hready`` is 1. Its power-up value is
unknown until then. On a bus whose other slaves or default slave drive
``fab_hready`` to 1 during the first reset, the flag is cleared there. Where
``fab_hready`` is this slave's own ``fab_hreadyout`` alone, the first reset
after power-up can end with a two-cycle ERROR response although no transfer
was made.

5. Test
=======

There are 16 scan chains: chains 0 to 14 shift on ``clk`` (566 or 567
flops) and chain 15 on ``fab_clk`` (676 flops), run R14. Each chain passes
``scan_in`` to ``scan_out`` without inversion after its length in shift
cycles. ``scan_en`` and ``test_mode`` are 1 in shift mode, where both clocks
run at 100 MHz, the reset synchronizers are bypassed by the reset ports and
the clock gates are open. Both must be 0 in functional operation.
