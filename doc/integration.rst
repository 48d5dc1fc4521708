.. ============================================================================
.. integration.rst : notes for the top-level owner
.. ============================================================================

==========================
txpe integration notes
==========================

1. Views
========

The block is handed over as the views listed in the following table. ``make
handoff`` writes them from the routed database into ``build/txpe/handoff/``
(or from the final folder that ``HANDOFF_FROM`` names) and then reads every
view back. Logs and check reports stay in its ``log/`` folder.

.. table:: Hand-off views

   ==================== ==============================================================
   File                 Content
   ==================== ==============================================================
   ``txpe.gds``         routed layout with the kit's cell layouts, and the seven SRAMs
                        as the kit's abstract cells
   ``txpe.lef``         abstract with the box outline, obstructions over the L only,
                        signal pins on M4 and M5 and supply pins on M9
   ``txpe.v``           routed netlist without supplies, taps and fill
   ``txpe_pg.v``        routed netlist with supplies and every cell
   ``txpe_ss.spef``     parasitics for the slow corner
   ``txpe_ff.spef``     parasitics for the fast corner
   ``txpe_func.sdc``    constraints of the ``func`` mode
   ``txpe_shift.sdc``   constraints of the ``shift`` mode
   ``txpe_ss.lib``      timing model at SS
   ``txpe_tt.lib``      timing model at TT
   ``txpe_ff.lib``      timing model at FF
   ``results.rst``      copy of the routed results
   ==================== ==============================================================

The kit ships no layout for the SRAMs. Each of them is therefore the kit's
abstract cell in the GDS, drawn from its LEF on the kit's layer map: the
outline on layer 235/0, the pins on datatype 251 of their metal and the pin
names as labels on datatype 2. The sign-off GDS leaves these cells empty,
and the hand-off GDS is a copy of it with the three SRAM cells filled.

The kit's technology LEF defines no overlap layer, so the abstract gives the
box (221.94 by 147.96 um) as its size and the L by its obstructions, which
cover every layer over the L and leave the notch free. Each pin has the
layer and shape of the routed pin, on the edge given in section 2. VDD and
VSS are the M9 straps.

The kit has one set of extraction rules, so the slow and fast SPEF files
hold the same parasitics and differ only in the rounding of a few values.

The constraint files are written from the routed database. Every port
budget stands as a number against the clock pin of a register whose arrival
is the mean of its clock at every corner (``-reference_pin``). The files
source nothing, name no file, and give ``set_driving_cell`` without a
library, so they read at any corner. Both files read on ``txpe.v`` alone in
the open timer (``make model-accuracy``).

The read-back fails on a missing view, on a port of the abstract, the
models, the SPEF files or the netlist with supplies that differs from the
routed netlist, on an abstract pin whose shape differs from the routed pin
or lies off the outline, on a constraint file that does not stand alone, and
on a timed port or an interface without its arcs in a model. It was seen to
fail on a model with one hold arc removed, an abstract without one
``smp_out_data`` pin, a missing fast SPEF, a ``shift`` file that sources a
helper, and the sign-off GDS with its empty SRAM cells.

Timing through the SRAMs rests on their typical-only views, with 10% of
derate, so every figure on a path into or out of a macro is an estimate.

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

6. Timing models
================

Each Liberty model describes the block as one cell. An input that the block
times has a setup and a hold constraint against its clock, and an output has
a latest and an earliest clock-to-output delay, which the model keeps as two
arcs (the earliest in the group with an ``sdf_cond``). Constraints are tables
of clock and data slew, and delays are tables of clock slew and output load.
Each model is written with its corner alone loaded, from the ``func``
constraints without ``set_driving_cell``.

A top that reads the models must take the following into account:

- The setup and hold constraints include the block's 5% derates. The
  clock-to-output delays include none, so the top must apply its own 5%
  cell derate to them.
- The arcs include no clock uncertainty.
- The models keep no path exception. The bounds on the reset ports and on
  the crossings between ``clk`` and ``fab_clk`` stay in the block's own
  constraints.
- ``test_mode``, ``fab_hburst``, ``fab_hprot``, ``fab_haddr[1:0]``,
  ``fab_htrans[0]``, ``fab_hwdata[31]`` and ``fab_hrdata[31]`` have no arc,
  because no path of the block is timed from or to them in ``func``.

The models are compared with flat timing of the same database by ``make
model-accuracy``. Each corner is timed twice in the open timer, each time in
a session of its own: flat, from ``txpe.v``, the kit's libraries of the
corner and the SPEF of the corner, and through the model under a top with
the same ports. Both sessions take the clocks, uncertainty, case analysis,
derates and loads of ``txpe_func.sdc``, a zero delay at every port against
its own clock and no driving cell, with the two clocks in asynchronous
groups. The slack at each port then gives its arcs.

A model may show at most 2 ps more slack than flat timing at any port, a
quarter of the 8 ps hold uncertainty of both clocks, because that error can
hide a violation at the top. It may show at most 15 ps less, which costs
the top under 2% of the core period and hides nothing. The check also fails
on a port that only one side times and on an interface with no timed port.
It was seen to fail on an FF model whose hold table at ``blk_in_first`` was
lowered by 3 ps, and on one without the arcs of ``fab_irq``.

The results are given in the following table, from ``make handoff
model-accuracy`` on a copy of the routed database of commit 19d848b (run
R15). Times are in ps from the clock edge at the clock port, without
uncertainty. Each figure is the worst over the interface's ports, and the
difference is the largest at any one port, positive where the model is
pessimistic.

.. table:: Timing models against flat timing

   ============ ======== ======= ======= ====== ======= ======= ======
   Interface    Arc      SS flat SS      SS     FF flat FF      FF
                                 model   diff           model   diff
   ============ ======== ======= ======= ====== ======= ======= ======
   blocks in    setup    -12.8   -12.8   -0.1   -13.5   -13.5    0.0
   blocks in    hold     180.6   180.8   +0.6   104.7   104.8   +0.3
   blocks out   latest   523.8   524.3   +0.5   271.7   271.4   -0.3
   blocks out   earliest 438.2   437.6   +0.5   232.8   232.7   +0.1
   samples out  latest   523.3   523.5   +0.5   267.1   267.3   +0.3
   samples out  earliest 369.4   369.0   +0.4   197.7   197.6   +0.2
   reports in   setup    419.6   420.1   +0.5   203.8   204.0   +0.2
   reports in   hold     48.7    49.5    +5.5   32.4    32.6    +2.3
   reports out  latest   621.0   620.8   -0.3   313.1   313.2   +0.1
   reports out  earliest 339.7   339.5   +0.3   171.4   171.3   +0.1
   control in   setup    279.7   285.5   +5.8   121.0   123.7   +2.7
   control in   hold     48.0    48.2    +0.3   32.5    32.5    +0.1
   control out  latest   618.4   619.0   +10.6  303.3   303.7   +5.6
   control out  earliest 254.0   254.0   +0.4   130.9   130.9   +0.6
   interrupt    latest   330.7   330.9   +0.2   159.4   159.7   +0.3
   interrupt    earliest 265.0   265.0   +0.1   134.5   134.5    0.0
   scan in      setup    124.3   124.3   +0.2   73.1    73.1    +0.1
   scan in      hold     187.1   187.0   -0.2   109.3   109.3   +0.1
   scan out     latest   568.3   568.6   +0.6   316.9   317.0   +0.3
   scan out     earliest 346.8   346.7   +0.6   172.8   172.7   +0.3
   resets       setup    22.6    22.6     0.0   4.2     4.2      0.0
   resets       hold     -       -       -      -       -       -
   ============ ======== ======= ======= ====== ======= ======= ======

The largest difference is +10.6 ps, on the latest clock to output of
``fab_hrdata[7]`` at SS, and the largest optimistic one is 0.3 ps. Every
difference over 1 ps lies in the fabric interfaces, is pessimistic, and is
about half as large at FF. The flat side of the same check run in the
router's own timer gives the models' figures at ``fab_hwdata`` and
``fab_hrdata`` to within 0.7 ps, so those differences come from the delay
calculation of the two timers. At ``fab_rpt_valid`` the model's hold
constraint is 5.5 ps above the router's flat figure at SS as well, so that
pessimism lies in the model.

No port path starts or ends at an SRAM, so none of these figures rests on
the SRAMs' typical-only views. The TT model is read back but not compared
with flat timing, and the reset ports have no hold arc by the block's own
false path.
