.. ============================================================================
.. r38_first_full_pass_2_0.rst : first placement and first full pass of 2.0
.. ============================================================================

======================================================
R38 First placement and first full pass of release 2.0
======================================================

The 2.0 RTL of commit c618da8 (``two_pipe/rtl``, ``PIPES`` = 2) went
through the copy's flow from synthesis to GDS in 5 min 55 s on 8 threads
(``make two-pipe-gds``), with the flow and constraints of commit 5167ee7.
The synthesized netlist is that of R37, bit for bit. A second build after
a change of the copy's ``Makefile`` alone gave the same ``final.def``,
``final.v`` and ``synth.v``, by their SHA-256 sums, so the flow repeats
exactly at a pinned thread count.

The database was judged with ``signoff run signoff/txpe_2p.toml --record``
(32 min) and the own checks of release 1.4 as ``scripts/two_pipe.mk`` runs
them on the copy. The figures below come from that run and those checks.

1. First placement
==================

The outline is derived from the synthesized netlist, with the spare field
as a line of its own (``outline.txt`` of the floorplan stage):

.. code-block:: text

   cells (synthesis)               13577.7 um2
   repair growth                     678.9 um2
   scan flops over plain ones       1330.2 um2
   hold buffers at macros            469.5 um2
   spare cells                        91.2 um2
   macros                           5898.8 um2
   core of the L needed            41285.2 um2
   box                             281.340 x 187.650 um
   notch                           112.536 x 84.510 um

The placement stage's summary, with scan flops, clock gates, OCV and
uncertainty at SS and ideal clocks:

.. code-block:: text

   WNS before repair         -19.6 ps
   setup WNS                  11.3 ps
   setup TNS                   0.0 ps
   cells                    104190
   SLVT cells                  9.6 %
   cell area               15572.0 um2
   utilization                52.0 %

The miss before repair, 19.6 ps, is 2.2% of the 889 ps period, inside the
5% that the plan allows at placement, so no path was cut in the RTL. The
worst paths before repair were pipe 0's bin multiply (a product of the
coefficient and the bin through 13 full adders, -19.6 ps) and the
coefficient engine's square (-16.2 ps). The spare field is 95 groups of
10 cells (``spares.txt``): 950 cells, 0.9% of the placed cells.

An earlier route of this RTL with the macro columns on a 5.4 um period
ended with 1,541 router markers at the pins of the mirror buffers and CT1;
its log was not kept. The floorplan now repeats the 1.3 columns on a 10.8
um period (specification, section 11.8, design review DR-74).

2. First full pass
==================

The flow's own figures at the last stage (``summary.txt``):

.. code-block:: text

   scene                       setup WNS  setup TNS   hold WNS   hold TNS
   func_slow                        40.1        0.0       24.6        0.0
   func_fast                       265.4        0.0        6.7        0.0
   shift_slow                     1087.7        0.0       24.6        0.0
   capture_slow                   1087.7        0.0       24.6        0.0
   cells                          113396
   cell area                     16598.6 um2
   utilization                      54.5 %

Global routing had no overflow. The router ended with the 260 notch
markers of the 130 ``smp_*`` pins alone (``tools/README.rst``, section 11),
and the own notch check on the routed database passed: each marker lies on
the notch edge between a pin and the router's reserved obstruction.

The sign-off run:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        54 of 54 items passed
   PASS  power        4 of 4 items passed
   FAIL  rtl          3 of 6 items passed
           fail outputs: 1 of 167 outputs differ from the RTL: blk_in_ready
           fail registers: 4029 of 18379 registers' next states differ from the RTL
           fail macros: 431 of 1304 macro inputs differ from the RTL
           note: 18 registers of the RTL have no partner
           note: every difference comes through those registers
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF FAIL txpe_2p (not signed off): 27 passed; failed: rtl

The other checks (lock, size, structure, placement, grid, macros,
parasitics, electrical, corners, exceptions, clocks, constrained, sdc)
passed as well. The run's main figures:

.. table:: Sign-off figures of R38

   ============================== =========================================
   Figure                         Value
   ============================== =========================================
   setup at SS, ``func``          +49.2 ps
   setup at SS, shift, capture    +1,096.5 ps
   hold at FF, every mode         +8.5 ps
   hold at SS, every mode         +24.2 ps
   timed endpoints                152,305
   latency, X and Y               1,027 cycles in every block, no spread
   throughput                     1.5 samples per cycle
   workload power at TT           74.83 mW (macros 38.35 mW, clock 5.88 mW)
   static drop                    1.57% (11.0 mV)
   clock skew, clock latency      22.1 ps, 330.6 ps at SS
   box                            281.34 x 187.65 um, 52,793.5 um2
   mutants                        28 of 30, and 18 of 20 control mutants
   coverage                       99.7% of lines, 99.2% of branches
   ============================== =========================================

3. The rtl check
================

The 18 registers without a partner are 8 ``out_position`` bits of the
forward transforms' stage C, 4 pointer bits of two stage-B lines, and the
6-bit word counter of pipe 0's inverse lines. Synthesis removed the 8
``out_position`` bits as read to no effect (``removed.tsv``: "dead"), and
kept the others under their RTL names (``registers.tsv``: "kept"). The
same RTL files in release 1.4 pass the check. The equivalence checker on
the placed netlist (``make two-pipe-equivalence``) ended without a proof
after its budget of 1,200 s (exit 2, INCONCLUSIVE). The cause is not known
yet, so the check stands in ``signoff/pending``; the routed netlist passes
the sign-off gate-level runs and every run of the two-pipe bench.

Run R40 later found that the same check passes on the placed netlist,
before the register copies, and that the equiv check proves the placed
netlist equal to the synthesized one.

4. Own checks on the 2.0 database
=================================

The parts of ``make -k two-pipe-checks``, each run on its own on 8
threads or fewer:

.. table:: Own checks of R38

   ======================================== ===================================================
   Check                                    Result
   ======================================== ===================================================
   stage slack, 25 ps to spare              PASS, worst +44.7 ps (pipe 0 inverse twiddle)
   control fanout                           PASS, 32 (at most 32)
   SLVT share                               PASS, 13.7% (at most 32%)
   utilization of the L                     PASS, 54.5% (54% +- 2.5)
   pins on the edges of the L, port clocks  PASS at SS and FF
   notch markers                            PASS, 260 markers, each explained
   four-state reset check                   PASS on the RTL and the synthesized netlist
   scan shift                               PASS through 16 chains of the routed netlist
   unit benches                             PASS, 10 of 10 (top with ``PIPES`` = 1)
   assertion mutants                        PASS, 13 of 13 caught, each by its own assertion
   two-pipe bench on the routed netlist     PASS, 23 of 23 runs, in 76 s
   capture test of every gate enable        PASS, 363 of 388 faults detected
   shared buses                             PASS, at least +245.6 ps, at most 88.8 um
   two-pipe bench on the RTL                PASS, 23 of 23 runs
   1.4 bench, ``PIPES`` = 1                 PASS, 12 of 12 at a latency of 884
   ======================================== ===================================================

The capture test loads 52 patterns through the chains, captures once on
one clock with ``scan_en`` 0 and ``test_mode`` 1, and compares the unload
with the fault-free netlist for each gate's ``ENA`` stuck at 0 and 1. All
10 unit gates at 0, 9 at 1, and all 172 line and column word gates at both
values are detected. The 24 faults of the 12 macro gates and the register
bank gate at 1 stay undetected, for the reasons that the test prints and
as in release 1.4. The generator of 1.4 stopped on the column buffers,
which have no pointer of their own ("line u_inbuf.g_pair_read.g_column[0]
has no scan pointer register"), so 2.0 has its own
(``two_pipe/tests/capture/make_patterns.py``).

Two assertion mutants of the 2.0 list had stopped on the column buffer
assertions of commit c618da8 before their own (``pipe_one_late``,
``beats_together``). The first now deletes the column assertions, and
the second moves pipe 1's emit slot in the output merge; each then fails
its own assertion (``a_coef_fetch_lockstep``, ``a_beats_apart``), and the
list passes in 6 min 49 s.

The shared bus report stopped with an error when one of its cell patterns
was changed to match nothing (``u_coefx.*``: "no cell matches"), so a
missing bus cannot pass.

5. CI
=====

``.ci/run`` on a clean clone of commit 20d58c4 with an empty home passed
in 23 min 54 s, with the 2.0 part (the ``PIPES`` = 1 runs, the flow to
placement with the placed checks, the early sign-off and the copy's lock,
design and bench checks). A 4-thread simulation job shared the machine for
part of that time.

.. code-block:: text

   figures: bench_samples_per_cycle=1.5 bench_latency_cycles=1027
   SIGNOFF PARTIAL txpe_2p (not signed off): 2 passed; not applicable: lock; ...
   CI PASSED

6. Not run or open
==================

- The four surviving sign-off mutants: 8 (pipe 0's ``sum_valid`` set in
  reset), 16 (a saturation bound bit of a forward stage B), 107 (pipe 0's
  column rotate ``pending`` inverted) and 109 (pipe 1's forward start on
  ``in_first`` alone). The sign-off mutant check simulates without the
  assertions; 8 and 107 are the assertion mutants ``mirror_sum_valid`` and
  ``rotate_pending``, which fail ``a_empty_after_reset`` and
  ``a_marker_after_first`` when applied by hand. For 109, ``in_first``
  rises only with ``in_valid`` at the column buffer, so no input can tell
  it apart. 16 sticks bit 12 of the 17-bit value at 0 at the input of
  its comparison with -32,768 only, and that comparison is decided by bits
  16 and 15 alone. Both were reasoned, not proved.
- Not run: an SDF run of the capture test, and any ATPG, and ``make
  signoff`` across all six designs end to end.
