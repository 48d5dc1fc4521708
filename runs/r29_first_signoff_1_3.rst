.. ============================================================================
.. r29_first_signoff_1_3.rst : first sign-off of the 1.3 database
.. ============================================================================

==========================================
R29 First sign-off of release 1.3
==========================================

The first 1.3 database was built by ``make grade-gds`` with the patches of
``grade/`` as they then stood: the 800 ps constraints with the first form
of the scan enable rule, the bin multiply cut, the grown outline with every
macro placed from its 1.0 rule, and the raised repair margin. It met
timing in the flow (+49.2 ps setup at SS, +11.8 ps hold at FF, 53.8% of the
L) and was judged with ``signoff/txpe_1g25.toml``. Twenty checks passed and
nine failed:

.. code-block:: text

   FAIL  bench        14 of 16 items passed
         fail run/test=core_reset: BENCH FAIL block 13 (X, started at cycle 30251) differs from the model under load 4 (slot 2)
         fail run/test=idle_reset: %Error: txpe_sram_256x64.sv:40: Assertion failed in txpe_tb.dut.u_inbuf.g_bank[0].u_sram.a_bank_clocked
   FAIL  constrained  18 of 19 items passed
         fail crossings/func: clk to fab_clk: no bound on the paths to u_fab_rst_sync.stage1$_DFF_P_/SE, ... and 675 more
   FAIL  routing      3 of 16 items passed
         fail rules/Lef58EolKeepOut/M4: 51 ...: VDD and _009896_ at 87.565 92.496 um ...
   FAIL  lvs          6 of 7 items passed
         fail shorts: 1 shorts: VDD to VSS to _009893_ to _009896_
   FAIL  drc          3 of 4 items passed
         fail rule/V5.S.1-2-3: 2 of 'Min. spacing between V5 : 33nm' at (87.49, 106.13) in txpe, ...

Coverage, mutants and the gate-level runs failed on the same ``core_reset``
run, and ``record`` had no row yet.

1. Causes and fixes
===================

``core_reset`` failed on the RTL of every release at 0.80 and 0.88 ns, and
passed at 0.889 ns. A core reset that fell just before a ``clk`` edge
cleared the core's status toggles before the first ``fab_clk`` edge held
the fabric's edge detectors, so a toggle left at 1 set ``SET_ARMED`` with no
event, and the bench started a block on the default set. The toggles are
now held until the core reset, seen on ``fab_clk``, has returned to ``clk``
(``grade/06``, design review DR-45). A first form of the fix took the
return from the fabric synchronizer's test bypass, and synthesis built
that bypass with a consensus term through which the timer found a path from
``rst_n`` to ``fab_rpt_ready`` (-545.5 ps against the 800 ps bound and the
port's 900 ps budget). The return now takes the synchronizer's flop.

``idle_reset`` failed only in the two-state build. When the bench's reset
process resumed at a falling edge of ``clk`` and then waited on ``clk``,
the simulator dropped that edge from the both-edges assertion, which then
read the gated clock in a low phase. The check now samples the gated clock
only at an event that follows a low sample of ``clk``, and still fails on
the mutant that drops the bank reads (``grade/07``, DR-46).

The false paths of the first scan enable rule left the crossings of
``scan_en`` unbounded. The rule is now a bound of 1,200 ps on the paths
from ``scan_en`` to ``fab_clk`` (``grade/02``, specification, section 9.8).

The routing, LVS and DRC failures all lay at the mirror buffer's pins, one
column of 330 router markers at x = 87.5 um, where signal wires met the
macro's M4 supply rails. Placed from the grown notch, the mirror buffer, the
coefficient banks and CT1 had moved 3.24 um east, 0.6 of the M5 strap pitch,
so the straps crossed their pins at another phase than in 1.0. Those
macros now keep their 1.0 columns (``grade/04``), and the router ends with
the 258 notch markers alone, as in 1.0.

2. After the fixes
==================

The database rebuilt with the fixed patches is R30. Its sign-off passed
every check but ``record``.
