.. ============================================================================
.. r16_notch_pin_markers.rst : router markers at the notch pins
.. ============================================================================

==========================================
R16 Router markers at the notch pins
==========================================

Run: ``scripts/report_notch_pins.tcl`` on the floorplan, route and final
databases built from the inputs of commit f5896b5 (run R14), 8 threads.

Every route of the block ends with 258 router markers, a Short and an
end-of-line marker for each of the 129 ``smp_*`` pins, and the router's log
says that the layout does not close. The sign-off routing and DRC checks
find none.

Cause
=====

A database with a polygon die holds a reserved obstruction over the notch
on every layer. The router makes it from the die polygon with the floorplan
and again whenever a DEF is read, and it is not written to the DEF. Its west
edge lies on the notch edge at x = 133.164 um, where every ``smp_*`` pin
ends (pin from 133.080 to 133.164 um), so each pin touches it. The
floorplan's own M4 blockage begins 0.072 um east of the edge and gives no
marker. The markers already stand on the floorplan database, before any
wire is routed, so no wire can mend them. The router's log names the cause
itself (warning DRT-9950, quoted in ``tools/README.rst``).

.. code-block:: text

   Obstructions over the notch on M4:
     133.164      0.000          reserved, from the die polygon
     133.236      0.072          floorplan blockage
     notch edge, 129 smp_* pins        258  129 Lef58SpacingEndOfLine, 129 Short
     west edge, 134 pins alike           0  none
   Markers at the notch edge without the reserved obstruction on M4: 0 (none)

The following table gives the markers of one pin (``smp_out_valid``, its
wire removed) at each place tried.

.. table:: Markers of one pin by its place

   ====================================== =======
   Place of the pin                       Markers
   ====================================== =======
   end on the notch edge                  2
   end 0.001 um short of the edge         2
   end 0.024 or 0.071 um short            1
   end 0.072 um short                     0
   same shape on the east edge of the box 0
   ====================================== =======

Pin placement status, edge spacing settings, a pin extended 24 nm into the
notch, extra points in the die polygon and a tab in the notch edge were also
tried on this database or on a small L-shaped die, and every one still gave
markers. A pin clears the obstruction only at M4's wide-metal spacing inside
the L (0.072 um), where it would be off the edge and closed to the top by
the abstract's obstruction. OpenROAD's own rule checker, run on the routed
DEF, reports nothing at these pins.

Outcome
=======

The layout is left as it is. The 258 markers are the router's model of the
notch and not a short in the layout: the same pin shape is clean on a
straight edge, and no marker is left once the reserved obstruction is taken
out of a scratch copy. ``make notch-pins`` repeats the report on every
routed database and fails if a marker at the notch edge has any other cause,
if a pin leaves the edge or if the straight-edge comparison is not clean. It
was seen to fail on two bad copies of the database (``smp_out_data[5]``
moved 10 nm off its track, 261 markers; ``smp_out_data[6]`` set 30 nm back
from the edge).

.. table:: Router markers before and after

   ================================================= ========== ==========
   Figure                                            R14        R16
   ================================================= ========== ==========
   router markers left (DRT-9910)                    258        258
   of them explained by the notch obstruction        not known  258
   markers with that obstruction removed             not run    0
   sign-off routing and DRC                          0          not run
   ================================================= ========== ==========

Not run again: sign-off, the GDS and the hand-off views, since nothing in the
layout changed. OpenROAD's checker also ignores port shapes pushed into the
notch, so its zero says nothing about ports; the sign-off checks stand for
them.
