.. ============================================================================
.. r05_first_route_markers.rst : first route
.. ============================================================================

======================================================================
R05 First route: markers at the notch pins and between the input banks
======================================================================

Run: make gds on the working tree of 2026-12-21 09:42 (inputs of commit
a233a78 before the floorplan fix 19b357b), 8 threads.

The first route closed every marker that a wire can mend, but the router
stopped with 388 to 517 markers left ("this layout does not close"). Nearly
all lay on M4 at x = 133.164 um, one short and one end-of-line marker for each
of the 129 smp_* pins, between the pin and the routing blockage over the notch:
the pins end exactly on the notch's inner edge and the blockage began there.

.. code-block:: text

   violation type: Short
       srcs: net:smp_out_valid obstruction:
       bbox = (133.1630, 83.2800) - (133.1650, 83.3040) on Layer M4
   [WARNING DRT-9910] 517 violations are left after 7 rounds; this layout does not close.

The one other marker was a Metal Spacing on M4 at (28.70, 102.02) um between
the wire of bank 0's rd_out[0] and bank 1. The two input banks were abutted,
and rd_out[0] lies 0.048 um above bank 0's lower edge, inside M4's wide-metal
spacing (0.072 um) to bank 1's obstruction.

The sign-off rule check (OpenROAD's checker, kept only where a marker shows at
17, 21.3 and 13.1 um tiles) was repeated by hand on the routed DEF with the
17 and 21.3 um tiles: of 418 raw markers only the bank marker was on both.

Fix (commit 19b357b): the M4 blockage starts 0.072 um east of the notch edge,
and the banks stand 1 um apart.

.. code-block:: text

   Figure                               before      after
   router markers left                  517         258
   of them at the smp_* pins            516         258 (against the die notch)
   bank 0 / bank 1 spacing marker       1           0
   sign-off routing, router_violations  not run     0

Open: the router still counts 258 markers between the smp_* pins and the notch
of the die, which it treats as an obstruction. The sign-off routing check
passes (5 of 5 items, 0 violations), so these are the router's own; they are
listed, not waived. The floorplan check on place.odb still passes.
