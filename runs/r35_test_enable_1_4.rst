.. ============================================================================
.. r35_test_enable_1_4.rst : test enable ECO of release 1.4, sign-off
.. ============================================================================

==============================================
R35 Test enable ECO of release 1.4
==============================================

The 1.3 database was rebuilt from a clean ``build/`` folder with the
figures of R33 (setup +47.9 ps at SS and hold +13.2 ps at FF in the flow's
final report, 64,471 cells with the taps). The patched copy of release 1.4
(``dft/01``, ``dft/02`` on top of the 1.3 patches) was synthesized for the
equivalence checks, and ``flow/metal_eco.tcl`` ran on the 1.3 final
database. The run covers commits 3b29bfa to 4f72506, whose ECO, constraints
and sign-off configuration are the same.

1. ECO stage
============

The stage found the objects by query. Its report:

.. code-block:: text

   clock gates                  101
     unit                       7
     macro                      8
     spare                      16
     line                       70
   test enable source           _071301_ (OR2x6_ASAP7_75t_SL)
   tree buffers and inverters   34
   SE pins reached              101
   pin moved                    _071301_/B: test_mode -> net3282

``net3282`` is the output of the ``scan_en`` port buffer. Both nets lost
their wires and were routed again by the incremental global route and the
detailed router, which left no marker beside the 258 at the notch and no
antenna fault. The stage took 12 s. The fill step of the final stage placed
0 fillers, and the DEF components of the 1.4 database equal those of 1.3.
The routed netlists differ in one line, ``.B(test_mode)`` to
``.B(net3282)`` (``make dft-netlist-diff``).

The wires of the two nets, read from the 1.3 and 1.4 final DEF files, are
given in the following table in um.

.. table:: Changed nets

   ============= ======= ==== ==== ===== ===== ===== ===== ===== ====
   Net           Release Pins M2   M3    M4    M5    M6    M7    Vias
   ============= ======= ==== ==== ===== ===== ===== ===== ===== ====
   ``test_mode`` 1.3     9    0.43 8.16  17.21 42.86 0     0     27
   ``test_mode`` 1.4     8    0.43 8.35  10.44 24.86 6.05  0     25
   ``net3282``   1.3     4    0.05 0.08  0.12  0.75  0.73  33.92 20
   ``net3282``   1.4     5    0.20 0.08  0.14  0.75  0.68  33.92 21
   ============= ======= ==== ==== ===== ===== ===== ===== ===== ====

The ``scan_en`` net keeps its M7 trunk and gains 0.15 um of M2 between the
OR2's two pins. The ``test_mode`` net loses its branch to the OR2 and was
routed on another track set, 18.5 um shorter.

2. Timing of the changed nets
=============================

The stage extracted the layout before and after the change and reported the
worst slack through each net in every mode at SS and FF. ``test_mode`` is
a constant in every mode, so it has no timed path. ``scan_en`` is a
constant in ``shift``, and in ``func`` and ``capture`` its paths lost 0.9
to 1.2 ps of setup and gained 0.6 to 0.9 ps of hold, from the B pin's load
and the OR2's B arc.

.. table:: Slack through net3282, ps

   ============== ============ ============ =========== ===========
   Scene          Setup before Setup after  Hold before Hold after
   ============== ============ ============ =========== ===========
   func, SS       322.8        321.6        34.2        35.1
   func, FF       565.7        564.8        25.1        25.7
   capture, SS    4,442.8      4,441.6      5,034.2     5,035.1
   capture, FF    4,685.7      4,684.8      5,025.1     5,025.7
   ============== ============ ============ =========== ===========

No worst slack of the block moved. The flow's final report of 1.4 equals
that of 1.3 in ``func`` and ``shift`` (setup +47.9 ps at SS, hold +13.2 ps
at FF), and ``capture`` gives +1,083.5 ps of setup at SS and +13.2 ps of
hold at FF.

3. Sign-off
===========

``signoff run signoff/txpe_dft.toml --record`` gave SIGNOFF PASS with 29
checks passed and wrote the row of ``runs/signoff.csv``. Its frozen and
goal items:

.. code-block:: text

   base_layers 0 changes, placement 0 changes, clock_tree 0 changes, ports 0 changes,
   pins 0 changes, pin_order 0 changes, outline 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (each at most 0)
   nets_rerouted 2 (at most 2)
   power_mw 58.172 (at most 63.3), die_area_um2 34497 (at most 34497)

Setup at SS in ``func`` is +50.27 ps and hold at FF +12.66 ps, and shift
gives +1,091.8 ps of setup and +22.0 ps of hold at SS, the figures of 1.3
(R33). ``capture`` gives +1,091.8 ps of setup and +22.0 ps of hold at SS
and +12.66 ps of hold at FF. The first full run without the capture entries
failed ``sdc`` and ``crossings`` in ``capture``: the locked limits give
that mode no clock or port entry, and the reset ports reach both domains
through the bypass. The configuration now gives capture the shift values,
``scan_en`` its mid-cycle change, and the reset ports an entry of scheme
``other`` for capture, and a run of those two checks passed before the
recording run.

4. Own checks
=============

Every own check of 1.3 passed on the 1.4 database: SLVT 21.1%,
utilization 53.7%, port clocks at SS and FF, pins, the 258 notch markers,
stage slack with every stage at least 25 ps (worst +50.6 ps), control
fanout 32, the four-state reset check on the 1.4 RTL and its synthesis,
scan shift through all 16 chains, the ten unit benches, the assertion
mutants (9 of 9 caught), all twelve runs in four states on the routed
netlist with the collision mode, and the path classes at SS and FF. All
twelve bench runs of the 1.4 RTL pass with the collision mode and every
assertion (``make dft-collision``).

5. Capture test
===============

``make dft-capture`` loaded 50 patterns through the chains of each routed
netlist, captured once on one clock with ``scan_en`` at 0 and ``test_mode``
at 1, and unloaded. Each of the 202 faults (each gate's ENA stuck at 0 and
at 1) ran in a netlist of its own.

.. table:: Faults detected

   ================ ====== ============== ============== ============== ==============
   Kind             Gates  1.4 stuck-at-0 1.4 stuck-at-1 1.3 stuck-at-0 1.3 stuck-at-1
   ================ ====== ============== ============== ============== ==============
   unit             7      7              6              0              0
   macro            8      0              0              0              0
   spare word       16     16             16             0              0
   line word        70     70             70             0              0
   all              101    93             92             0              0
   ================ ====== ============== ============== ============== ==============

On 1.4, 185 of the 202 faults are detected and the test passes. The 17 left
are the 16 macro gate faults, for the reasons of specification section
10.4, and the register bank gate stuck at 1. Every register below that gate
also holds through its own write condition, so an edge with the enable at 0
loads each register with its own value; the fault acted in 4 captures, and
the 42 flops below the gate took back their values in each. On 1.3 no
fault is detected, because the test enable is 1 in every capture, and the
check requires that miss. The test took 160 s on 1.4 and 346 s on 1.3 with
8 jobs, beside a sign-off run.

6. Checks seen to fail
======================

The ECO stage, run on the 1.4 database, stopped with ``ECO FAIL _071301_
does not have one input from test_mode and one from scan_en``. The netlist
difference check fails with the 1.3 netlist on both sides. The capture
test fails on the 1.3 database, as above.

7. Not run
==========

A comparison of the 1.4 and 1.3 GDS below M1 was not run; sign-off's frozen
base layers compare cells, places and fill from the DEF. No capture run
with delays from SDF was made, so the capture timing rests on the timer
alone. No ATPG was run and no pattern set is made for the block. The macro
arrays are tested by no block pattern.
