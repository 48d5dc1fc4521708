.. ============================================================================
.. r20_eco_1_1.rst : CT0 word-map ECO on the 1.0 routed database, sign-off
.. ============================================================================

==============================================
R20 ECO of release 1.1 and its sign-off
==============================================

The patched copy of the sources (``eco/01`` to ``eco/04``) was synthesized
with the base's script, and ``flow/eco_cones.py`` compared that netlist with
the 1.0 synthesis. Synthesis restructured the whole design (the patched
netlist has 51,331 cells against 50,767, and 4,991 register inputs, macro
inputs and output ports differ in structure), so the endpoints were compared by function: both
netlists were simulated on the same 4,096 random values of every register,
macro output and port. Exactly two endpoints differ, the D inputs of
``g_pipe[0].u_fwd.ct_write_address[3]`` and ``ct_read_address[3]``. Their
new cones were copied from the patched netlist down to nets that the 1.0
netlist has. A net was taken from the database only when its cone matched
the base cone in structure, or when both cones, over at most 18 leaves, gave
the same value for every input.

.. code-block:: text

   changed endpoints 2, cells to add 5, nets to add 5, nets taken from the database 7,
   cells to remove 2, nets touched 21
   remove _065030_ AO32x1_ASAP7_75t_R
   remove _065051_ AO32x1_ASAP7_75t_R

1. Targets of the ECO
=====================

The goals of ``signoff/txpe_eco.toml`` come from that comparison, which
reads only the two netlists and the 1.0 route DEF and runs before the ECO
stage. Cells added is the number of copied cells (5). Cells removed is the
number of gates that lose every load when the two endpoints leave their old
nets (2, the AO32 that drove each old D net). Nets rerouted is the number of
nets that gain or lose a pin: the 5 new nets, the 2 old D nets and the
nets of the new and removed cells' pins (21). Cells resized and moved are
0, because the stage locks every start cell and repairs nothing unless a
scene fails. The two removed gates are the ``[frozen]`` exceptions of
placement, and the clock tree has none, because no register is added.

2. ECO stage
============

``flow/eco.tcl`` read the 1.0 route database, created the 5 cells and 5
nets, moved the two D pins to the new nets and swept the two dead gates. Each
new cell was placed at the centre of its input drivers and output loads and
legalized with the 60,922 start cells locked. The wires of the touched nets
were destroyed, and the incremental global route and the detailed router
routed them with no marker beside the 258 at the notch. Every scene met
setup and hold, so no repair ran. The stage and the fill, extraction and
reports after it took 74 s. In the clean build of run R21 the stage alone
took 15 s, against 2 min 22 s for the layout stages of the 1.0 flow.

.. code-block:: text

   setup WNS        36.4 ps
   hold WNS         11.2 ps
   repair: none, every scene meets setup and hold

A first run placed each new cell at the centre of every cell on its nets, so
the shared inputs of the address counters drew two cells up to 20 um away.
Its sign-off passed too, and it was rerun with drivers and loads alone,
which is the database judged here.

3. Sign-off
===========

``signoff run signoff/txpe_eco.toml --record`` gave SIGNOFF PASS with 29
checks passed, and wrote the rows of ``txpe_eco`` in ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 293 s
           note: placement: frozen.except allows 2 changes
   PASS  goals        9 of 9 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 411 s
   figures: cells_added=5 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=21
   SIGNOFF PASS txpe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of release 1.0 (run R18) and of the ECO database are compared in
the following table.

.. table:: Release 1.0 against the ECO of release 1.1

   ================================ ================ ================
   Figure                           1.0 (R18)        1.1 (R20)
   ================================ ================ ================
   setup slack, SS, ``func``        +43.0 ps         +43.0 ps
   hold slack, FF                   +7.9 ps          +7.9 ps
   worst stage (bin multiply)       +36.4 ps         +36.4 ps
   placed cells                     56,218           56,221
   cell area                        8,406.4 um2      8,406.7 um2
   wire length                      246,474 um       246,638 um
   workload power                   63.3 mW          63.3 mW
   static drop, worst rail          2.06%            2.06%
   cells added, removed, resized    -                5, 2, 0
   nets rerouted                    -                21
   ================================ ================ ================

Every stage's slack, the SLVT share (15.6%), the utilization of the L
(53.6%) and the largest control-register fanout (32) are the same as in
release 1.0 (``make eco-checks``). Hold at FF moved from +7.935 to +7.898
ps. The four-state check passed on the patched RTL and its synthesis, the
scan shift passed through all 16 chains of the ECO database with the
collision-mode model, and all eight unit benches of the patched copy passed.
All twelve bench runs passed in four states on the ECO routed netlist with
the collision mode (``make eco-netlist-collision``), and the workload run
failed 25 checks with unknown samples when the same files were given the
1.0 routed netlist instead.

Not checked: an ATPG of the new cells (they are combinational and lie in no
new chain), and the collision mode in the sign-off command's own bench,
which simulates in two states.
