.. ============================================================================
.. interface.rst : txpe ports, framing and registers
.. ============================================================================

==========================
txpe interface description
==========================

1. Overview
===========

The ``txpe`` slice has four interfaces, two clock domains and a scan port.
Blocks of samples enter on ``clk`` and equalized samples leave on ``clk``.
Response reports and register accesses run on ``fab_clk``, which is
asynchronous to ``clk``. Every rule in this document is observable at the
ports and is what the testbench checks.

A complex sample is one 32-bit word with I in bits 15 to 0 and Q in bits 31
to 16. Each part is a 12-bit two's complement value sign-extended to 16 bits
on the sample ports. A report word has the same layout with 16 significant
bits per part (Q1.14, so 16384 is 1.0).

2. Ports
========

The ports are listed by interface in the following table. All inputs are
sampled on the rising edge of the clock given, and all outputs change after
that edge.

.. table:: Ports

   ================== ====== ===== ========= =====================================
   Port               Dir    Width Clock     Function
   ================== ====== ===== ========= =====================================
   ``clk``            in     1               core clock, 889 ps (1.125 GHz) in
                                             releases 1.0 to 1.2 and 2.0, 800 ps
                                             (1.25 GHz) in 1.3 and 1.4
   ``rst_n``          in     1               core reset, active low, asynchronous
   ``fab_clk``        in     1               fabric clock, 2,000 ps (500 MHz)
   ``fab_rst_n``      in     1               fabric reset, active low, asynchronous
   ``blk_in_valid``   in     1     clk       beat offered
   ``blk_in_ready``   out    1     clk       beat taken when valid and ready
   ``blk_in_first``   in     1     clk       first beat of a block
   ``blk_in_pol``     in     1     clk       polarization of the block (0 = X)
   ``blk_in_data``    in     128   clk       four samples, sample i in bits 32i+31:32i
   ``smp_out_valid``  out    1     clk       output beat valid
   ``smp_out_data``   out    128   clk       four equalized samples
   ``fab_rpt_valid``  in     1     fab_clk   report word offered
   ``fab_rpt_ready``  out    1     fab_clk   report word taken when valid and ready
   ``fab_rpt_data``   in     32    fab_clk   one complex response estimate
   ``fab_hsel``       in     1     fab_clk   AHB-Lite select
   ``fab_haddr``      in     12    fab_clk   byte address
   ``fab_htrans``     in     2     fab_clk   transfer type
   ``fab_hwrite``     in     1     fab_clk   write
   ``fab_hsize``      in     3     fab_clk   transfer size
   ``fab_hburst``     in     3     fab_clk   burst type (ignored)
   ``fab_hprot``      in     4     fab_clk   protection (ignored)
   ``fab_hwdata``     in     32    fab_clk   write data
   ``fab_hready``     in     1     fab_clk   previous transfer complete
   ``fab_hreadyout``  out    1     fab_clk   transfer done, 0 only around a fabric reset
   ``fab_hresp``      out    1     fab_clk   ERROR, only after a fabric reset
   ``fab_hrdata``     out    32    fab_clk   read data
   ``fab_irq``        out    1     fab_clk   interrupt, active high, level
   ``scan_en``        in     1     both      scan shift enable, opens the gates
   ``test_mode``      in     1     both      test mode (reset bypass)
   ``scan_in``        in     16    both      scan chain inputs
   ``scan_out``       out    16    both      scan chain outputs
   ================== ====== ===== ========= =====================================

Every rule of this document holds at any phase of the two clocks with
``fab_clk`` at 2,000 ps and ``clk`` at any period from the rated period of the
release up to 1,000 ps, except the status delays in ns of section 6.2, which
hold at the rated periods only.

``scan_en`` and ``test_mode`` must be 0 in functional operation. Up to
release 1.3 ``test_mode`` also opens every clock gate; from release 1.4
only ``scan_en`` does, so in capture each gate follows its own enable.

3. Blocks in
============

3.1 Framing
-----------

A block is 256 samples of one polarization, carried by 64 beats. Beat j
holds samples 4j to 4j+3, sample 4j+i in lane i. The first 64 samples of a
block repeat the last 64 samples of the previous block of the same
polarization, so every block is processed on its own. ``blk_in_first`` is 1
on beat 0 only, and ``blk_in_pol`` is read on beat 0 only. Blocks must
alternate X, Y, X and so on.

The slice accepts at most one beat every two cycles, so ``blk_in_ready`` is
0 in the cycle after a beat is taken. The sender must offer all 64 beats of a
block within 128 cycles of its first beat. A new block can start 256 cycles
or more after the previous one. After the 64th beat of a block,
``blk_in_ready`` stays 0 until 256 cycles after that block's first beat.
``blk_in_ready`` is 0 while the core reset is asserted (section 7). In all
other cycles, hunting included, it is 1.

The cycle in which beat 0 is taken is cycle 0 of the block. Every block then
follows one fixed schedule, so the output of a block never depends on the
timing of the next one.

3.2 Errors
----------

The following cases break the framing. In each, the sticky ``FRAMING_ERROR``
status bit is set and the beats that follow are dropped until the first beat
of an X block is taken as a block start.

.. table:: Framing errors

   =============================================== ==========================================================
   Case                                            Outcome
   =============================================== ==========================================================
   beat with ``blk_in_first`` = 0 where beat 0     beat dropped, slice hunts for an X block
   is expected
   beat 0 of a Y block where an X block is         beat dropped, slice hunts for an X block
   expected
   beat 0 of an X block where a Y block is         the beat starts a new X block (the error is still flagged)
   expected
   beat with ``blk_in_first`` = 1 within a block   beat dropped, the block in progress is processed as it
   (beats 1 to 63)                                 stands, slice hunts for an X block
   =============================================== ==========================================================

While the slice hunts, ``blk_in_ready`` follows the one-beat-in-two rule, and
an X block's beat 0 that arrives less than 256 cycles after the previous
block start is dropped as well. Beats dropped while the slice hunts, after a
framing error or a core reset, set no status bit.

3.3 Late blocks
---------------

Beats are written into the input buffer only when taken in cycles 0 to 127
of their block, because the buffer begins to read the block in cycle 130. If
fewer than 64 beats have been taken by cycle 127, the block is processed as
it stands (missing samples hold whatever the buffer held), the sticky
``LATE_BLOCK`` status bit is set, and the remaining beats are taken and
dropped. A block cut short by a framing error is late in the same sense and
sets ``LATE_BLOCK`` as well. A block ends in cycle 256 whatever number of
beats it received.

3.4 Core reset
--------------

A core reset drops every block in flight, clears the active and the armed
coefficient set, and leaves the slice hunting for the first beat of an X
block. No output beat is produced for a block that was in flight, including
a block whose beats were taken in the last cycles before ``blk_in_ready``
fell. ``blk_in_ready`` is 1 in the first cycle after the reset ends, and the
first beat of an X block taken then starts a block at once.

4. Samples out
==============

For each block, ``smp_out_valid`` is 1 on exactly 48 cycles, one every four
cycles. Output beat j of a block holds samples 64+4j to 64+4j+3 of the
equalized block, sample 64+4j+i in lane i, each saturated to 12 bits and
sign-extended to 16. Samples 0 to 63 are dropped, as overlap-save filtering
requires.

``smp_out_data`` carries no meaning while ``smp_out_valid`` is 0. The
latency is the number of cycles from cycle 0 of a block to the cycle in
which its output beat 0 is valid. It is the same for every block and is
given in the specification (at most 1,072 cycles). The output port has no
back-pressure.

5. Reports
==========

5.1 Report sets
---------------

A report set is 516 words: bins k = 0 to 128 in order, and within a bin the
tributaries XI, XQ, YI and YQ. Word 4k + t is the response estimate H of
tributary t in bin k. A word is taken when ``fab_rpt_valid`` and
``fab_rpt_ready`` are both 1. The sender may lower ``fab_rpt_valid`` or change
the word in any cycle in which it is not taken. The slice counts the words it
takes, and word 0 of each set is the one taken when that count is 0 (the
count restarts after word 515 and after either reset).

The slice inverts each estimate, forms the per-bin coefficients of both
polarizations and writes them into the shadow coefficient bank. When bin 128
is written the set is armed and the sticky ``SET_ARMED`` bit is set. An
armed set takes effect at the first beat of the next X block that is taken
as a block start. That X block, its Y block and every later block then use
the new set, so a new set takes effect at one block boundary for both
polarizations. At the ports, an X block whose beat 0 is taken at most 27
``clk`` cycles after the ``fab_clk`` edge that takes word 515 of a set uses
the set before it, and one whose beat 0 is taken 30 or more ``clk`` cycles
after that edge uses the new set.

Until the first set takes effect after a core reset, every block uses the
default set, which passes each polarization with unit gain and the same bulk
delay of 32 samples as a computed set (specification section 2.8). Output
beat j of such a block holds samples 32+4j to 32+4j+3 of its input block,
each part within 8 LSB (the rounding of the transforms), so a slice that has
no set yet stays aligned with slices that have one.

5.2 Flow control
----------------

``fab_rpt_ready`` is 0 in the following cases:

- while either reset is asserted in the fabric domain (section 7), so it
  returns only once both are released;
- while the report FIFO (16 words) is full;
- at word 0 of a set, until the previous set has taken effect, the bank it
  replaced is no longer used by any block in flight, and the engine is idle;
- at word 0 of a set, while a ``LAMBDA`` or ``BAND_EDGE`` value written since
  the last transfer of the configuration (or since either reset) has not yet
  reached the core.

Once the other conditions of this list hold, word 0 is taken at most three
``fab_clk`` cycles after the end of cycle 3 of the first block that uses the
previous set, or after the end of cycle 793 of the last block that uses the
bank it replaced if that is later.

The configuration is sent to the core only while the report word count is
0. A write between sets is sent at once, and a write during a set is sent
after the last word of that set has been taken.

5.3 Outcomes
------------

The following table gives the outcome wherever two requests meet on one
resource.

.. table:: Report and configuration outcomes

   ====================================================== ====================================================
   Case                                                   Outcome
   ====================================================== ====================================================
   a new set is sent while the previous set is armed      word 0 waits (ready 0) until the swap and the
                                                          release of the old bank
   ``LAMBDA`` or ``BAND_EDGE`` written during a set       applies to the next set, the set in progress
                                                          keeps the values taken at its word 0
   a write whose data phase ends in the cycle in which    applies to the next set
   word 0 is taken
   a write whose data phase ends in an earlier cycle      applies to the set of that word 0, which waits
   than word 0 is taken                                   (ready 0) until the new value has reached the core
   ``LAMBDA`` written with bits 30 to 0 at 0              stored, read back and used as 1
   ``BAND_EDGE`` written above 128                        bits 7 to 0 are kept, and a value above 128 is
                                                          stored, read back and used as 128
   fabric reset during a set                              the set is discarded, the words in the FIFO are
                                                          dropped, the sender restarts at word 0; the active
                                                          and armed sets are kept
   core reset during a set                                the set is discarded, the FIFO is cleared, the
                                                          word count restarts and the sender restarts at
                                                          word 0; no set is active
   either reset while a set is armed                      fabric reset: the set stays armed; core reset: it
                                                          is lost
   either reset after word 515 is taken, before the set   the set is discarded like a set in progress
   is armed
   ====================================================== ====================================================

6. Registers
============

6.1 Access
----------

The registers sit on a 32-bit AHB-Lite slave with a 12-bit byte address. A
transfer starts when ``fab_hsel``, ``fab_htrans[1]`` and ``fab_hready`` are
1. Only word transfers (``fab_hsize`` = 2) write. Other sizes and unmapped
addresses write nothing, and unmapped addresses read 0. Outside a fabric
reset every transfer completes with no wait state and an OKAY response. A
read that directly follows a write to the same register returns the new
value. A transfer that meets a fabric reset ends as section 7 gives.

6.2 Map
-------

The registers are listed in the following table. A fabric reset restores the
reset values.

.. table:: Register map

   ====== ============== ====== ============ ================================================
   Offset Name           Access Reset        Bits
   ====== ============== ====== ============ ================================================
   0x000  ``ID``         RO     0x54585045   identification
   0x004  ``LAMBDA``     RW     0x00100000   30:0 regularization, LSB 2^-28 (Q2.28)
   0x008  ``BAND_EDGE``  RW     0x00000080   7:0 last bin kept (0 to 128)
   0x00C  ``STATUS``     mixed  0x00000000   see below
   0x010  ``IRQ_ENABLE`` RW     0x00000000   2:0 enables of STATUS bits 2:0
   ====== ============== ====== ============ ================================================

The ``STATUS`` bits are listed in the following table. Sticky bits are set by
an event in either domain and cleared by writing 1. An event in the same
cycle as the clearing write leaves the bit set.

.. table:: STATUS bits

   === ================== ====== =====================================================
   Bit Name               Access Meaning
   === ================== ====== =====================================================
   0   ``FRAMING_ERROR``  W1C    a beat broke the block framing
   1   ``LATE_BLOCK``     W1C    a block was read before its 64th beat
   2   ``SET_ARMED``      W1C    a report set was turned into coefficients
   3   ``SET_ACTIVE``     RO     a coefficient set is in use
   4   ``SWAP_PENDING``   RO     a set is armed and waits for an X block
   5   ``SET_READY``      RO     the slice would take word 0 of a new set (no set
                                 armed, old bank released, engine idle and no
                                 configuration transfer pending)
   === ================== ====== =====================================================

Bits 5 to 3 show the core's state through synchronizers that only the core
reset clears, so bits 4 and 3 keep showing it during and after a fabric
reset. Bit 5 is also held at 0 by the fabric side while a ``LAMBDA`` or
``BAND_EDGE`` value has not yet reached the core, so it reads 0 from the read
that follows a write to either register, and after either reset, until the
value has reached the core. Each of bits 5 to 3 passes its own synchronizer,
so a read close to a core edge that changes two of them can return one
changed and the other not, a state that the core never had (for example
``SET_ACTIVE`` and ``SWAP_PENDING`` both 0 as the first set after a core reset
takes effect). The next read returns both changed. Reserved bits of every
register read 0.

``fab_irq`` is a register output. It is 1 in the cycle after each cycle in
which one of ``STATUS`` bits 2 to 0 is set with its enable bit, and 0 after
every other cycle and while the fabric logic is held in reset. Addresses
0x014 to 0xFFC are unmapped. ``fab_hrdata`` is 0 outside the data phase of a
read. In release 1.3, status from the core domain reaches
``STATUS`` at most 9.2 ns after the event, or 11.2 ns where a synchronizer
flop goes metastable (specification, section 4.5). From release 1.3 on, the
toggle that carries a status bit flips at most once every four ``clk``
cycles. An event in the three cycles after a flip reaches ``STATUS`` when
those cycles end, and other events of its kind in those same cycles set the
bit only once. A bit that a write has cleared is set again by the next
event. In releases 1.0 to 1.2, two framing errors two ``clk`` cycles apart
could leave ``FRAMING_ERROR`` clear.

7. Resets
=========

7.1 Timing
----------

Each reset port is sampled by a two-flop synchronizer in every domain that
it reaches, and both of its edges are synchronized. In a domain, a reset is
asserted just after the second rising clock edge after the port falls, and
released just after the second rising edge after the port rises. A port edge
that lands within a setup or hold time of the first of these clock edges can
be seen one edge later, and every later step of that reset in the domain,
at the ports too, then comes one cycle later. The logic of the domain is held in reset from the
next edge on, so its first cycle in reset is the cycle after the reset is
asserted, and its first cycle out of reset is the cycle after the reset is
released. The latter is called the first cycle after the reset ends.

The ready outputs of a domain (``blk_in_ready`` in the core domain,
``fab_rpt_ready`` and ``fab_hreadyout`` in the fabric domain) are 0 from the
assertion of the reset to its release. A transfer taken at or before the
edge that asserts the reset is taken by logic that is not yet in reset, and
the reset then discards it. No transfer is taken in a cycle in which the
logic behind its port is held in reset.

Each reset must be held low for at least eight cycles of ``fab_clk`` (16 ns),
so that the report FIFO is held in both domains at once (section 7.3).

7.2 Effects
-----------

The effect of each reset alone is given in the following table.

.. table:: Reset effects

   ============= ========================================================================
   Reset         Effect
   ============= ========================================================================
   core          blocks in flight dropped, coefficient sets cleared, slice hunts for an X
                 block, report FIFO cleared, report word count restarts, configuration
                 sent again from the registers once the reset ends
   fabric        registers back to their reset values, report FIFO cleared, report word
                 count restarts, set in progress discarded, blocks keep flowing with the
                 active set, configuration sent again once the reset ends
   ============= ========================================================================

A core reset alone sets no bit of ``STATUS`` and leaves the sticky bits 2
to 0 as they were, at any ratio of the clocks from release 1.3 on (in
releases 1.0 to 1.2 it could set one, specification, section 4.5). In
release 1.3, a status event in the last five ``clk`` cycles before
``rst_n`` falls, or later, may be lost, since it can wait three cycles for
its toggle's hold to end (section 6); in releases 1.0 to 1.2 this held for
the last two cycles. An earlier event is reported once. An event that
reaches ``STATUS`` while the fabric reset is asserted is lost, since the
registers are then held at their reset values.

7.3 Ports in reset
------------------

``blk_in_ready`` follows the core reset alone. ``fab_rpt_ready`` follows
both resets as they are seen in the fabric domain, where the core reset
arrives through its own synchronizer. Words taken before ``fab_rpt_ready``
falls belong to the set that the reset cuts and are discarded with it. The
sender restarts at word 0 once the reset has ended.

The register slave follows the fabric reset. ``fab_hreadyout`` and
``fab_hresp`` are 0 while the reset is asserted, and no register is written
or read in that time. Note that ``fab_rst_n`` is the slice's own fabric
reset and not the bus reset: the slave holds ``fab_hreadyout`` at 0 so that
no transfer completes while its registers are in reset. A
data phase that is still open when ``fab_hreadyout`` falls, or that begins
while the reset is asserted (an address phase taken because ``fab_hready``
is 1), is held and ends with a two-cycle ERROR response. The response starts
in the first cycle after the reset ends, with ``fab_hresp`` at 1 in both
cycles and ``fab_hreadyout`` at 0 in the first and 1 in the second. Such a
transfer writes nothing, and a read gets 0. A data phase that ends before
``fab_hreadyout`` falls completes normally, and the reset then restores the
register's reset value. A reset that is asserted during the first cycle of
an ERROR response cuts it, and the held data phase gets a new two-cycle
ERROR response after that reset. The outcomes are listed in the following
table.

.. table:: Register transfers and the fabric reset

   =============================================== =====================================================
   Case                                            Outcome
   =============================================== =====================================================
   data phase ends at or before the edge that      OKAY, the write takes effect, then the reset value
   asserts the reset                               returns
   data phase open after that edge                 held, then ERROR in the first two cycles after the
                                                   reset ends, nothing written
   address phase taken while the reset is asserted held, then ERROR as above
   address phase taken in the first cycle after    OKAY with no wait state, unless an ERROR response is
   the reset ends                                  under way, whose second cycle it then follows
   =============================================== =====================================================

The slave knows that a data phase is held from a data-phase flag, which has
no reset of its own. The flag is loaded in every cycle in which
``fab_hready`` is 1, and it is cleared in every cycle in which both resets
are asserted in the fabric domain. A reset of both domains together
therefore ends no held transfer with an ERROR. The bus master must be idle
or in reset while both resets are asserted. A data phase that it leaves open
then ends with OKAY in the first cycle after the fabric reset ends, writes
nothing, and a read gets 0.

7.4 Power-up
------------

Both reset ports must be low from power-up, with both clocks running, for at
least eight cycles of ``fab_clk``. The outputs of the register slave from
power-up through the end of that first reset are given in the following
table. Edges are rising edges of ``fab_clk`` counted from power-up.

.. table:: Register slave outputs from power-up

   =============================== ================== ============= ============= ==============
   Interval                        ``fab_hreadyout``  ``fab_hresp`` ``fab_irq``   ``fab_hrdata``
   =============================== ================== ============= ============= ==============
   up to the 2nd edge              unknown            unknown       unknown       unknown
   2nd edge to the 3rd edge        0                  0             unknown       0
   3rd edge to the release         0                  0             0             0
   first cycle after the reset     1                  0             0             0
   =============================== ================== ============= ============= ==============

The table holds for a bus on which ``fab_hready`` is this slave's own
``fab_hreadyout`` and for a bus with other HREADY sources alike. On the
first kind the data-phase flag keeps its power-up value until both resets
are asserted, because ``fab_hready`` stays 0. On the second kind it is
loaded from the idle bus before that. In both the flag is 0 from the 3rd
edge on, so the first transfer after the reset completes with OKAY and no
wait state. A fabric reset alone at power-up, with ``rst_n`` high, leaves
the flag unknown on the first kind of bus, and is not allowed.

8. Two pipes, release 2.0
=========================

Release 2.0 has two pipes, one for each polarization, and takes an X block
and a Y block together as a pair. Sections 1 to 7 hold for it except where
this section says otherwise. The specification gives the schedule behind
these rules (section 11).

8.1 Ports
---------

One output is added, as the following table gives. Every other port is
that of section 2.

.. table:: Port added in release 2.0

   ================== ====== ===== ========= =====================================
   Port               Dir    Width Clock     Function
   ================== ====== ===== ========= =====================================
   ``smp_out_pol``    out    1     clk       polarization of the output beat
                                             (0 = X), 0 while ``smp_out_valid``
                                             is 0
   ================== ====== ===== ========= =====================================

8.2 Pairs
---------

A pair is 128 beats: pair beat j is beat j/2 of the X block for even j and
beat (j - 1)/2 of the Y block for odd j. ``blk_in_first`` is 1 on pair
beats 0 and 1 and 0 on the others, and ``blk_in_pol`` is 1 on odd pair
beats. The slice accepts at most one beat every two cycles, and the sender
must send a pair without a gap, so pair beat j is taken in cycle 2j of the
pair. The cycle in which pair beat 0 is taken is cycle 0 of the pair, and a
new pair can start in its cycle 256 or later. After the 128th beat,
``blk_in_ready`` stays 0 until cycle 256.

8.3 Errors and late pairs
-------------------------

A pair is open up to its cycle 256. The following cases break the framing.
In each, the sticky ``FRAMING_ERROR`` bit is set and the slice drops beats
until it takes the first beat of an X block at least 256 cycles after beat
0 of the last pair that started.

.. table:: Framing errors of a pair

   ================================================= ====================================================
   Case                                              Outcome
   ================================================= ====================================================
   beat with ``blk_in_first`` = 1 and                beat dropped, the pair is processed as it stands,
   ``blk_in_pol`` = 0 on pair beats 1 to 127         slice hunts
   a Y beat where an X beat is due, or an X beat     beat dropped, the pair is processed as it stands,
   where a Y beat is due                             slice hunts
   ``blk_in_first`` = 0 on pair beat 1, or 1 on      beat dropped, the pair is processed as it stands,
   pair beats 2 to 127                               slice hunts
   any beat but the first beat of an X block after   beat dropped, slice hunts
   a pair has closed and before the next pair
   ================================================= ====================================================

Beats dropped while the slice hunts set no status bit, as in section 3.2.

A pair whose 128th beat has not been taken by cycle 254 is late. A beat
of it taken in cycle 255 is dropped without a write, and a later one breaks
the framing. The pair is processed as it stands, with missing samples
holding what the buffer held. ``LATE_BLOCK`` is set in cycle 257 for every
pair read with fewer than 128 beats, so a pair cut by a framing error sets
both bits. The next pair is taken once its first beat comes 256 cycles or
more after the late pair's beat 0.

A core reset drops every pair in flight, whatever the cycle. In the first
cycle after it ends ``blk_in_ready`` is 1, and the first beat of an X block
taken then starts a pair at once.

8.4 Samples out
---------------

For each pair ``smp_out_valid`` is 1 on 96 cycles, one every two cycles:
X output beat i in cycle E + 4i and Y output beat i in cycle E + 2 + 4i
(i = 0 to 47), where E is the cycle of the pair's first output beat. Beat
contents follow section 4 for each polarization. The latency of section 4
is the same for X and Y, each counted from the cycle in which its block's
first beat is taken (pair cycles 0 and 2).

8.5 Coefficient sets
--------------------

A new set takes effect at the first beat of a pair, for both
polarizations. A set that the slice arms in or before the cycle after the
one in which a pair's beat 0 is taken applies to that pair, and one armed
later applies to the next pair. The arming cycle is internal to the slice,
and the rule holds for one pipe as well. At the ports, the bounds of
sections 5.1 and 5.2 hold for pairs, with pair beat 0 in place of beat 0 and
cycle 937 of a pair in place of cycle 793 of a block.
