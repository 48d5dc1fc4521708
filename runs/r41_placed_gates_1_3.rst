.. ============================================================================
.. r41_placed_gates_1_3.rst : placed gates on the delivered layout
.. ============================================================================

=====================================================
R41 Floorplan, scan and constraint gates on 1.3 and 1.4
=====================================================

1. Cause
========

The floorplan and scan check, the constraint gates and the early sign-off
ran in CI on the 1.0 placed database alone, with the 1.0 constraints. The
delivered layout is that of release 1.3, which release 1.4 keeps but for
one pin of one cell. It has a regrown outline, macro columns shifted by
``column_shift`` and pins moved from the 1.1 route DEF (``grade/04``), and
none of that was held by a check that could fail. The own checks of 1.2 to
1.4 ran the floorplan script only for its utilization line, with the exit
status dropped.

2. Change
=========

- ``make grade-check`` runs the whole floorplan and scan check on the 1.3
  placed database and again on its clone-stage database, where the 120
  register copies have joined the chains (``make check-clone``).
- ``make grade-placed`` and ``make dft-placed`` run the unconstrained
  endpoint check, the unmatched-constraint scan and the layout check on the
  1.3 placed database, with the 1.3 constraints and with the three 1.4
  constraint files. The scan reads the synthesis, floorplan, power grid and
  placement logs of 1.3, and the 1.4 synthesis log.
- ``make grade-early`` and ``make dft-early`` run the early sign-off of the
  1.3 and 1.4 configurations on the 1.3 placed DEF.
- ``make grade-faults`` makes bad copies of the 1.3 placed database and
  constraints, and each gate must fail on its copy.
- Release 1.2 gets the same gates (``make power-check``, ``power-placed``,
  ``power-early``), and 1.0 and 2.0 the clone-stage check.
- ``make reports`` runs the whole check on the final database with its
  verdict (``floorplan-targets``), in place of its utilization line alone.
- CI runs the new gates as a third part, ``make ci-layouts``, beside the
  1.x and 2.0 parts, and ``make signoff`` runs them with the own checks of
  each release. The stamp of each stage now writes its own scratch file,
  so that makes that run side by side can stamp the same stage.

3. Results
==========

Every gate passed on the real layouts, so no layout change was needed.
The runs were made in the working tree of the change, on top of commit
d22f232. The following table gives the figures of the floorplan check.

.. table:: Floorplan and scan check on the placed and clone-stage databases

   ========================= ============ ============= ============ ======
   Database                  Utilization  Pins on side  Copies       Result
   ========================= ============ ============= ============ ======
   1.3 placed                52.8%        427 of 427    0            pass
   1.3 clone stage           52.8%        427 of 427    120          pass
   1.2 placed                54.9%        427 of 427    0            pass
   1.2 clone stage           55.0%        427 of 427    114          pass
   1.0 clone stage           53.5%        427 of 427    114          pass
   ========================= ============ ============= ============ ======

The utilization counts the 4,280 hold buffers that the outline allows for
at the macro inputs. The 1.0, 1.1, 1.2, 1.3 and 1.4 final databases and the
2.0 clone-stage and final databases also pass the whole check, chains
included. R13 and R15 reported the chain trace broken on the routed 1.0
database; with the current script it passes there, so the final databases
are now held to the whole check as well.

.. code-block:: text

   PASS no unconstrained endpoint and no unclocked register   (1.3: func, shift; 1.4: func, shift, capture)
   PASS no constraint matches nothing, in 6 logs              (1.3; 4 logs for 1.4)
   LAYOUT CHECK PASSED
   SIGNOFF PARTIAL txpe_1g25 (not signed off): 5 passed       (lock, placement, constrained, exceptions, sdc)
   SIGNOFF PARTIAL txpe_dft (not signed off): 5 passed

The 1.3 placed DEF (``d75fc67d...``) and the 1.3 and 1.4 final DEFs
(``a146299f...``, ``bb55fd2e...``) came out the same before and after the
change of the stamps.

4. Bad inputs
=============

``scripts/make_faults.tcl`` writes one fault into each copy and takes it
back before the next. The following table lists each gate with its bad
input and the line it failed with.

.. table:: Each gate on its bad input

   ============================ ===================================================== ==========================================
   Gate                         Bad input                                             Failure
   ============================ ===================================================== ==========================================
   floorplan and scan check     ``blk_in_valid`` on the west edge at y = 149.712 um,  ``FAIL pin_sides 1 off their side``
                                above the input banks
   layout check, macros         CT0 moved 2 um off CT1's origin                       ``FAIL macro_overlap``
   layout check, supplies       one cell's VDD pin left open                          ``FAIL supply_connected 1 of 120334``
   constraint check             no output delays on ``smp_*``                         ``FAIL 129 unconstrained endpoints``
   unmatched-constraint scan    ``set_false_path -to [get_ports smp_spare]``          ``STA-0366 port 'smp_spare' not found``
   early sign-off               no taps below y = 75.87 um (2,407 removed)            ``FAIL placement 0 of 2 items passed``
   ============================ ===================================================== ==========================================

5. Time
=======

The 1.x part and the new gates, side by side after the shared source
copies and the 1.0 placement, took 18 min 36 s together (1,116 s each),
while an rtl check on one core shared the machine. The 2.0 part was not
run with them here. The early sign-off runs take about 2 minutes each.

6. Not run or open
==================

- Release 1.1 has no placed database of its own (its ECO starts from the
  1.0 routed one), so its gates are those of 1.0 and of its final database.
- The chain rules were shown failing on no bad input here. Only the pin
  rule of the floorplan check was.
- The time of the whole CI with the 2.0 part is in the run record of the
  clean-clone run that follows this change.
