.. ============================================================================
.. integration.rst : notes for the top-level owner
.. ============================================================================

==========================
txpe integration notes
==========================

1. Views
========

The block is handed over as the views listed in the following table. ``make
handoff`` writes them from the routed database of release 1.4 into
``build/txpe-dft/handoff/`` with the 1.4 constraints and then reads every
view back. Logs and check reports stay in its ``log/`` folder. The views of
release 1.3 come from ``make grade-handoff`` into
``build/txpe-1g25/handoff/``, those of release 1.2 from ``make
power-handoff`` into ``build/txpe-power/handoff/``, those of release 1.1
from ``make handoff HANDOFF_FROM=build/txpe-eco/final
HANDOFF=build/txpe-eco/handoff HANDOFF_SDC=constraints/txpe_func.sdc
HANDOFF_SDC_SHIFT=constraints/txpe_shift.sdc``, and those of release 1.0
likewise from ``build/txpe``. The figures in these notes come from run R33
on the 1.3 database, which release 1.4 keeps but for two nets, and from
run R35 on the 1.4 database, except where a section names another run.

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
   ``txpe_capture.sdc`` constraints of the ``capture`` mode, from release 1.4
   ``txpe_ss.lib``      timing model at SS
   ``txpe_tt.lib``      timing model at TT
   ``txpe_ff.lib``      timing model at FF
   ``results.rst``      copy of the routed results
   ==================== ==============================================================

1.1 Changes from release 1.0
----------------------------

Release 1.1 is a functional ECO on the routed database of release 1.0. It
moves CT0's samples to other words of the register file, so that no read
meets a write to the same word (specification, section 4.3). The ports, pin
shapes and order, outline, power grid, macro places, clock tree, latency
and function at the ports are those of release 1.0. The ECO added 5 cells,
removed 2 and rerouted 21 nets, and moved no cell of the 1.0 layout (run
R20). The following table gives, for each view, whether the top level must
take it again. Each view of release 1.1 was compared with that of release
1.0, both written by ``make handoff``.

.. table:: Views of release 1.1 against release 1.0

   ==================== =========== ====================================================
   View                 Take again  Difference from release 1.0
   ==================== =========== ====================================================
   ``txpe.gds``         yes         5 cells added and 2 removed near CT0's address
                                    registers, their 21 nets rerouted and the fill
                                    around them redone
   ``txpe.lef``         no          identical
   ``txpe.v``,          yes         the same 5 cells added and 2 removed
   ``txpe_pg.v``
   ``txpe_ss.spef``,    yes         5 nets added, 2 removed, and the capacitance of 486
   ``txpe_ff.spef``                 nets changed by rerouting and coupling; the net
                                    numbering of the whole file moves
   ``txpe_func.sdc``,   no          identical
   ``txpe_shift.sdc``
   ``txpe_ss.lib``,     yes         area 0.262 um2 larger, no arc changed by more than
   ``txpe_tt.lib``,                 0.01 ps
   ``txpe_ff.lib``
   ==================== =========== ====================================================

A top level that has closed timing on the 1.0 models needs no timing change
for 1.1, since the arcs differ at the rounding of the models' values. The
top's LVS and DRC must be run again with the 1.1 GDS and netlist.

1.2 Changes from release 1.1
----------------------------

Release 1.2 is a drop-in replacement of release 1.1 at a lower workload
power, 53.8 mW against 63.3 mW (specification, section 8, and run R22). It
is a full re-implementation on the 1.0 floorplan with the same outline,
macro places, power grid and pins, so its cells, wires and clock tree are
new. The function at the ports, the latency of 884 cycles and the
constraint sources are those of release 1.1. The following table gives, for
each view, whether the top level must take it again. Each view was compared
with that of release 1.1, both written by ``make handoff``.

.. table:: Views of release 1.2 against release 1.1

   ==================== =========== ====================================================
   View                 Take again  Difference from release 1.1
   ==================== =========== ====================================================
   ``txpe.gds``         yes         every cell and wire of the new layout; outline,
                                    pins, SRAM places and supply straps unchanged
   ``txpe.lef``         no          identical byte for byte
   ``txpe.v``,          yes         the new netlist (58,616 placed cells against
   ``txpe_pg.v``                    56,221), with the same ports
   ``txpe_ss.spef``,    yes         the new wires (64,654 nets against 62,290)
   ``txpe_ff.spef``
   ``txpe_func.sdc``,   yes         the same budgets and clocks; each budget names the
   ``txpe_shift.sdc``               clock pin of another reference register, the one at
                                    the 1.2 tree's mean arrival, which exists only in
                                    the 1.2 netlist
   ``txpe_ss.lib``,     yes         arcs of the new layout; at SS the samples-out
   ``txpe_tt.lib``,                 latest delay moves from 474.7 to 532.2 ps and the
   ``txpe_ff.lib``                  fabric inputs' hold constraints from 15 and 8 ps to
                                    69 and 74 ps (section 6)
   ==================== =========== ====================================================

A top level that has closed timing on the 1.1 models must time again with
the 1.2 models, since the block's clock tree is deeper (its mean arrival
at SS is 304.0 ps against 272.0 ps) and its port arcs moved by up to 74 ps.
The top's LVS and DRC must be run again with the 1.2 GDS and netlist. The
static drop of the block fell with its power (section 3).

1.3 Changes from release 1.2
----------------------------

Release 1.3 is the 1.25 GHz speed grade of release 1.2 (specification,
section 9, and run R33). ``clk`` runs at 800 ps in place of 889 ps, and
``fab_clk`` stays at 2.0 ns. The function at the ports, the latency of 884
cycles, the test modes, the pin edges and pin order are those of release
1.2. The outline grows to 227.34 by 151.74 um with the same L, and every
pin coordinate moves (section 2). Every view must be taken again, as the
following table gives.

.. table:: Views of release 1.3 against release 1.2

   ==================== =========== ====================================================
   View                 Take again  Difference from release 1.2
   ==================== =========== ====================================================
   ``txpe.gds``         yes         new layout on the grown outline
   ``txpe.lef``         yes         box 227.34 by 151.74 um, notch 90.936 by 68.31 um,
                                    every pin on its edge and in its order but at a new
                                    coordinate, supply straps on the grown grid
   ``txpe.v``,          yes         the new netlist (59,699 placed cells against
   ``txpe_pg.v``                    58,616), with the same ports
   ``txpe_ss.spef``,    yes         the new wires (65,574 nets)
   ``txpe_ff.spef``
   ``txpe_func.sdc``    yes         ``clk`` at 800 ps, the crossing and reset bounds
                                    at one core cycle of 800 ps, the ``clk`` test
                                    budgets at 320 ps (40%), and a bound of 1,200 ps
                                    on ``scan_en`` into ``fab_clk`` registers
   ``txpe_shift.sdc``   yes         new reference registers, same budgets
   ``txpe_ss.lib``,     yes         arcs of the new layout at 800 ps (section 6)
   ``txpe_tt.lib``,
   ``txpe_ff.lib``
   ==================== =========== ====================================================

A top level must close timing again with ``clk`` at 800 ps and the 1.3
models. The ``blk_*`` and ``smp_*`` budgets are the same absolute values
as in 1.2 (445 and 310 ps), so the top's share of each cycle is 89 ps
shorter. The workload power rises to 58.2 mW and the static drop to 2.17%
(section 3). The top's floorplan must make room for the larger box and
the moved pins.

Release 1.3 also fixes a fault of releases 1.0 to 1.2: a core reset whose
port fell more than two ``clk`` cycles before the next ``fab_clk`` edge
could set a sticky ``STATUS`` bit, such as ``SET_ARMED``, with no event
(design review DR-45). Software on a release up to 1.2 should clear the
sticky bits after every core reset before it waits on them.

It fixes a second fault of releases 1.0 to 1.2: two framing errors on beats
two ``clk`` cycles apart flipped the ``FRAMING_ERROR`` toggle twice within
one ``fab_clk`` period, so the sticky bit could stay clear (DR-53). In
release 1.3 each status toggle flips at most once every four ``clk``
cycles, and an event in the three cycles after a flip flips it when they
end (interface description, section 6). An event reaches ``STATUS`` at
most 9.2 ns after its ``clk`` edge, or 11.2 ns where a synchronizer flop
goes metastable (specification, section 4.5). Software
on a release up to 1.2 should not take a clear ``FRAMING_ERROR`` as proof
that no beat broke the framing.

1.4 Changes from release 1.3
----------------------------

Release 1.4 is a metal-only ECO on the routed database of release 1.3
(specification, section 10, and run R35). Every clock gate takes
``scan_en`` alone as its test enable, so the gates follow their enables in
capture. One pin of the OR2 that drives the test enable tree moves from the
``test_mode`` net to the ``scan_en`` buffer's net, and those two nets are
routed again. Cells, places, fill, clock tree, ports, pins, outline,
function in ``func``, latency and every timing and power figure of 1.3
stay as they are. The following table gives, for each view, whether the
top level must take it again. Each view but the GDS was compared with that
of release 1.3, both written by ``make handoff``. The GDS rests on
sign-off's frozen check of the routed DEF against 1.3.

.. table:: Views of release 1.4 against release 1.3

   ==================== =========== ====================================================
   View                 Take again  Difference from release 1.3
   ==================== =========== ====================================================
   ``txpe.gds``         yes         the wires of ``test_mode`` and of the ``scan_en``
                                    buffer's net; base layers unchanged
   ``txpe.lef``         no          identical byte for byte
   ``txpe.v``,          yes         one pin of the OR2 moved from ``test_mode`` to the
   ``txpe_pg.v``                    ``scan_en`` buffer's net
   ``txpe_ss.spef``,    yes         the two nets and the coupling of their neighbours
   ``txpe_ff.spef``
   ``txpe_func.sdc``,   no          identical
   ``txpe_shift.sdc``
   ``txpe_capture.sdc`` new         the ``capture`` mode (section 5)
   ``txpe_ss.lib``,     yes         the arcs of ``scan_en`` and ``test_mode`` move by
   ``txpe_tt.lib``,                 up to 3.1 ps, every other arc by at most 0.15 ps
   ``txpe_ff.lib``
   ==================== =========== ====================================================

A top level that has closed timing on the 1.3 models needs no timing change
for ``func``, and must take the 1.4 netlist and GDS for its LVS and DRC. The
1.4 models lie within -0.1 to +0.8 ps of flat timing at SS and FF (run
R36).
Its test program changes (section 5): patterns made for 1.3 fail on good
1.4 dies, and patterns made for 1.4 fail on good 1.3 dies, so the netlist
of each release must be used for its own dies. One capture pattern that
loads a gate's enable at 0 tells the releases apart: behind that gate the
flops keep their loaded values on 1.4 and take new ones on 1.3.

1.5 View contents
-----------------

The kit ships no layout for the SRAMs. Each of them is therefore the kit's
abstract cell in the GDS, drawn from its LEF on the kit's layer map: the
outline on layer 235/0, the pins on datatype 251 of their metal and the pin
names as labels on datatype 2. The sign-off GDS leaves these cells empty,
and the hand-off GDS is a copy of it with the three SRAM cells filled.

The kit's technology LEF defines no overlap layer, so the abstract gives the
box (227.34 by 151.74 um in release 1.3) as its size and the L by its obstructions, which
cover every layer over the L and leave the notch free. Each pin has the
layer and shape of the routed pin, on the edge given in section 2. VDD and
VSS are the M9 straps.

The kit has one set of extraction rules, so the slow and fast SPEF files
hold the same parasitics and differ only in the rounding of a few values.

The constraint files are written from the routed database. Every port
budget stands as a number against the clock pin of a register whose arrival
is the mean of its clock at every corner (``-reference_pin``). The files
source nothing, name no file, and give ``set_driving_cell`` without a
library, so they read at any corner. Each file reads on ``txpe.v`` alone in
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

The block is an L. Its box is 227.34 by 151.74 um and the northeast notch,
90.936 by 68.31 um, belongs to the DAC interface block (88.78 by 66.69 um
in a 221.94 by 147.96 um box up to release 1.2). The layout holds no cell,
wire or strap in the notch, and every metal carries a blockage over it.
Every signal pin is 0.084 by 0.024 um on M4 or 0.024 by 0.084 um on M5 and
ends on the die edge. The pins are listed by interface in the following
table (``make pins`` in the 1.3 copy, on the routed database of run R33).
Release 1.3 keeps the order and spacing of release 1.2 on every edge and
moves the pins by whole tracks: the west pins 3.792 um north with the input
banks, the pins under the foot of the L 3.264 um east and the ``smp_*``
pins 2.16 um north with the notch. The test pins keep their places. Positions are the pin centres along their edge,
from the die's southwest corner.

.. table:: Pin map

   ================== ============ ===== ===== ================ ============= =================================
   Interface          Edge         Layer Pins  Position (um)    Pitch (um)    Order
   ================== ============ ===== ===== ================ ============= =================================
   ``clk``, ``rst_n`` west         M4    2     y 62.84, 62.94   0.096         ``rst_n`` below ``clk``
   blocks in          west         M4    132   y 88.00 to       0.096 to      ``blk_in_*``, in the order of
                                                 111.61           0.576         release 1.2
   samples out        notch, east  M4    129   y 85.45 to       0.480         ``smp_out_valid`` lowest, then
                      x = 136.404              146.89                         ``smp_out_data[0]`` to ``[127]``
                                                                              upward
   reports            south        M5    34    x 163.21 to      0.096 to      ``fab_rpt_*``
                                                 189.71           3.072
   control            south        M5    94    x 138.44 to      0.096 to      ``fab_h*``, ``fab_irq``
                                                 223.12           67.584
   ``fab_clk``,       south        M5    2     x 141.90, 169.55 27.648        ``fab_rst_n`` west of
   ``fab_rst_n``                                                              ``fab_clk``
   test               south        M5    34    x 4.04 to 131.15 0.096 to      ``scan_in[*]``, ``scan_out[*]``,
                                                                61.536        ``scan_en``, ``test_mode``
   ================== ============ ===== ===== ================ ============= =================================

The top reaches each ``smp_*`` pin from the notch along its M4 track. The
block's M4 routing blockage over the notch begins 0.072 um east of the notch
edge. The router counts 258 markers at these pins, a short and an
end-of-line marker each, against an obstruction that it builds over the
notch from the die polygon and that no file of the layout holds. The same
pin shape is clean on a straight edge, and the sign-off routing and DRC
checks find nothing there (run R16, ``make notch-pins``).

3. Supplies
===========

VDD and VSS come in on the M9 straps of the grid, which are the supply pins
of the abstract and which the top must strap from above. The grid's layers
are listed in the following table.

.. table:: Power grid

   ===== ============ ========= =========== =============================
   Layer Direction    Width um  Pitch um    Use
   ===== ============ ========= =========== =============================
   M1    horizontal   0.018     row         cell rails
   M2    horizontal   0.018     row         rails over M1
   M5    vertical     0.12      5.4         straps
   M6    horizontal   0.288     5.4         straps
   M7    vertical     0.544     21.6        straps
   M8    horizontal   1.6       21.6        mesh
   M9    vertical     1.6       21.6        mesh, supply pins
   ===== ============ ========= =========== =============================

The SRAMs connect to the grid through their M4 pins and M5 straps in a
macro grid. The block's own static drop is 2.17% (15.2 mV) on its worst
rail at the workload's power of 58.2 mW at 800 ps, with the SRAM powers of
the specification (sign-off check ``ir``, run R33; 1.98% at 53.8 mW in
release 1.2). The top's grid therefore has about 0.83% of the supply left
within the 3% of the specification. Both figures are estimates, because the SRAMs'
power is specified, not modelled.

4. Clocks and resets
====================

``clk`` and ``fab_clk`` are asynchronous. The insertion delay of each clock
at its port registers is given in the following table, at SS and FF in
``func`` (``make grade-checks``, run R33). Skew is the spread of the late
arrivals within an interface.

.. table:: Clock arrival at the port registers

   ============ ======== ========= ========= ======== ========= ========= ========
   Interface    Clock    SS mean   SS latest SS skew  FF mean   FF latest FF skew
                         offset    ps        ps       offset    ps        ps
   ============ ======== ========= ========= ======== ========= ========= ========
   blocks in    clk      -0.3      291.1     2.3      -3.9      159.4     3.2
   blocks out   clk      -4.9      289.0     7.1      -6.3      157.9     3.9
   samples out  clk      +1.4      293.6     3.7      0.0       164.1     4.3
   reports      fab_clk  0.0       134.3     3.0      -0.1      72.4      2.9
   control      fab_clk  +0.4      133.8     0.9      +1.8      73.6      2.3
   ============ ======== ========= ========= ======== ========= ========= ========

The mean late arrival over every register is 290.3 ps for ``clk`` and 133.1
ps for ``fab_clk`` at SS, and 162.2 ps and 71.1 ps at FF (304.0 and 159.5
ps at SS in release 1.2). The offset is an interface's mean against that
figure. The port budgets of the specification
count from the mean clock arrival at the registers, so a top that balances
its own tree to the block's clock pins must give each port its budget from
that mean, and a top that delays ``clk`` by a tree of its own must shift
its port delays by the same amount.

Each reset is asynchronous at the port, and both of its edges pass a
two-flop synchronizer in every domain that it reaches. Both clocks must
therefore run while a reset is asserted, and each reset must last at least
eight cycles of ``fab_clk`` (16 ns). The ready outputs of a domain fall
just after the second clock edge after its reset port falls, one edge before
the logic behind them is held in reset, and a port edge close to a clock
edge can be seen one edge later (interface description, section 7.1). Each
reset can be applied alone. A core reset drops the blocks in flight and the
coefficient sets, and a fabric reset restores the registers while blocks
keep flowing with the active set (section 7.2).

At power-up both reset ports must be low together, with both clocks
running. The register slave then ends the first reset with no ERROR
response, on a bus whose only HREADY source is its own ``fab_hreadyout`` as
well as on a bus with other sources, because a reset of both domains clears
its data-phase flag (interface description, section 7.4). The bus master
must be idle or in reset while both resets are asserted. A fabric reset
alone still ends a transfer that it holds with a two-cycle ERROR response.

The configuration (``LAMBDA``, ``BAND_EDGE``) is written on the AHB-Lite
slave and reaches the core by a handshake between sets. Reports come in on
``fab_rpt_*`` as sets of 516 words with a valid and ready handshake, and
each complete set is turned into coefficients that take effect at the next
X block (interface description, sections 5 and 6).

5. Test
=======

There are 16 scan chains, and every scan flop is in one of them, the copies
of control registers included. Chains 0 to 14 shift on ``clk`` (618 or 619 flops
each) and chain 15 on ``fab_clk`` (676 flops), run R33. Each chain passes
``scan_in[n]`` to ``scan_out[n]`` without inversion after its length in
shift cycles. ``scan_en`` and ``test_mode`` are 1 in shift mode, where both
clocks run at 100 MHz, the reset synchronizers are bypassed by the reset
ports and the clock gates are open. Both must be 0 in functional operation.
In release 1.3 ``scan_en`` must settle within 40% of the period of each
clock whose registers capture with it: 320 ps of ``clk`` and 800 ps of
``fab_clk`` (specification, section 9.8).

In release 1.4 the clock gates take ``scan_en`` alone as their test
enable. In capture (``scan_en`` 0, ``test_mode`` 1) each gate follows its
functional enable, and ``test_mode`` only bypasses the reset synchronizers.
A test program must keep to the following rules (specification, section
10.3):

- Each capture cycle pulses one clock, ``clk`` or ``fab_clk``, and holds
  the other low. The block has no hold check between the two trees, so a
  capture of both at once is not allowed.
- The tester cycle is 10 ns for both clocks. Each clock rises at the start
  of the cycle and falls at 5 ns, and ``scan_en``, the reset ports and every
  other input change only at 5 ns. The ``capture`` constraints time
  ``scan_en`` that way into every scan flop and every gate.
- The 576 read-data outputs of the seven SRAMs are unknown in every
  capture, and the flops that take them must be masked wherever their clock
  passes (specification, section 10.4).
- The macro arrays are tested by no block pattern, so the top level must
  test them.

The chains were checked by a shift simulation of the routed netlist. The
capture test of ``make dft-capture`` loads 50 patterns through the chains
of the 1.4 routed netlist, captures once and unloads. Of the 202 faults
with a gate's enable stuck at 0 or 1 it detects 185: all of the unit,
spare-word and line-word gates but the register bank gate stuck at 1, which
no pattern can detect, and none of the macro gates, whose stuck-at-1 faults
are redundant and whose stuck-at-0 faults need a write, a read and a
capture (run R35). On the 1.3 netlist it detects none. No ATPG was run, and
no pattern set is made for the block.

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
model-accuracy`` on the routed database of run R34. Times are in ps from
the clock edge at the clock port, without uncertainty. Each figure is the
worst over the interface's ports, and the difference is the largest at any
one port, positive where the model is pessimistic.

.. table:: Timing models against flat timing

   ============ ======== ======= ======= ====== ======= ======= ======
   Interface    Arc      SS flat SS      SS     FF flat FF      FF
                                 model   diff           model   diff
   ============ ======== ======= ======= ====== ======= ======= ======
   blocks in    setup    -28.7   -28.7   0.0    -36.9   -36.9   -0.1
   blocks in    hold     158.7   158.6   -0.1   99.9    99.9    +0.1
   blocks out   latest   469.7   469.8   0.0    272.3   272.4   +0.1
   blocks out   earliest 354.1   353.8   +0.2   198.1   198.0   +0.1
   samples out  latest   505.7   506.1   +0.6   262.7   263.0   +0.3
   samples out  earliest 360.9   360.5   +0.5   196.1   196.0   +0.2
   reports in   setup    351.5   351.6   -0.1   168.0   168.1   +0.1
   reports in   hold     55.9    56.0    +0.1   37.0    37.0    0.0
   reports out  latest   668.2   668.6   +0.4   327.3   327.5   +0.2
   reports out  earliest 338.5   338.2   +0.3   169.2   169.1   +0.1
   control in   setup    245.5   245.4   -0.1   106.1   106.1   0.0
   control in   hold     50.2    50.2    0.0    33.6    33.5    0.0
   control out  latest   611.0   611.5   +0.5   301.0   301.1   +0.2
   control out  earliest 254.6   254.5   0.0    130.3   130.3   +0.2
   interrupt    latest   300.6   300.8   +0.2   147.8   147.9   0.0
   interrupt    earliest 249.3   249.3   0.0    125.9   125.9   +0.1
   scan in      setup    93.4    93.3    -0.2   55.4    55.3    -0.1
   scan in      hold     177.9   177.9   -0.1   106.8   106.8   -0.1
   scan out     latest   535.9   536.3   +0.8   289.3   289.6   +0.4
   scan out     earliest 350.2   349.9   +0.4   180.4   180.4   +0.2
   resets       setup    21.3    21.2    -0.1   5.3     5.3     0.0
   resets       hold     -       -       -      -       -       -
   ============ ======== ======= ======= ====== ======= ======= ======

The largest difference is +0.8 ps and the largest optimistic one 0.2 ps.
The model sessions time the inputs of a gate that share a net one at a
time, as the open timer and the sign-off command do. Timed as switching
together on an earlier build of 1.3, the SS model asked up to 17.6 ps more
hold than flat timing at six fabric inputs whose shortest paths ran through
AO332 gates with two inputs on one net, and failed the comparison (run
R30). Real gates switch such inputs together and then fall faster: a
circuit simulation of one of these gates at SS, in a deck that is not kept,
gave 8 ps less delay than one input alone. Hold through such gates may
therefore be about 8 ps optimistic in the models and in sign-off. Flat
timing leaves every fabric input at least 14.0 ps of hold at FF.

The hold constraints of the report and control inputs fell from 68.7 and
74.2 ps at SS in release 1.2 to 55.9 and 50.2 ps, and the ``fab_clk`` tree
reaches its registers 133.1 ps after the clock port on the mean, 26 ps
earlier than in release 1.2. The hold constraint of the ``blk_*`` inputs
is 158.7 ps at SS and 99.9 ps at FF after the ``clk`` edge at the clock
port (134.7 and 85.1 ps in run R30, before the fixes of DR-53 and of the
SRAM gate feeds). The top must time these ports again with the 1.3
models.

No port path starts or ends at an SRAM, so none of these figures rests on
the SRAMs' typical-only views. The TT model is read back but not compared
with flat timing, and the reset ports have no hold arc by the block's own
false path.

7. Known limits
===============

The limits of this release are the following:

- The kit has no layout and only typical views for the SRAMs, so SRAM
  timing, power and static drop are estimates, and the GDS holds the SRAMs
  as abstract cells.
- ``PIPES`` = 2 is built as release 2.0, which has no hand-off views yet
  (section 8).
- The router reports 258 markers at the ``smp_*`` pins, which stand against
  its own model of the notch (section 2).
- The scan chains were proven by shift simulation alone.
- The power figure of 58.2 mW rests on the macro views' fixed energy for
  every clock edge and on zero-delay activity, so it leaves out glitches
  and would fall further with a compiled SRAM (run R33).
- Hold at six fabric inputs may be about 8 ps optimistic, because the
  timers time the inputs of a gate that share a net one at a time
  (section 6).
- Up to release 1.3 the clock gates are open in every test mode, so their
  enable logic is observed by no capture pattern. Release 1.4 closes this,
  but the macro gates' faults stay undetected by single-capture patterns,
  and the macro arrays are tested by no block pattern (section 5).
- The capture timing rests on the timer alone; no capture run with delays
  was made.

8. Release 2.0, before closure
==============================

Release 2.0 has two pipes and is at its first full pass (run R38); its
closure, hand-off views and release run are still to come, so these notes
give what changes for the top and its neighbours, not views to take. The
interface document gives the pair rules (section 8) and the specification
the schedule (section 11).

.. table:: What changes from release 1.4 to 2.0

   ============================= ==================================================================
   For                           Change
   ============================= ==================================================================
   the sender                    interleaves X and Y beats one for one, X first, one beat every two
                                 cycles without a gap: a pair of 128 beats every 256 cycles or later.
                                 ``blk_in_first`` is 1 on pair beats 0 and 1, ``blk_in_pol`` 1 on the
                                 odd ones; the first X beat after a framing error or a core reset
                                 starts a pair
   the collector                 takes 96 beats per pair on the one 128-bit port, X and Y beats in
                                 turn two cycles apart, and sorts them by the new output
                                 ``smp_out_pol`` (0 = X), which is 0 while ``smp_out_valid`` is 0
   the latency budget            1,027 ``clk`` cycles for X and Y alike (884 in 1.x), each counted
                                 from the cycle in which its block's first beat is taken
   the coefficient software      a new set takes effect at a pair boundary for both polarizations
                                 (interface, section 8.5); registers and reports are as in 1.4
   the floorplan of the top      a 281.34 x 187.65 um box with the notch in the north-east (52,793.5
                                 um2), against 227.34 x 151.74 um in 1.3 and 1.4; the pins keep their
                                 edges, and ``smp_out_pol`` joins the ``smp_*`` pins on the notch
                                 edge
   the supply                    74.83 mW on the workload at TT (58.17 mW in 1.4), 1.57% of static
                                 drop with the same bump assumptions (estimates)
   the test program              16 chains of up to 1,184 flops (676 in 1.4), the ports and modes of
                                 1.4, and 950 spare cells with tied inputs and open outputs
   a slice count                 80 slices carry the traffic of 160 one-pipe slices
   ============================= ==================================================================

