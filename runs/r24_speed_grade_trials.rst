.. ============================================================================
.. r24_speed_grade_trials.rst : trials at 800 ps before the 1.3 RTL freeze
.. ============================================================================

==================================================
R24 to R28 Trials of the 1.25 GHz speed grade
==================================================

Five runs from synthesis to detailed routing judged the plan of the
specification, section 9, before its RTL was frozen. Each ran the project's
flow at 800 ps in a copy of the 1.2 sources (``build/txpe-power/src``) on
the 1.0 floorplan, with pins placed afresh. R24 to R27 ran with the edits of
``grade/01``, ``02`` and ``05`` made by hand in scratch copies, before they
were written as patches. ``make grade-route`` with those three patches, in
the form that R27 used, later gave R27's figures exactly. R28 added the cut
of ``grade/03``. Slack is at
SS in ``func`` (setup) and at FF (hold), from each run's ``route`` stage
with extracted parasitics, and stage slack from
``scripts/report_stage_slack.tcl`` on the routed database.

1. Runs
=======

The following table gives the changes of each run and its figures.

.. code-block:: text

   Run  Period  scan_en into fab_clk  Repair margin  Cut   WNS    Hold   Cells    Area um2  Util of 1.0 L
   R24  800     one core cycle        20             no    +13.2  +11.9  64,321   9,303.0   56.6%
   R25  800     one core cycle        35             no    +22.6  +12.2  65,575   9,410.8   57.0%
   R26  800     relieved              20             no    +24.6  +12.7  65,787   9,382.7   56.9%
   R27  800     relieved              35             no    +42.3  +12.1  65,897   9,397.1   57.0%
   R28  800     relieved              35             yes   +52.6  +12.0  64,613   9,261.1   56.4%

2. Stage slack
==============

The following table gives the stage-slack report of each run in ps, with
release 1.2 at 889 ps (R22) for reference.

.. code-block:: text

   Stage             R22    R24    R26    R27    R28
   S1                27.7   37.6   40.1   62.1   54.1
   forward twiddle   35.4   37.5   37.8   60.9   52.6
   S2                43.8   37.7   32.0   49.6   55.0
   S3                33.7   34.5   33.0   54.1   59.8
   inverse twiddle   30.1   35.2   30.4   49.8   54.5
   S4                28.1   29.9   35.4   49.8   56.2
   bin multiply      27.4   13.2   34.5   42.3   58.0
   reciprocal        33.6   30.0   33.3   55.0   61.7

R24 is the 1.2 RTL and constraints with ``clk`` at 800 ps and the crossing
bounds scaled. Synthesis estimated a miss of 8.3% of the period
(``FLOW-044``), and placement repair reached +13.8 ps, so the 1.2 slacks
less 89 ps (about -60 ps in every stage) overstated the work. After the clock tree
the worst paths were those of ``scan_en`` into the report FIFO, bounded as
crossings by one core cycle from the ``clk`` mean arrival:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_rpt_fifo.storage[10][4]$_DFFE_PP_
                                -29.8   slack (VIOLATED)

   [INFO RSZ-0094] Found 1141 endpoints with setup violations.
   [INFO RSZ-0051] Resized 60142 instances: 9471 up, 0 up match, 5794 down, 44877 VT

Repair spent its effort on them, sized 327 of the 528 FIFO flops to x4, and
left the bin multiply at 13.2 ps. Raising the repair margin alone (R25)
gave 22.6 ps. With ``scan_en`` relieved of the core-cycle bound into the
``fab_clk`` registers (R26) the tree step found 128 violating endpoints
instead of 1,141, every FIFO flop stayed x1, and every stage kept 30.4 ps.
With both (R27) every stage kept 42.3 ps.

R26 to R28 used a first form of the scan enable rule: a second input delay
of 800 ps on ``fab_clk`` for ``scan_en``, and setup false paths for its
launches from each clock into the other. Sign-off's ``constrained`` check
rejected that form on the first 1.3 database (R29), because the false paths
left the crossings unbounded, and the rule became the bound of 1,200 ps of
the specification, section 9.8. Both forms leave the paths several hundred
ps of slack, so the trials' repair saw the same relief.

3. Bin multiply cut
===================

The bin multiply was the worst stage in R22, R24 and R27, because each of
its product registers summed four 16 x 8 products. R28 re-cut it across
its existing registers (specification, section 9.2). The plan expected at
least 35 ps in each of its three stages. The following figures are the
worst setup slack at each stage's registers, in ps.

.. code-block:: text

   Stage of the multiply   R27     R28
   product                 42.3    58.0
   sum                     68.5    71.3
   round                   125.6   63.4

The product stage gained 15.7 ps, above the run-to-run spread of 5 to 8 ps
that the unchanged stages show between R27 and R28. The round stage lost
62 ps to the 21-bit add that it now holds, and keeps 38 ps above the
margin. The cut added 116 flops (9,712 to 9,828 registers in synthesis)
and 70.5 um2 of synthesized cells, and repair then added less, so the
routed cell area fell by 136 um2.

Before the layout trial the cut was checked against the 1.2 arithmetic on
25,165,824 operand sets in a throw-away bit-level model and over 20 million
cycles of the old and new unit side by side in the simulator, with no
mismatch. Both checks found mismatches on two deliberately broken copies
(the carry into bit 13 dropped, and the tie case dropped). Neither check
is committed; the unit bench and every top-level run cover the cut in the
project.

4. What was not run
===================

No trial was signed off, and none had the grown outline. The trials ran
with the 1.0 floorplan, which every one of them filled above the band of
54% +- 2.5, so their areas and congestion only guided the outline of the
specification, section 9.5.
