.. ============================================================================
.. specification.rst : txpe slice specification
.. ============================================================================

=============================================
Nantahala-TXPE transmit pre-equalizer slice
=============================================

1. Function
===========

The ``txpe`` slice pre-equalizes the four real DAC tributaries (XI, XQ, YI,
YQ) of one transmitter lane. Each polarization is one complex stream, cut by
the distributor into 256-sample blocks whose first 64 samples repeat the end
of the previous block of that polarization. The slice transforms a block,
multiplies every bin k together with its mirror bin 256 - k by per-bin
coefficients, transforms back, drops the first 64 samples and sends the other
192 to the DAC interface. This is overlap-save filtering, as in "MIMO
Digital Signal Processing in Few-Mode Fiber Optical Communication Systems"
(dissertation, 2014), section 5.3, here with 64 samples of overlap in a block
of 256.

The coefficients come from response estimates H that the far-end receiver
reports over the service channel, one complex value for each tributary and
bin k = 0 to 128. Each estimate is inverted by regularized division,
G = conj(H) / (\|H\|^2 + lambda). Bins beyond a programmed band edge get zero
coefficients, which follows the out-of-band exclusion of the 2023 paper on a
low-complexity, fast-converging frequency-domain MIMO equaliser, section
"Proposed: Out-of-band exclusive (OBE) FDE with RLS adaptation". Pairing each
bin with its mirror gives every real tributary its own response (section
2.7).

The block is one flat ASAP7 macro with one pipe (parameter ``PIPES`` = 1). The
pipe takes X and Y blocks in turn, one block every 256 cycles of ``clk``, and
delivers 0.75 samples per cycle, or 0.84 GS/s at 1.125 GHz. The ports,
framing, registers and reset rules are given in the interface description
(``doc/interface.rst``).

The reference model ``model/txpe_model.py`` is part of this specification.
The RTL is bit-exact with it, and every number below is taken from it.

2. Number formats
=================

2.1 Words
---------

The formats used in the pipe are listed in the following table. A complex
word holds the real part in bits 15 to 0 and the imaginary part in bits 31 to
16.

.. table:: Formats

   ======================= ======= ========== ========================================
   Quantity                Width   Format     Note
   ======================= ======= ========== ========================================
   input and output sample 12      integer    sign-extended to 16 bits on the ports
   transform word          16      integer    every stage input and output
   twiddle factor          16      Q1.14      16384 is 1.0
   coefficient C1, C2      16      Q2.13      8192 is 1.0
   response estimate H     16      Q1.14      from the report words
   ``LAMBDA``              31      Q2.28      unsigned, at least 1
   reciprocal r            16      Q0.16      unsigned
   ======================= ======= ========== ========================================

2.2 Rounding and saturation
---------------------------

Every product and every scaled sum is rounded to nearest with ties away from
zero and then saturated to 16 bits. A right shift by s with rounding is
rnd(v, s) = (v + 2^(s-1) - [v < 0]) >> s, with an arithmetic shift. A
complex product is formed at full precision, both parts are rounded once,
and both are saturated. Negation saturates -32768 to 32767.

Twiddle factors are W256^m = exp(-j 2 pi m / 256), with each part rounded
from 16384 cos and -16384 sin. The values are symmetric, so a table of 65
cosines serves every m.

2.3 Stage shifts
----------------

A DFT16 is built from four radix-2 stages with one twiddle multiply between
the second and third (radix-2^2). Each radix-2 stage adds and subtracts its
two inputs, then shifts right by a fixed amount with rounding. The shifts are
given in the following table.

.. table:: Fixed right shift of each radix-2 stage

   ========= ===================== ======= ======= ======= =======
   Unit      Transform             Stage 1 Stage 2 Stage 3 Stage 4
   ========= ===================== ======= ======= ======= =======
   S1        column DFT16, forward 0       0       0       1
   S2        row DFT16, forward    1       1       1       1
   S3        row DFT16, inverse    0       0       0       0
   S4        column DFT16, inverse 0       1       1       1
   ========= ===================== ======= ======= ======= =======

The forward transform is scaled by 1/32. A full-scale input has a magnitude
of at most 2048 sqrt(2) = 2896, and three unscaled radix-2 stages raise it to
at most 23170, so no full-scale input can overflow a 16-bit word. The model
test ``test_full_scale_forward`` drives worst-case blocks and finds no word
above 32767. The inverse transform gains 256 and is scaled by 1/8, so a block
with unit coefficients returns at unit gain. With unit coefficients the
intermediate words of the inverse equal 2^m times a scaled partial transform
of the input and stay below 23170 as well.

The 16-bit transform words set the noise floor. With unit coefficients and
full-scale random blocks, the kept samples differ from the input by 1.9 LSB
rms and 6 LSB at most (model run over 20 blocks).

2.4 Forward DFT16
-----------------

The forward DFT16 takes its 16 inputs in natural order and gives its bins in
bit-reversed order. With n = 8 n1 + 4 n2 + n3 and output position p = 8 k1 +
4 k2 + 2 k3a + k3b, the stages are:

1. stage 1, span 8: sums to positions 0 to 7, differences to 8 to 15;
2. stage 2, span 4: in positions 8 to 15 the lower input is multiplied by -j
   first;
3. twiddle W16^(n3 (k1 + 2 k2)) on position 8 k1 + 4 k2 + n3;
4. stage 3, span 2;
5. stage 4, span 1: the lower input of positions 2 and 3 of each group of
   four is multiplied by -j first.

Position p then holds bin bitrev4(p).

2.5 Inverse DFT16
-----------------

The inverse DFT16 is the same graph run backwards, with +j and conjugate
twiddles. It takes its inputs in bit-reversed order and gives its outputs in
natural order:

1. stage 1, span 1;
2. stage 2, span 2: the lower input of the odd lane is multiplied by +j
   first;
3. twiddle W16^(-n3 (k1 + 2 k2)) on position 8 k1 + 4 k2 + n3;
4. stage 3, span 4;
5. stage 4, span 8: the lower input of positions 4 to 7 is multiplied by +j
   first.

2.6 The 256-point transforms
----------------------------

With sample index n = n2 + 16 n1 and bin k = k1 + 16 k2, the forward
transform is S1 (a DFT16 over n1 for each column n2), the twiddle
W256^(n2 k1), and S2 (a DFT16 over n2 for each row k1). The inverse, with
n = n0 + 16 n1, is S3 (an inverse DFT16 over k2 for each row k1), the twiddle
W256^(-n0 k1), and S4 (an inverse DFT16 over k1 for each n0).

2.7 Mirror-pair multiply
------------------------

Each output bin is Y(k) = C1(k) X(k) + C2(k) conj(X(256 - k)), with bin 256
read as bin 0. The four real products of each part are summed at full
precision and rounded once by rnd(., 13). The block's polarization selects
C1_X and C2_X or C1_Y and C2_Y.

2.8 Coefficients
----------------

The coefficient engine computes each bin as follows:

1. d = Hr^2 + Hi^2 + lambda, an unsigned value below 2^32;
2. e is the position of the leading one of d, and the mantissa m16 is the 16
   bits from the leading one down (Q1.15);
3. the seed r0 is entry i of a 64-entry table, where i is the six bits below
   the leading one, and entry i is 65536 / (1 + (i + 0.5)/64) rounded;
4. two Newton-Raphson steps: t = rnd(2^32 - m16 r, 16), then
   r = min(rnd(r t, 15), 65535);
5. G = conj(H) r, shifted right by e - 11 with rounding (left by 11 - e when
   e is below 11), and saturated;
6. for each polarization, C1 = rnd(G_I + G_Q, 1) and C2 = rnd(G_I - G_Q, 1);
7. both are multiplied by W256^(32 k), rounded by 14 bits and saturated;
8. a bin with min(k, 256 - k) above the band edge gets C1 = C2 = 0.

Bin 256 - k takes the conjugates of bin k's values for 1 <= k <= 127,
because the tributaries are real.

Across the model's test set the coefficients are within 1.7 LSB of the exact
quotient where it does not saturate (model run over 20,000 random
estimates).

The factor W256^(32 k) is a bulk delay of 32 samples. The inverse of a
response centred at n = 0 is two-sided, and the delay moves a span of up to
32 taps on either side into the 65 taps that 64 samples of overlap keep exact
(design review DR-6). The model tests ``test_two_sided_response``,
``test_one_sample_advance`` and ``test_tributaries_apart`` compare the kept
samples with a linear convolution, within 8 LSB, and ``test_span_limit``
shows that a tap 33 samples late breaks the framing.

Until the first set takes effect after a core reset, the multiply uses the
default set, which step 7 gives for G = 1 in every tributary: C1(k) =
rnd(8192 W256^(32 k), 14) and C2(k) = 0 for both polarizations. A slice with
no set then delays its samples by the same 32 samples as a slice with a set,
so the output that the collector merges stays aligned while slices start or
restart (design review DR-10). The values repeat with k mod 8, as the
following table gives. The model test ``test_default_set_delay`` checks the
delay and the table.

.. table:: C1 of the default set

   ======= ======= =======
   k mod 8 real    imag
   ======= ======= =======
   0       8192    0
   1       5793    -5793
   2       0       -8192
   3       -5793   -5793
   4       -8192   0
   5       -5793   5793
   6       0       8192
   7       5793    5793
   ======= ======= =======

3. Data order
=============

Inside the pipe, samples move one per cycle as a stream. A block is 256
consecutive valid cycles, and its position t = 0 to 255 is counted from its
first sample. Each unit restarts its position count at the first sample of
every block it receives, and emits its output with that first sample delayed
by its fixed latency. Blocks start at least 256 cycles apart, with any gap
between them. The order at each unit boundary is given in the following
table, where bitrev4 reverses four bits.

.. table:: Stream order at unit boundaries

   ============================ ====================================================
   Boundary                     Position t = 16 a + b carries
   ============================ ====================================================
   input buffer to S1           x(a + 16 b), column a, natural order
   S1 and twiddle to CT0        column a, bin k1 = bitrev4(b), after W256^(a k1)
   S2 to mirror buffer          bin k1 + 16 k2 with k1 = bitrev4(a), k2 = bitrev4(b)
   multiply to S3               Y of the same bin as its input, 128 cycles later
   S3 and twiddle to S4         row k1 = bitrev4(a), n0 = b, after W256^(-b k1)
   S4 to output stage           y(16 a + b), natural order
   ============================ ====================================================

4. Units and memories
=====================

4.1 Units
---------

The units and their memories are listed in the following table.

.. table:: Units

   ================== ====================== ========================================== ==========================
   Unit               Instance               Function                                   Macros
   ================== ====================== ========================================== ==========================
   input buffer       ``u_inbuf``            beats in, framing, column reads            2 x fakeram_256x64
   forward transform  ``g_pipe[0].u_fwd``    S1, twiddle, CT0 corner turn, S2           fakeregfile_128x64 (CT0)
   mirror multiply    ``g_pipe[0].u_mirror`` mirror buffer, bin multiply                fakeregfile_128x64
   inverse transform  ``g_pipe[0].u_inv``    S3, twiddle, S4 with delay lines in CT1    fakeregfile_128x64 (CT1)
   output stage       ``u_outbuf``           drop, saturate, pack                       none
   coefficient engine ``u_coef``             reciprocal, C1 and C2, banks               2 x fakeram_256x128
   control            ``u_ctrl``             set arming, swap, bank release             none
   registers          ``u_regs``             AHB-Lite registers, configuration, status  none
   report FIFO        ``u_rpt_fifo``         16 x 33-bit asynchronous FIFO              none
   ================== ====================== ========================================== ==========================

4.2 Input buffer
----------------

Word w of a bank holds samples 2w (bits 31 to 0) and 2w + 1. Block b is
written to bank b mod 2, so one bank is written while the other is read. A
beat writes two words in the two cycles after it is taken. The read starts
in cycle 130 of the block and takes one sample a cycle in column order, so
every word is read twice. Release 1.2 reads each word once and holds its
high sample for 16 cycles (section 8.4).

4.3 Corner turns and mirror buffer
----------------------------------

CT0 holds 256 samples, two a word, written through the mask. It is used in
place: each slot is read for block b before block b + 1 writes it, so the
write order of block b + 1 is the read order of block b, and the two address
orders alternate from block to block. The orders are the sample order I(p) =
p and the transposed order T(p), which swaps the two nibbles of p. The first
block after a core reset is written in T.

The read of position q comes exactly 226 cycles after the write of position
q, the least that lets every slot be written before it is read. A read and a
write of one block therefore fall in the same cycle only for reads 0 to 29,
and a read of block b meets a write of block b + 1 only at least 30
positions behind it, because blocks start at least 256 cycles apart.

Slot s is stored in word {s[7:5], s[4] ^ s[0], s[3:1]}, in bits 63 to 32
when s[0] is 1. The two slots of a word are s and s ^ 0x11, which lie 15 or
17 positions apart in either order, so no read falls in the cycle of a write
to the other half of its word. The macro's views give no read-during-write
behaviour, and the block needs none. Release 1.0 stored slot s in word
s[7:1], and one read in every block then met a write to the other half of
its word (read 15 against write 241 in a block written in I, read 14 against
write 240 in one written in T), so it relied on the register file returning
the old word. The new map changes no port, latency or output, and costs one
exclusive OR of two slot bits in front of address bit 3 of each port (design
review DR-14).

The map holds for the offset of 226 cycles alone. At 227 a block of either
order has one read that meets a write to its word (read 14 against write
241), so a register added to one CT0 path must be matched on the other. A
core reset clears both CT0 enables, so no CT0 access is made in the cycle
after a cycle in reset, and a block after a reset runs alone.

CT1 and the mirror buffer never read and write one word in one cycle. Every
register-file wrapper asserts this in every testbench run at RTL. Netlists
carry no assertion, so there the register-file model of the 1.1 testbench
stands in for it: it returns unknown data for such a read, which the
output checks then find. In scan shift the enables and addresses come from chain flops, so any
word can be read and written at once. The read data then reaches only flops
that are shifting, and no contents written in shift are used afterwards.

Word p of the mirror buffer holds bins p and 256 - p (bits 31 to 0 and 63 to
32), and word 0 holds bins 0 and 128. S2 writes each bin into its half. The
multiply reads the word of each bin, in the order S2 wrote the bins, exactly
128 cycles later. Rows arrive in bit-reversed order, so row k1 and its
partner 16 - k1 are at most eight rows apart, and every word is complete
when its first bin is read.

CT1 holds the 128-sample and 64-sample delay lines of S4, two samples a
word, each line with one write and one read every two cycles. The long line
owns even cycles and words 0 to 63, the short line odd cycles and words 64
to 95. The cycle phase runs free from the core reset and no block restarts
it, and each line reads two words ahead of its write. The 32-sample and
16-sample lines are flip-flops.

4.4 Pipeline flags
------------------

Two internal rules of the pipe hold in every cycle, and the RTL asserts both
in every testbench run. No register stage of the mirror multiply holds a
valid product or sum in the cycle after a cycle in which the core is in
reset. Each twiddle multiply of the inverse transform marks the first sample
of a block exactly five cycles after the lookup of that block's first
twiddle (two cycles of lookup and three of multiply), and at no other time,
so no marker appears between a reset and the first block.

4.5 Coefficient banks
---------------------

Word k of a bank holds C1_X, C2_X, C1_Y and C2_Y of bin k, 32 bits each from
the low end. The engine writes the shadow bank at most once a cycle, word k
and then word 256 - k. A finished set is armed and takes effect at the next
X block's first beat. The bank index travels with the block, so both blocks
of that pair and every later block use the new set. The old bank returns to
the engine only after the last block that uses it has left the multiply.

Only blocks that use a coefficient set are counted against a bank. Blocks
that use the default set read no bank, so the first set after a core reset
can be written while blocks flow. The shadow bank is always the bank that is
not active, so the first set after a core reset goes to bank 1.

``LAMBDA`` and ``BAND_EDGE`` are transferred to the core only while the
report word count is 0, and word 0 is not taken while a written value has
not yet reached the core. The engine copies both values when it takes word
0, and the core's copy changes again only after word 515 has been taken. A
write during a set, or in the cycle in which word 0 is taken, therefore
applies to the next set, and a write in any earlier cycle applies to the set
of that word 0, whatever the delay of the crossing (design review DR-13).

The status synchronizers and their edge detectors are reset by the core
reset alone, so a fabric reset makes no false status event. From release
1.3 on, the core's status toggles are cleared only while the core reset is
asserted in the core domain and its copy on the fabric side has also
returned to ``clk`` through a two-flop synchronizer. The edge detectors are
then held before a cleared toggle can reach them, so a core reset makes no
false status event either (design review DR-45). The return must arrive
within one ``fab_clk`` period, or a second core reset can clear a toggle
that the fabric has already taken and set its sticky bit again, so it is
bounded with the other crossings (section 9.7). In releases 1.0 to 1.2 the toggles were cleared on the third
``clk`` edge after the reset port fell, and where the first ``fab_clk``
edge came later, a toggle left at 1 by an odd number of events set its
sticky bit with no event.

Each status event flips its toggle, and the fabric side takes the toggle
through a two-flop synchronizer, so a toggle must hold still for more than
one ``fab_clk`` period. From release 1.3 on, a toggle flips at most once
every four ``clk`` cycles. An event in the three cycles after a flip is kept
and flips the toggle when those cycles end, and other events of its kind in
those same cycles share that flip, so they set their bit once. A bit that a
write has cleared is set again by the next flip.

The four cycles follow from the crossing bounds (section 9.7). A flip
reaches the first synchronizer flop at most 800 ps after its ``clk`` edge,
with 27 ps of uncertainty, and it must then hold for one ``fab_clk`` period
with its 50 ps of uncertainty and the flop's setup and hold time:

.. code-block:: text

   4 T(clk) - 800 - 27  >  2000 + 50 + t(setup) + t(hold)      (ps)

At 800 ps the left side is 2,373 ps. Three cycles give 1,573 ps and fail.
Four cycles also hold at 889 ps, but not with a ``clk`` period below about
700 ps.

In release 1.3 an event reaches ``STATUS`` at most 9.2 ns after its
``clk`` edge: three cycles of hold (2.4 ns), the 800 ps bound, and three
``fab_clk`` periods for the first capturing edge, the second synchronizer
flop and the sticky bit. Where the first flop resolves a metastable value
only at the next edge, this becomes 11.2 ns.

In releases 1.0 to 1.2 each event flipped its toggle at once. Two framing
errors can come on two beats taken two cycles apart (interface description,
section 3.2). The toggle then flipped twice within 1.78 ns, and where no
``fab_clk`` edge fell between the flips, ``FRAMING_ERROR`` stayed clear
(design review DR-53).

5. Latency
==========

The latency from the cycle in which a block's first beat is taken to the
cycle in which its first output beat is valid is fixed. The share of each
unit is given in the following table.

.. table:: Latency budget in cycles

   ====================================== ======= =======
   Step                                   Plan    RTL
   ====================================== ======= =======
   input window and first read            132     132
   S1 and twiddle                         28      26
   CT0 corner turn                        241     228
   S2                                     24      22
   mirror pairing wait and bin multiply   136     134
   S3 and twiddle                         28      26
   S4                                     248     247
   dropped samples 0 to 63 and packing    70      69
   total                                  907     884
   limit                                  1,072   1,072
   ====================================== ======= =======

The RTL column gives the unit latencies that the unit testbenches measure,
and the total is the latency that every run of the top-level testbench
prints (``FIGURE latency_cycles 884``). The input buffer issues its first
read in cycle 130 and delivers the first sample in cycle 132. The output
stage adds two register stages after sample 67 of the block, the last of the
first output beat.

The 188 spare cycles against the limit are kept for registers that a late
timing miss may need.

6. Clocks, resets and modes
===========================

The block has two asynchronous clock domains, listed in the following table.

.. table:: Clocks

   =========== ======== =========== ====================================================
   Clock       Period   Uncertainty Logic
   =========== ======== =========== ====================================================
   ``clk``     889 ps   27 / 8 ps   input buffer, pipe, coefficient engine, control,
                                    output stage, read side of the report FIFO
   ``fab_clk`` 2,000 ps 50 / 8 ps   registers, write side of the report FIFO
   =========== ======== =========== ====================================================

Releases 1.3 and 1.4 run ``clk`` at 800 ps (section 9), and release 2.0 at
889 ps (section 11). The interface description, section 2, gives the range
of periods over which its rules hold. Its upper end of 1,000 ps for ``clk``
is the longest period at which the coefficient engine, which takes a report
word every second ``clk`` cycle, still keeps pace with one word every
``fab_clk`` cycle, so that no word waits ahead of the last word of a set as
the switch bounds of its section 5.1 assume.

Each domain has its own active-low reset. Every flip-flop has a synchronous
reset or none, because the ASAP7 scan flip-flop has no asynchronous reset, so
both edges of each reset port pass a two-flop synchronizer before they reach
any logic. An edge that reached the synchronous resets or the ready outputs
directly would have no launch clock, could fall inside the setup window of
the distributor or the DAC interface, and could not be timed (design review
DR-11). Each reset is also synchronized into the other domain for the report
FIFO pointers, the report word count and the configuration transfer. Every
clock gate is enabled while its domain is in reset, so that a reset reaches
gated flip-flops (design review DR-1).

Seven units run on gated clocks, and release 1.2 adds the gates of section
8.3 for macro ports and storage words. Outside reset, each unit gate is
enabled only
while its unit has work, as the following table gives, so each of these
clocks stops after a reset until its unit gets work. Up to release 1.3 the
test enable of every gate is ``scan_en`` OR ``test_mode``, and from release
1.4 it is ``scan_en`` alone (section 10). Either way it is 0 in ``func``,
and the gates follow the table exactly. The RTL asserts
this at the top level in every testbench run.

.. table:: Clock gates

   ======================== =========================== ============================================
   Unit                     Gate                        Clock runs while
   ======================== =========================== ============================================
   input buffer, read side  ``u_inbuf.u_read_gate``     a column read starts or is under way, or a
                                                        read sample is still in its output stages
   forward transform        ``u_fwd.u_clock_gate``      a block starts or any sample of one is in
                                                        the transform
   mirror multiply          ``u_mirror.u_gate``         a bin is taken or the multiply holds one
   inverse transform        ``u_inv.u_gate``            a sample is taken or a block is in flight
   output stage             ``u_outbuf.u_gate``         a sample is taken, staged or offered
   coefficient engine       ``u_coef.u_gate``           word 0 of a set is taken or a set is in
                                                        progress, so it stops while the engine
                                                        waits for a set
   register bank            ``u_regs.u_bank_gate``      a register write is in its data phase
   ======================== =========================== ============================================

Every ready output is the AND of its own register and the synchronized
reset, so it falls just after the edge at which the synchronizer asserts the
reset, one edge before the logic behind it takes its first reset edge. The
register slave keeps its data-phase flag out of the fabric reset, so that a
transfer that meets the reset ends with an ERROR response rather than an
OKAY for a write that was never made (design review DR-12). The cycle-level
rules are in the interface description, section 7.

A reset must last at least eight cycles of ``fab_clk``. A core reset then
reaches the fabric side of the report FIFO while the core side is still
held, and a fabric reset reaches the core side while the fabric side is
still held, so neither side leaves reset while the other still shows an old
pointer. From release 1.3 a core reset also returns to ``clk`` from the
fabric synchronizer while the core is still held, which clears the status
toggles (section 4.5).

Domain crossings use a Gray-coded FIFO for reports, two-flop synchronizers
for single status bits and a request and acknowledge handshake for the
configuration (``LAMBDA`` and ``BAND_EDGE``).

The sign-off modes are ``func`` and ``shift``, and from release 1.4 also
``capture`` (section 10.3). In ``shift`` both clocks run
at 100 MHz, ``scan_en`` and ``test_mode`` are 1, the reset synchronizers are
bypassed by the reset ports and the clock gates are open. There are 16 scan
chains, none of which mixes clock domains.

7. Floorplan
============

7.1 Outline
-----------

The outline is an L: a box of 3:2 whose northeast corner, 40% of the width
by 45% of the height, holds the DAC interface block and is no part of this
block. The notch carries no cell, wire or strap, so the layout has a
rectilinear die and core, and every metal has a routing blockage over the
notch. The core is inset 2 um from the die on every edge.

The area of the L is derived from the synthesized netlist with the growth
of the later steps, at the specification's utilization of 54%, as the
following table shows (``build/txpe/floorplan/outline.txt`` of the run that
gave the routed figures in section 7.4).

.. table:: Outline derivation

   ================================== ============
   Item                               Area um2
   ================================== ============
   cells after synthesis              7,183.6
   timing repair, 5%                  359.2
   scan flops over plain flops        667.8
   hold buffers, 5 at each of 856     312.0
   macro inputs
   macros                             5,056.1
   taps, 0.6% of the core             152.6
   core of the L needed at 54%        25,428.2
   ================================== ============

Solving for the width of a 3:2 box whose L-shaped core gives that area, on
the site and row grid, gives a box of 221.94 by 147.96 um and a notch of
88.78 by 66.69 um. The outline is fixed at these numbers from RTL freeze on.

7.2 Macros and pins
-------------------

The data flows west to east along the north half and ends at the notch,
and the coefficients come up from the south. The macros and pins are placed
as the following table gives. Every SRAM pin lies on the west edge of its
macro on M4 in R0, so a macro turned MY faces east. Macros are never
rotated.

.. table:: Placement of macros and pins

   ============================== =================================================
   Object                         Place
   ============================== =================================================
   ``blk_*``, ``clk``, ``rst_n``  west edge, at the height of the input banks
   input banks 0 and 1            stacked 10 um inside the west edge of the core,
                                  1 um apart, pins east
   CT0                            north half, east of the input banks
   mirror buffer                  center of the main body
   CT1                            north half, against the notch's inner corner
   coefficient banks              side by side in the south of the main body, pins
                                  facing the multiply
   ``smp_*``                      the notch's inner vertical edge (M4)
   ``fab_*``, ``fab_clk``,        south edge, ``fab_*`` under the foot of the L
   ``fab_rst_n``, ``scan_*``,
   ``test_mode``
   ============================== =================================================

The column west of the input banks holds the port buffers, the beat
registers and the clock entry, and keeps the west pins clear of the banks'
obstructions (design review DR-8).

7.3 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps over the L, sparse M7
straps that join M6 to M8, and an M8 and M9 mesh that carries the supply
pins. Signal routing uses M1 to M7. Static drop is at most 3% for each rail,
with 1.6, 1.1 and 2.4 mW for each 256x64, 128x64 and 256x128 macro.

7.4 Clocking
------------

The ``clk`` tree is built from the middle of the main body and the
``fab_clk`` tree from the foot of the L. The SRAM clock pins hang on the
register tree, not on a tree of their own, so that the memories and the
flops that feed them see the same insertion delay. In release 1.2 a gate
that drives one macro clock pin alone takes the place of that pin's leaf
buffer (section 8.3). In release 1.3 each such gate is fed by a copy of
the buffer above its leaf, placed beside that buffer, because the gate's
clock input (5.56 fF, about ten buffer inputs) on that buffer's input net
delayed every leaf on the net (run R33). The stage-control,
twiddle-address and bank-select registers fan out across the pipe and
around the notch's inner corner, so they are cloned after placement until
no datapath control register drives more than 32 loads.

8. Power
========

8.1 Workload power of release 1.1
---------------------------------

The sign-off power figure is the power of the routed netlist on the
``workload`` run of the top-level testbench, at the typical corner and the
signed-off period, with the activity of every pin from that run. Release
1.1 gives 63.32 mW (run R21). The figure splits by class as the following
table gives, summed from the sign-off check's table of instances.

.. table:: Workload power of release 1.1 by class (R21)

   ===================================== ======== =========================================
   Class                                 mW       Note
   ===================================== ======== =========================================
   fixed macro power                     11.30    the limits' figure for each macro
   macro pins                            24.66    2.69 pJ for every cycle of each clock
                                                  pin, whatever the enables, and a small
                                                  energy for each toggle of another pin
   macro leakage                         0.90     the macro views' own figure
   flip-flops                            12.37    9,288 flops
   clock tree buffers                    3.42     306 buffers
   clock gates                           0.07     7 gates
   combinational logic                   10.48
   leakage of cells                      0.12
   total                                 63.32
   ===================================== ======== =========================================

The macro views charge a fixed energy on each rising and falling edge of a
clock pin, with or without an access. Each macro clock therefore costs 3.03
mW at the full rate of ``clk``, and each register file has two. The clocks
of the input and coefficient banks run free, and those of CT0, CT1 and the
mirror buffer run with their unit's gate. The macros' accesses and clocks
on the workload are given in the following table, as shares of its 9,370
cycles of ``clk``.

.. table:: Macro clocks and accesses of release 1.1 (R21)

   ======================== ============ ============ ============ =========
   Macro                    Clocked      Accessed     Clock pins   Pins, mW
   ======================== ============ ============ ============ =========
   input bank 0             100%         49.2%        1            3.03
   input bank 1             100%         49.2%        1            3.03
   coefficient bank 0       100%         0            1            3.03
   coefficient bank 1       100%         68.3%        1            3.09
   CT0                      68.8%        65.6%        2            4.17
   mirror buffer            67.3%        65.6%        2            4.13
   CT1                      68.8%        68.8%        2            4.18
   ======================== ============ ============ ============ =========

The last column is the dynamic power of all pins of the macro. The
workload's one coefficient set is the first after a reset, so it goes to
bank 1 and bank 0 is never accessed. Of the flip-flops, the delay lines of
the transforms are shift registers that move in every cycle of their unit's
clock, as the following table gives. Each line closes a loop with its
butterfly's register, so a line of 32 samples has 31 flops in depth.

.. table:: Delay lines in flip-flops of release 1.1 (R21)

   ============================ ========== ======= ======== =========
   Line                         Depth D    Copies  Flops    mW
   ============================ ========== ======= ======== =========
   S4, ``u_column_line2``       31         1       992      1.47
   S4, ``u_column_line1``       15         1       480      0.71
   S3, ``u_row_line4``          7          1       224      0.34
   S3, ``u_row_line3``          3          1       96       0.15
   S1 and S2, stage a           8          2       512      0.78
   S1 and S2, stage b           4          2       256      0.40
   S1 and S2, stages c and d    2, 1       2       192      0.32
   ============================ ========== ======= ======== =========

8.2 Levers
----------

Release 1.2 keeps the function, ports, pins, outline, constraints and
latency of release 1.1 and lowers the workload power with the levers of the
following table. The estimates come from the tables above, net of the new
gates at 5 uW each. The gates of release 1.1 cost 5 to 14 uW each on the
workload, and a new gate drives one macro pin or one word, so 5 uW is taken
with an error of up to 0.5 mW over all new gates.

.. table:: Power levers

   ==== ========================================= ================================ ========== ==========
   ID   Lever                                     Units                            Estimate   Release
   ==== ========================================= ================================ ========== ==========
   P1   a clock gate for each macro clock pin,    input buffer, coefficient        7.3 mW     1.2
        enabled exactly in the cycles in which    engine, forward transform,
        that port is accessed                     mirror multiply
   P2   each input-bank word read once, its high  input buffer                     0.9 mW     1.2
        sample held for 16 cycles in a spare
        register file with a gate for each word
   P3   delay lines of 4 samples and more as      forward and inverse transforms   2.6 mW     1.2
        pointer-addressed words with a gate for
        each word, behind an output register
   P4   CT0 written a whole word at a time        forward transform                1.0 mW     no
   P5   gates for the coefficient read data, the  coefficient engine, input        0.4 mW     no
        beat register and the report FIFO words   buffer, report FIFO
   ==== ========================================= ================================ ========== ==========

Levers P1 to P3 together should bring the figure to 52.4 mW, or to 53.2 mW
with the gates at 10 uW and 0.3 mW for the selections of P2 and P3, so the
estimate is taken as 52.5 mW with an error of 1 mW. The specification's
limit for release 1.2 is 56.0 mW. P1 alone would give 56.0 mW, on the limit,
so P2 and P3 are needed. The clock tree buffers between a new word gate and
its flops stop with the gate, which the estimates leave out. A macro gate
drives its pin directly.

CT1 gets no gate of its own. Each of its ports is accessed in every cycle of
the inverse transform's clock (section 4.3), so a gate would stop nothing.
P4 is not taken because the two halves of a CT0 word are written 15 or 17
cycles apart. Holding the first half until the second arrives moves the
write of one slot of every word later, and the read of that slot then comes
less than 226 cycles after its write. The schedule of section 4.3 would need
a longer offset, so the latency would change. P5 is not taken because it
saves less than the estimate's error, and the report FIFO words are the
source of a domain crossing.

8.3 Gate rules
--------------

A gate passes the rising edge that ends a cycle only if its enable is 1 in
that cycle, because its latch is open while the clock is low and holds the
enable while the clock is high. Every new gate takes the test enable of
the unit gates of section 6. Up to release 1.3 that is ``scan_en`` OR
``test_mode``, so every new gate is open in ``shift`` and in capture. From
release 1.4 it is ``scan_en`` alone, so the gates are open in ``shift`` and
follow their enables in capture (section 10). The top-level assertion
that the test enable is 0 in ``func`` covers them too. The new gates drive
storage with no reset (macro ports, spare words and line words), so they
follow their access alone and are not opened by a reset. This is the one
exception to the reset rule of section 6, and it holds because no reset
clears that storage and none of it is read before it is written after a
reset.

The enables and the parent clock of each new gate are given in the
following table. Every enable is the access signal of the same cycle, so
the gated clock has an edge in exactly the cycles in which the port or word
is written or read. The input and coefficient banks are accessed by more
than one unit, or by logic that runs on ``clk``, so their gates take
``clk`` itself (design review DR-21). Every other new gate hangs below the
gate of its unit, in whose clock every one of its accesses already falls.

.. table:: Enables of the new gates

   ====================== ======================= =================== ======================================
   Gate                   Drives                  Parent clock        Enabled in a cycle in which
   ====================== ======================= =================== ======================================
   input bank b           ``clk`` of input bank b ``clk``             bank b is written or read
   coefficient bank b     ``clk`` of coefficient  ``clk``             bank b is written or read
                          bank b
   CT0 write, read        ``wclk``, ``rclk`` of   forward transform   CT0 is written, read
                          CT0
   mirror write, read     ``wclk``, ``rclk`` of   mirror multiply     the mirror buffer is written, read
                          the mirror buffer
   spare word n           spare word n of the     input buffer, read  a read at a position t with t[4] = 0
                          input buffer            side                and t[3:0] = n delivers its data
   line word i            word i of a delay line  the line's unit     the line's pointer is i
   ====================== ======================= =================== ======================================

The testbench's macro models keep a macro's read data at its output on an
edge with the enable low, and the views state no other behaviour. A stopped
clock therefore leaves the read data as release 1.1 left it, so no reader
of a macro changes. The register-file model's collision check compares the
write port's enable and address at the read port's edge, so it works with
the two ports on separate gated clocks.

8.4 Input buffer single read
----------------------------

Position t = 16 n2 + n1 of a column read takes sample n2 + 16 n1 from word
{n1, n2[3:1]}, in its high half when n2 is odd (section 4.2). Positions t
and t + 16 with t[4] = 0 therefore read the same word. With P2 only the
positions with t[4] = 0 read the bank. The low sample goes on as before,
and the high sample goes into spare word t[3:0], from which position t + 16
takes it. Each spare word is written 16 cycles before it is read and again
16 cycles after that read, within one block's read, so no word is read
before it is written. A read always starts at position 0, so a reset or a
new block needs no state in the spare words. The output register takes the
spare word in the cycle in which it took the bank's high half in release
1.1, so the latency is unchanged. The banks are read 128 times a block
instead of 256.

8.5 Pointer-addressed delay lines
---------------------------------

A line of depth D keeps an output register and D - 1 words, written in
turn by a pointer that counts from 0 to D - 2 and wraps, one step in every
cycle of its unit's clock. In
each cycle the output register takes the word under the pointer, and that
word takes the line's input. The output is then the input of D cycles
before, exactly as from a shift register of D flops. The pointer is reset
to 0 with its unit, which also clears a value above D - 2 left by a scan
shift, and the words have no reset, like the shift register's flops. After
a reset the line gives old data for its first D cycles of its unit's clock,
in another order than the shift register would. No sample is marked valid
then, because the flags of the stages are reset. Lines of depth 4 and more
are converted; shorter lines save too little against the output register.
The pointer bits each select in all 32 bit slices, so the cloning step of
the layout copies them like every other datapath control register over 32
loads.

8.6 Hazards
-----------

The hazards of each lever, and how each is covered, are given in the
following table. Every assertion starts at the end of the first reset,
because the enables are unknown before it.

.. table:: Hazards of the levers

   ==== ============ ==============================================================================
   ID   Kind         Hazard and cover
   ==== ============ ==============================================================================
   P1   function     An access in a cycle with the gate shut is lost. Each wrapper asserts that
                     every access has a gated edge and that no gated edge in ``func`` comes
                     without an access.
   P1   timing       The enable has one clock level less than the macro's own enable pin. The
                     clock tree step puts each macro gate at its macro's clock pin, fed from the
                     input of the leaf buffer nearest to that pin, which is where release 1.1
                     put a copy of that leaf buffer. The macro's insertion delay and hold then
                     stay as in release 1.1, which the run record compares pin by pin.
   P1   scan         Up to release 1.3 the gates are open in ``shift`` and capture, so the macros
                     are clocked in every test cycle as before (section 10.4 for 1.4). No flop is
                     added.
   P1   crossings    None. Every macro and its enable are on ``clk``.
   P2   function     A spare word read before its write, or loaded in the wrong cycle, gives a
                     wrong sample. The unit asserts that the output takes from each spare word the
                     value that the bank returned 16 cycles before.
   P2   timing       A 16-to-1 selection of 32 bits is added ahead of the output register, and
                     each high read-data bit of a bank now also loads 16 spare flops.
   P2   scan         512 scan flops are added, all in chains, and 16 gates.
   P3   function     A word written or read in the wrong cycle gives a wrong sample. Each line
                     asserts, one cycle of its clock at a time, that each word's gate passes an edge
                     exactly when the pointer is on it, that the pointer steps through the words
                     outside reset, and that the output takes the word under the pointer. Together
                     these give the delay of D cycles, and no check spans a reset.
   P3   timing       A selection of up to 30 words is added ahead of each output register, and the
                     line still leaves from a flop.
   P3   scan         The flop count of a line grows by its pointer alone, and the new gates are in
                     the test enable like the others.
   all  test         Up to release 1.3 every gate is open in capture, so no capture pattern
                     observes the enable logic of a new gate (a stuck word decode). This is so for
                     the unit gates of release 1.1 too. Release 1.4 closes it (section 10). No test
                     pattern set is made for the block.
   all  reset        Before the first reset the enables are unknown, so the gated clocks are too.
                     No storage behind a new gate holds state that is read as valid after a reset
                     before it is written.
   ==== ============ ==============================================================================

No lever changes a port, an address order, the CT0 or CT1 schedule of
section 4.3, or a latency of section 5.

9. Speed grade of 1.25 GHz
==========================

Release 1.3 is release 1.2 closed at 1.25 GHz (800 ps) at SS, 0.63 V and
100 C. The function, the ports, the test modes, the power levers of section
8 and their assertions are those of 1.2. The outline grows to keep the
specification's utilization, with the same shape, macro order and pin
order. The sign-off limits are those of 1.0 with ``clk`` at 800 ps in
``func``.

9.1 Stage budgets
-----------------

At 800 ps a stage keeps its 25 ps margin when its worst path, with the
27 ps setup uncertainty, the 5% derates and the capture register's setup,
needs at most 775 ps of the period. The following table gives each stage of
the stage-slack report in release 1.2 (run R22 at 889 ps) and at 800 ps in
three runs to detailed routing: the 1.2 RTL and constraints with the period
alone changed (R24), then with a first form of the scan enable rule of
section 9.8 (R26), and then with the repair's setup margin raised from 20 to
35 ps (R27). The
time needed is the period less the slack.

.. table:: Stage slack at 800 ps, in ps

   ================ ========== ========== ========== ========== ========== ==========
   Stage            1.2 slack  1.2 needs  R24        R26        R27        R27 needs
   ================ ========== ========== ========== ========== ========== ==========
   S1               27.7       861.3      37.6       40.1       62.1       737.9
   forward twiddle  35.4       853.6      37.5       37.8       60.9       739.1
   S2               43.8       845.2      37.7       32.0       49.6       750.4
   S3               33.7       855.3      34.5       33.0       54.1       745.9
   inverse twiddle  30.1       858.9      35.2       30.4       49.8       750.2
   S4               28.1       860.9      29.9       35.4       49.8       750.2
   bin multiply     27.4       861.6      13.2       34.5       42.3       757.7
   reciprocal       33.6       855.4      30.0       33.3       55.0       745.0
   ================ ========== ========== ========== ========== ========== ==========

The 1.2 netlist was synthesized and repaired for 889 ps, so its slacks less
89 ps overstate the work. Synthesized for 800 ps, the same RTL chooses
faster structures and more SLVT cells. In R24 the worst paths after the
clock tree were those of ``scan_en`` into the ``fab_clk`` registers (-26.5
ps), and repair spent its effort on them, so the bin multiply was left at
13.2 ps. With those paths gone (R26) every stage keeps at least 30.4 ps,
and with the higher margin (R27) at least 42.3 ps. No stage needs a cut
that adds a cycle, and none is made, because every cycle added on the data
path would change the latency (section 9.4).

The bin multiply is the worst stage in R22, R24 and R27, because its
product registers sum four 16 x 8 products each, the deepest logic of any
register in the pipe. It is re-cut across the registers that exist
(section 9.2) to spread that logic over its three stages.

The following table gives the worst setup path of each class outside the
stages at R24 and R27, from ``scripts/report_path_classes.tcl``. The
``blk_*`` budgets are absolute, so the block's share of them falls by 89
ps, from 444 to 355 ps.

.. table:: Worst setup slack by class at 800 ps, in ps

   ================================= ========== ==========
   Class                             R24        R27
   ================================= ========== ==========
   ``blk_*`` inputs                  44.8       52.6
   ``blk_*`` outputs                 60.1       101.4
   ``smp_*`` outputs                 193.9      191.1
   test inputs                       27.4       68.3
   scan outputs                      149.5      131.8
   resets                            298.6      313.4
   ``clk`` to ``fab_clk``            27.4       350.9
   ``fab_clk`` to ``clk``            408.6      415.3
   ``fab_clk`` registers             1,089.7    1,118.4
   ================================= ========== ==========

The block's worst setup slack is that of the bin multiply in both runs.

9.2 Bin multiply cut
--------------------

The mirror multiply has three register stages after its operands. In 1.2
the product stage sums four 16 x 8 products into each of its four registers
(the high and low partial sums of the real and the imaginary part), the
sum stage adds each high sum, shifted by 8, to its low sum and the rounding
constant of 4,096, and the round stage rounds and saturates. At R24 these
stages keep 13.2, 45.4 and 112.6 ps. The cut moves work down the pipe:

- the product stage sums two products into each register, so each part
  has two high and two low pair sums of 25 bits, and the stage's
  compression tree is one level shorter;
- the sum stage reduces the four shifted pair sums and the constant to a
  carry-save pair of 34-bit words, adds the pair's low 13 bits, and keeps
  bits 33 to 13 of both words, the carry into bit 13 and a flag that the
  low 13 bits of the sum are zero;
- the round stage adds the two 21-bit words and the carry, and then rounds
  and saturates as before, with the flag in place of the low bits.

The outputs are bit-exact with release 1.2, and every register keeps its
cycle, so the unit's latency and its pipeline flags of section 4.4 are
unchanged. A carry-propagate add of 34 bits would cost the round stage
about 160 to 230 ps at SS, more than its slack, so only 21 bits of it move
there. The cut adds 116 scan flops (96 in the product stage and 20 in the
sum stage). Its figure is taken from a synthesis and layout trial of the
whole block before the RTL is frozen. Without the cut R27 already meets
every target, so a cut that gives no gain is left out.

9.3 Macro paths
---------------

Every SRAM view gives 218 ps from clock to output and 50 ps of setup at its
one typical corner, and the SDC derates macro delays by 10% (239.8 ps late,
196.2 ps early). Every macro input comes from a register and every output
goes to registers, so no macro path is near its budget. The following
table gives the worst path into and out of each macro at R24, setup at SS
and hold at FF, from ``scripts/report_path_classes.tcl``.

.. table:: Macro paths at 800 ps (R24), in ps

   ==================== =========== =========== ==========
   Macro                Setup out   Setup in    Hold in
   ==================== =========== =========== ==========
   input bank 0         201.9       187.8       21.6
   input bank 1         213.4       202.2       20.3
   CT0                  393.2       422.8       16.8
   mirror buffer        362.8       281.1       20.4
   CT1                  346.3       217.5       25.6
   coefficient bank 0   388.1       135.0       12.7
   coefficient bank 1   376.7       138.9       21.9
   ==================== =========== =========== ==========

The closest is the address and enable of coefficient bank 0, at 135.0 ps.

9.4 Latency
-----------

The latency stays 884 cycles in every block, with the budget table of
section 5 unchanged. The cut of section 9.2 adds no register on the data
path, and no other stage is cut. The schedule leaves no cycle to absorb a
cut that adds one: the input read must wait for cycle 130 because the
sender may take 128 cycles for a block, CT0's read offset of 226 cycles is
the one at which its word map holds (section 4.3), the mirror read follows
the write by the 128 cycles that pair every word, and the output waits for
sample 67. A cut that adds a register anywhere on the data path would
therefore raise the latency, and the locked testbench, which checks 884
cycles in every block, would fail.

9.5 Area and outline
--------------------

At R27 the routed block has 9,397.1 um2 of cell area with the taps and
23.8% SLVT cells, and fills 57.0% of the 1.0 L, above the band of 54% +-
2.5. Utilization counts cells, taps and macros over the core of the L as
the database holds it. The cut adds 116 flops (42 um2) and their adders,
and the estimate for 1.3 is 9,480 um2 of cell area with the taps and 24%
SLVT, so the L must grow by about 6%.

The outline keeps the 3:2 box, the notch of 40% of the width by 45% of the
height, the 2 um core inset and the macro and pin rules of section 7.2. The
floorplan derives the box from the synthesized netlist as in section 7.1,
whose rows also hold the taps at 0.6% of the core. For 1.3 the repair row
takes the growth that R27 measured from synthesis to routing, 8.4% of the
synthesized cell area, in place of the 5% that 1.0 assumed. That row then
holds repair and the clock trees, and the rows of scan flops and hold
buffers stay as in 1.0, because R27's growth is counted after them. The box
is fixed at the derived numbers once the RTL is frozen, and its area
becomes the goal on ``die_area_um2`` in the 1.3 sign-off configuration.
The estimate is a box of about 228 by 152 um.

The pins keep the order and spacing that they have in release 1.2, on the
same edges, and move by whole tracks with the part of the floorplan that
places their group: the west pins with the input banks, which hang from
the north edge, and the pins under the foot of the L and on the notch with
the notch. The test pins keep their places.

The macros that are placed from the notch (the coefficient banks, the
mirror buffer and CT1) keep the columns that they have in the 1.0 outline,
up to whole pitches of the M5 straps (5.4 um), so the straps cross their
pins at the same phase as in 1.0. The growth of the box then widens the
channel at the notch. Placed from the grown notch, 0.6 of a pitch further
east, the mirror buffer's pins met the straps at another phase, and the
router left markers and shorts at every one of them (R29).

9.6 Power and drop
------------------

The 1.2 figure of 53.82 mW (R23) holds 12.35 mW that do not follow the
clock: the limits' fixed macro power of 11.30 mW, 0.90 mW of macro leakage
and 0.15 mW of cell leakage. The other 41.47 mW scale with the frequency,
by 889 / 800, to 46.08 mW, which overstates the ``fab_clk`` logic a little.
The design's own changes add about 0.5 mW: 0.15 mW for the cut's flops,
0.3 mW for the cells that repair adds at 800 ps and a little leakage for
the larger SLVT share. The estimate is 58.9 mW, with an error of 1 mW,
against the goal of 63.3 mW.

.. table:: Power estimate at 800 ps

   ====================================== ========
   Item                                   mW
   ====================================== ========
   release 1.2 at 889 ps (R23)            53.82
   frequency scaling of 41.47 mW          +4.61
   cut flops                              +0.15
   repair cells                           +0.30
   leakage of the larger SLVT share       +0.05
   estimate at 800 ps                     58.93
   ====================================== ========

The static drop of 1.2 is 1.98% (R23). The grid keeps its strap pitch in
the grown L, and the current per unit area of the rows rises by about 7%,
so the estimate is 2.1%, against the limit of 3%.

9.7 Clock crossings
-------------------

``fab_clk`` stays at 2.0 ns, so the ratio of the periods rises from 2.25 to
2.5. Each crossing keeps the structure of section 6 and gets the bounds
that the following table gives.

.. table:: Crossing bounds at 800 ps

   =============================== ========= =========================================================
   Bound                           Value ps  Reason
   =============================== ========= =========================================================
   ``clk`` to ``fab_clk``          800       one core cycle bounds the skew between the bits of a word
   ``fab_clk`` to ``clk``          800       the same bound in the other direction
   ``rst_n``                       800       one core cycle after its input delay of 0
   ``fab_rst_n``                   1,700     one core cycle after its input delay of 900
   =============================== ========= =========================================================

The report FIFO's pointers are Gray-coded and the handshake and status
signals cross one bit each, so a bound of one core cycle on the skew
between bits keeps every pointer within one step at the destination edge.
The same bound from ``fab_clk`` to ``clk`` keeps the core reset's return
(section 4.5) within one ``fab_clk`` period, with 1,200 ps to spare.
The two-flop synchronizers into ``clk`` keep one cycle of resolution, 800
ps less the flop's delay and setup. Neither the FIFO nor the handshake
assumes a ratio of the clocks, so no depth or protocol changes. A reset of
eight ``fab_clk`` cycles still reaches both sides of every crossing before
either side leaves reset.

9.8 Scan enable
---------------

``scan_en`` counts on ``clk``, at 40% of its period, and its paths into the
``fab_clk`` registers and gates are crossings. In release 1.2 they took the
bound of the other crossings, one core cycle, counted from the ``clk``
budget. That budget counts from the ``clk`` mean arrival, so the path into
those registers shrank with every picosecond of the ``clk`` tree, and
repair sized 478 of the report FIFO's 528 flops to x4 in 1.2 (R22) and 327
at 800 ps (R24), while the paths kept only 27.4 ps.

From 1.3 on, the paths from ``scan_en`` into the ``fab_clk`` registers and
gates keep a bound of 1,200 ps, the 60% of a ``fab_clk`` period that a 40%
budget leaves, because those registers capture on ``fab_clk`` edges. The
enable must therefore settle within 40% of either clock's period before
the edges that use it. The port budget stays 40% of the ``clk`` period,
the other crossings keep one core cycle, and hold stays unchecked across
the clocks. No port budget is looser than in 1.2. With the bound every
report FIFO flop is x1 (R30), and the budget no longer follows the ``clk``
tree.

``test_mode`` is held at 0 by case analysis in ``func``, so it has no timed
path there, and in ``shift`` both clocks share one period. It keeps its
``clk`` budget.

9.9 Hold and scan
-----------------

Hold at FF keeps the 8 ps uncertainty in both modes. At R24 the worst hold
slack is 11.9 ps, on a scan path in the input buffer, and 12.7 ps into a
macro. Shift stays at 100 MHz with the 16 chains of section 6. Every flop
that the cut adds is a scan flop, stitched by location like the others, and
no clock gate is added.

10. Test enable of release 1.4
==============================

10.1 Change
-----------

Release 1.4 is release 1.3 with one change. Every clock gate takes
``scan_en`` alone as its test enable, in place of ``scan_en`` OR
``test_mode``. In shift the gates stay open, and in capture (``scan_en`` 0,
``test_mode`` 1) each gate follows its functional enable, as in ``func``.
A capture pattern can then observe the enable of every unit, spare-word and
line-word gate and the decode behind it, such as a line's pointer compare
or a unit's work flags, which no pattern could see while every gate was
open in capture (design review DR-24). The macro gates are the exception
given in section 10.4. ``test_mode`` keeps its other use, the bypass of the
reset synchronizers. In ``func`` both test inputs are 0, so the test enable
is 0 before and after the change, and the function, the latency and every
figure of section 9 stay as in release 1.3. With ``test_mode`` at 0, the
OR of ``scan_en`` and ``test_mode`` equals ``scan_en``, so the two releases
compute the same function for any value of ``scan_en``.

The block has 101 clock gates, listed by kind in the following table. All
are ICG cells with the test enable on the SE pin.

.. table:: Clock gates by kind

   ================= ====== =========== ===============================================
   Kind              Gates  Clock       Instances
   ================= ====== =========== ===============================================
   unit              7      6 on        the gates of section 6; the register bank gate
                            ``clk``,    is on ``fab_clk``
                            1 on
                            ``fab_clk``
   macro             8      ``clk``     input banks 0 and 1, coefficient banks 0 and 1,
                                        CT0 write and read, mirror buffer write and read
   spare word        16     ``clk``     ``u_inbuf.g_spare[n]``, below the input buffer's
                                        read gate
   delay-line word   70     ``clk``     ``g_word[i]`` of the seven pointer-addressed
                                        lines (30, 14 and 6 words in the inverse
                                        transform, 7, 3, 7 and 3 in the forward), below
                                        their unit's gate
   ================= ====== =========== ===============================================

The RTL change is the one assignment of the test enable in the top level
(``dft/01``). Two assertions of the delay line compare a value with its
value at the edge before, and that edge is a shift edge in the first cycle
of a capture, so both skip a cycle that follows a shift edge. The gate
assertions of section 8.6 hold in capture as they are, because each gate
now follows its enable there. The capture constraints and the flow's third
mode are ``dft/02``.

10.2 Metal-only change
----------------------

The base layers of release 1.3 are kept as released: no cell is added,
removed, moved or resized, and the fill stays. In the 1.3 database the
test enable is one OR2 cell (an OR2x6) whose A pin is on the output net of
the ``scan_en`` port buffer and whose B pin is on the ``test_mode`` port
net. Its output feeds the 101 SE pins through a tree of 34 buffers and
inverters that repair built, and feeds nothing else. The change moves the
OR2's B pin from the ``test_mode`` net to the ``scan_en`` buffer's net, so
that both inputs carry ``scan_en`` and the cell passes it. The tree and
every SE pin keep their wires.

Two nets are rerouted. The ``test_mode`` net has the port and eight cell
inputs, and loses the OR2's pin; it keeps the port and the seven inputs of
the reset bypass. The ``scan_en`` buffer's net gains the B pin beside the A
pin of the same cell. In 1.3 the ``test_mode`` net reaches the OR2 by an M5
branch and an M4 stub with their vias, which go, and the new connection
joins two pins of one cell through M2. Both nets lose their wires and are
routed again by the router's incremental mode, because the old branch of
``test_mode`` ends on the moved pin. No other net is touched, and no
placement, fill or repair step runs.

The ECO stage finds the objects by query and checks them in both
directions. It walks from the SE pin of each clock gate back through
buffers and inverters, with an even number of inversions, to one common
cell, which must be a two-input OR. It then walks forward from that cell
and requires that the tree reach the 101 SE pins (7, 8, 16 and 70 by kind)
and no other pin or port. Of the OR's two pins it moves the one whose net
comes from the ``test_mode`` port, directly or through port buffers, onto
the net of the pin that comes from ``scan_en``, whichever of A and B each
is. After routing it checks that both pins are on the ``scan_en`` net and
that the cell count is unchanged. Any other finding stops the stage.

10.3 Capture
------------

A capture cycle pulses one clock. The tester's timeplate has a 10 ns
cycle for both clocks. Each clock rises at the start of the cycle and falls
at 5 ns, and ``scan_en``, the reset ports and every other input change only
at 5 ns, while the clocks are low. Each pattern is loaded with both clocks
shifting, ``scan_en`` falls in the middle of the last shift cycle, one edge
of either ``clk`` or ``fab_clk`` captures in the next cycle, and
``scan_en`` rises in the middle of that cycle for the unload. The other
clock stays low through the capture cycle. No path between ``clk`` and
``fab_clk`` then has its launch and its capture in the same cycle. Every
crossing path is launched at the other clock's last shift edge, a full
cycle before the capture edge, so the crossings keep the bound of one cycle
of ``shift`` and need no hold relation. A capture of both clocks at once
would need hold checks between the two trees, which the block does not
time. The one ``fab_clk`` gate, the register bank gate, is observed by
patterns that capture on ``fab_clk``.

Capture is timed in a third mode, ``capture``, with constraints of its own:
both clocks at 100 MHz with the uncertainties of ``shift``, ``test_mode``
at 1 by case analysis, the port budgets of ``shift``, and the crossings
bounded as in ``shift``. ``scan_en`` is not held by case analysis there.
It is an input that changes 5,000 ps after an edge of either clock, given
against both clocks, so setup and hold are checked from it into every scan
flop and every gate's SE pin, the register bank gate included. Each gate's
latch is open while its clock is low and holds ENA OR SE from the rising
edge, so its checks are against the rising edge that follows the change and
the one before it, both about 5 ns away at the port. With
``scan_en`` free, the mode times the capture paths (D) and the shift paths
(SI) together, and every gate's enable. Setup and hold must be met at SS
and FF in ``capture`` as in the other modes. The locked limits give the
``capture`` mode no entry, so its clocks and ports are held only to what
its constraints set. The project's sign-off configuration of 1.4 times it,
and so does the final stage of the flow.

``scan_en`` falls while the clock is low, so the latch of a gate with its
enable at 0 closes at the capture edge with 0 and the gate passes no edge.
A gate whose latch still held SE at 1 would pass the capture edge, and a
pattern would then see a stuck-at-1 enable that is not there. ``scan_en``
rises after the capture edge while the clock is low again, the latch
passes it, and the unload's first edge passes every gate. Neither change
comes near a rising edge, so no gate glitches.

In a test-mode reset the reset ports act directly through the bypass. A
capture with ``rst_n`` or ``fab_rst_n`` low therefore opens every unit
gate of that domain, because each unit gate is enabled in reset (section
6), and resets its registers. The macro, spare-word and line-word gates
follow their access alone (section 8.3), so in such a capture they pass
the edge only if the loaded state decodes an access.

10.4 Macros in capture
----------------------

The macros are in no chain, and a test program treats them as black boxes.
Their 576 read-data outputs are unknown in every capture: 2 x 64 bits of
the input banks, 2 x 128 of the coefficient banks and 3 x 64 of the
register files. That holds for a word written during the load too, because
the gates are open in shift and the enables and addresses then come from
the chains. Every flop that takes read data must be masked in each capture
in which its clock passes. In 1.4 a flop behind a closed gate keeps its
loaded value, so fewer bits are masked than in 1.3. For example, the spare
words took the bank's unknown high half in every 1.3 capture and take it in
1.4 only when enabled.

In capture a macro is clocked only if the loaded state enables its port. A
read returns its word after the capture edge, which no register takes
before the unload, and a write is never read back in a single capture. A
stuck-at-1 enable of a macro gate is redundant, because the macro's own
enable pin carries the same access signal, so an extra clock edge with that
pin low changes nothing but power. A stuck-at-0 enable shows only in a
sequence of a write, a read of the same word and a capture of the read
data, three ``clk`` captures with a model of the macro. The 8 stuck-at-1
faults are therefore redundant and the 8 stuck-at-0 faults untested by
single-capture patterns. The macro arrays themselves are tested by no
block pattern. A memory test at the top level must cover them.

10.5 Timing of the changed nets
-------------------------------

In ``func`` ``test_mode`` is held at 0, so the ``test_mode`` net has no
timed path before or after the change, and the same holds in ``shift`` and
``capture``, where it is 1. ``scan_en`` is timed in ``func`` into every scan
flop's SE pin and, through the OR2 and its tree, into every clock gate's SE
pin, and in ``capture`` as section 10.3 gives. After the change it reaches
the OR2 by both pins. The extra load is the B pin and the short connection
on a net that the port buffer (a BUFx6f) drives, and the rerouted net can
take other tracks than before. Setup through the OR2 takes the slower of
its two input arcs and hold the faster, so the change in hold slack is the
difference between the arcs rather than the change in setup. In ``shift``
``scan_en`` is a constant, so neither net has a timed path. The ECO stage
reports the worst setup and hold slack through both nets in every mode at
SS and FF before and after the change.

10.6 Later metal-only changes
-----------------------------

The layout holds no spare cells, and its fill is plain filler cells, which
contain no logic and cannot be wired as gates. After this change the
OR2's B input duplicates its A input, so a later change that needs one
more term ORed into the test enable can move that input with metal alone.
Any other logic change needs new cells, so it changes the base layers, as
the 1.1 ECO did. Spare gates in a later implementation would be an
exception to the rule that every cell serves the function, and would have
to be given in its specification with their reason, number and spread.

11. Two-pipe derivative, release 2.0
====================================

11.1 Design point
-----------------

Release 2.0 is the top module ``txpe`` with ``PIPES`` = 2 at 1.125 GHz
(889 ps). Pipe 0 processes X and pipe 1 processes Y, so one slice delivers
1.5 samples a cycle and 80 slices carry the traffic that 160 one-pipe
slices carry (requirements, Throughput, section 5). The function, the
power levers of section 8, the status fixes of release 1.3 (design review
DR-45 and DR-53), the macro gate feeds of section 9 and the test enable of
section 10 are those of release 1.4. The clock domains, modes (``func``,
``shift`` and ``capture``), port names and register map are those of 1.4,
with one added output, ``smp_out_pol``, and ``clk`` runs at the 889 ps of
releases 1.0 to 1.2. The same sources with ``PIPES`` = 1 keep
the function and the latency of 884 cycles of release 1.4.

Two pipes need ten macros, as the following table gives.

.. table:: Macros of release 2.0

   ========================== ================== ===== ===================================
   Memory                     Macro              Count Users
   ========================== ================== ===== ===================================
   input banks 0 and 1        fakeram_256x64     2     both pipes
   CT0, CT1, mirror buffer    fakeregfile_128x64 6     one of each per pipe
   coefficient banks 0 and 1  fakeram_256x128    2     both pipes, one read a cycle
   ========================== ================== ===== ===================================

A second pipe is the one change that doubles the throughput at the same
clock. Two independent one-pipe slices would need fourteen macros and two
coefficient engines, and a one-pipe slice at twice the clock is far beyond
the transforms' stage budgets. With one pipe for each polarization the
input banks, the coefficient banks, the coefficient engine, the report
FIFO, the registers and the output port are shared.

11.2 Input pairing
------------------

The sender interleaves the beats of one X block and one Y block one for
one, X first, so that the two blocks enter together as a pair of 128
beats. Pair beat j (j = 0 to 127) is X beat j/2 for even j and Y beat
(j - 1)/2 for odd j. The port takes at most one beat every two cycles, so
a pair takes at least 256 cycles. A pair must be sent without a gap, beat
j in cycle 2j of the pair, and pairs start at least 256 cycles apart.
``blk_in_first`` is 1 on pair beats 0 and 1, and ``blk_in_pol`` is 1 on
odd pair beats.

Both blocks of a pair fill one input bank: X beat k writes words 2k and
2k + 1, and Y beat k writes words 128 + 2k and 129 + 2k. Pair n uses bank
n mod 2. Cycle 0 is the cycle in which pair beat 0 is taken, and the
schedule of each pair is given in the following table.

.. table:: Input schedule of a pair

   =========== ====================================================================
   Cycles      Event
   =========== ====================================================================
   0 to 254    pair beat j taken in cycle 2j
   1 to 256    the beat taken in cycle c writes its low word in c + 1 and its
               high word in c + 2, one word a cycle into the write bank
   256         earliest cycle in which pair beat 0 of the next pair is taken
   257 to 512  256 reads of the bank, read r in cycle 257 + r
   513         earliest write of the pair after next into the same bank
   =========== ====================================================================

A bank is therefore written in 256 cycles and read in the next 256, and
each of its ports is busy in every cycle of back-to-back traffic. No bank
is read and written in one cycle.

11.3 Column reads and lockstep
------------------------------

Read r serves pipe r mod 2, and the pipes take the reads on alternate
cycles. With i = r / 2 (0 to 127), column pair m = i / 16 and row n1 = i
mod 16, pipe p reads word 128 p + 8 n1 + m, which holds sample 16 n1 + 2m
of column 2m in bits 31 to 0 and sample 16 n1 + 2m + 1 of column 2m + 1 in
bits 63 to 32. Each pipe has a column buffer of 16 words of 64 bits, and
read r is written into word n1 of its pipe's buffer in cycle 258 + r.

Pipe 0 delivers stream position t (section 3) in cycle 275 + t, and pipe
1 in cycle 276 + t. Position t = 32m + n1 takes bits 31 to 0 of buffer word
n1, and position 32m + 16 + n1 takes bits 63 to 32. The low half is held
for 15 - n1 cycles and the high half for 31 - n1 cycles. The start in
cycle 275 is exact: row n1 = 15 of a column needs it at the least, and the
high half of row 0 is taken at the edge that writes the word again, so a
start one cycle later would take the next column's sample. A register can
therefore be added only ahead of the buffer, which moves the start with
it, or after its select.

The two pipes are identical and run in lockstep, pipe 1 one cycle behind
pipe 0 in every unit. Pipe 0's bin multiply issues the coefficient read,
and pipe 1 takes the Y half of the same word one cycle later, from a
64-bit register behind the bank's read register. The coefficient banks
thus see one read a cycle at most, as in release 1.4. The Y blocks enter
two cycles after the X blocks and leave the pipe one cycle after them, so
one register stage on pipe 1's output (valid, first and 32 data bits)
gives X and Y the same latency.

11.4 Output order
-----------------

Each pipe drops samples 0 to 63 of a block and packs the others four to a
beat, as in release 1.4. The output stage merges the two pipes onto the
one 128-bit port. X output beat i is valid in cycle E + 4i and Y output
beat i in cycle E + 2 + 4i (i = 0 to 47), where E is the cycle of the
pair's first X output beat, so a pair leaves as 96 beats, X and Y in turn,
one every two cycles. ``smp_out_pol`` is 0 with an X beat and 1 with a Y
beat, and 0 while ``smp_out_valid`` is 0. With ``PIPES`` = 1 it carries the
block's polarization. The collector must take both polarizations from one
slice and sort them by ``smp_out_pol``.

11.5 Latency
------------

The latency is the same for X and Y, from the cycle in which a block's
first beat is taken to the cycle in which its first output beat is valid.
It is worked out from the 1.4 figure in the following table.

.. table:: Latency of release 2.0 in cycles

   ============================================ ======= =========
   Step                                         1.4     2.0
   ============================================ ======= =========
   first sample delivered to S1 (pipe 0)        132     275
   S1 to the first output beat                  752     752
   X latency                                    884     1,027
   Y: taken 2 cycles after X, pipe 1 one
   cycle later, one register on its output      -       1,027
   limit                                        1,072   1,072
   ============================================ ======= =========

The 45 spare cycles are kept for registers on the shared buses that the
floorplan may need (section 11.8). The RTL measures the latency, and the
figure is given by the top-level testbench run.

11.6 Framing, late pairs and resets
-----------------------------------

Framing is checked per pair. A pair is open from the cycle in which its
beat 0 is taken to its cycle 256, and closed after that whatever number of
beats it has. A beat that breaks the rules of section 11.2 while a pair is
open sets the sticky ``framing_error`` bit, and the input then drops beats
until it takes the first beat of an X block (``blk_in_first`` 1,
``blk_in_pol`` 0) at least 256 cycles after beat 0 of the last pair that
started. The cases are:

- a first beat of X while a pair is open;
- a Y beat where an X beat is due, or an X beat where a Y beat is due
  (a missing beat of either polarization);
- ``blk_in_first`` 0 on pair beat 1, or 1 on pair beats 2 to 127;
- a beat other than the first beat of an X block after a pair has closed,
  before the next pair starts.

A pair that breaks the framing is processed as it stands, with its
missing words read as they stand in the bank. A pair whose 128th beat has
not been taken by cycle 254 is a late pair. Its beat taken in cycle 255 is
dropped without a write, later ones break the framing, and it is processed
as it stands. The sticky ``late_block`` bit is set when the
read of a pair starts with fewer than 128 beats written, whatever the
cause, so a framing error inside a pair sets both bits, as in release 1.4.
The next pair is taken as soon as its first X beat comes at least 256
cycles after the late pair's beat 0, so a late pair loses only its own
missing beats, never a bank slot.

A core reset alone drops every pair in flight, in whatever cycle it comes,
the cycle of a bank swap included. After it the input takes no beat until
the synchronized reset ends and then hunts for the first beat of an X
block. A fabric reset alone leaves the pairs flowing with the active set,
as in release 1.4. The reset rules of section 6 hold unchanged.

11.7 Coefficients
-----------------

A new set takes effect at the first beat of a pair, for both
polarizations. A set that is armed by the cycle after the one in which a
pair's beat 0 is taken applies to that pair, and one armed later applies
to the next pair. The bank select travels with both streams of the pair. A
bank returns to the engine once the last pair that uses it has left pipe
1's bin multiply, which reads one cycle after pipe 0's. The engine,
registers, report FIFO and fabric side are those of release 1.4.

11.8 Floorplan
--------------

The outline is the requirements' L (Outline, section 7), regrown to 54%
utilization for ten macros. The floorplan derives it from the synthesized
netlist as section 7.1 does, with the spare field as a line of its own.
With about 13,300 um2 of synthesized cells and 5,899 um2 of macros the
first estimate is a core of about 41,000 um2 and a box of about 280 by 187
um with a notch of 112 by 84 um. The outline is fixed at RTL freeze from
the placed area of the trial run, as for release 1.0.

The pipes run as two lanes from west to east. X takes the north arm and a
strip of the main body below it, Y the rest of the south band, and the
foot under the notch holds the east end of the Y lane with the
coefficient engine, report FIFO and registers along its south edge beside
the fabric pins. The lanes meet 10% of the box height below the notch's
lower edge, so that the north arm is not filled past the rest (design
review DR-70). The first placement is given in the following table.

.. table:: First placement of release 2.0

   ============================== =================================================
   Object                         Place
   ============================== =================================================
   ``blk_*``, ``clk``, ``rst_n``  west edge, at the height of the input banks
   input banks 0 and 1            on the west edge at the lane boundary, 10 um
                                  inside the core, pins east
   CT0 of each pipe               in its lane, east of the input banks: X's at the
                                  north edge, Y's at the south edge
   coefficient banks              centred on the lane boundary in the middle of
                                  the main body, pins facing each other across the
                                  channel of the shared read
   mirror buffer of each pipe     X's above the coefficient banks, Y's below them
   CT1 of each pipe               X's against the notch's inner corner, Y's in the
                                  foot
   output merge, ``smp_*``        the notch's inner vertical edge (M4)
   engine, report FIFO, registers south edge of the foot
   ``fab_*``, ``scan_*``,         south edge, ``fab_*`` under the foot
   ``test_mode``
   ============================== =================================================

Every macro column repeats a column that routed clean in release 1.3, up
to whole periods of 10.8 um, one phase for each macro and orientation
(section 9.5): 8.664 um for a register file in R0, and 8.524 and 0.444 um
for a 256x128 bank in MY and in R0. The period is two pitches of the M5
straps and a whole number of M5 tracks (225), while one strap pitch is
112.5 tracks: a first route with register files moved by an odd number of
strap pitches left 1,541 router markers at their pins.

Three buses are shared by the lanes and must be short at 889 ps: the read
data of an input bank to both forward transforms, the coefficient word to
both bin multiplies, and both pipes' results to the output merge. Each
starts and ends at a flop or a macro pin, so its wire is the whole path.
With the placement above each spans at most half the box height, about 90
um, which costs about 60 ps at SS with buffers. The floorplan run gives
the lengths and the slack, and a bus that needs a register takes it from
the spare cycles of section 11.5. In the first full pass (run R38) no bus
needed one (section 11.11).

11.9 Power grid, scan and spare cells
-------------------------------------

The grid is that of section 7.3. Every macro lies under the M5 and M6
straps, so each of the ten is fed as the seven of release 1.4 are, and the
static drop is checked with 1.6, 1.1 and 2.4 mW for each 256x64, 128x64
and 256x128 macro.

The 16 scan chains of section 6 stay, with about twice as many flops each.
The ports do not change, and a chain of under 2,000 flops shifts in
under 20 us at 100 MHz. Chains are balanced within each clock domain and none mixes
the domains. The ``capture`` mode of section 10 is timed from the first
full pass.

Spare cells are the one exception to the rule that every cell serves the
function. They let a later logic fix change only metal and vias, which no
earlier layout of the block allowed. The flow adds them after the first
global placement, in groups of ten cells, one group for every 1,000 placed
cells, so that they make about 1% of the cells. The core is cut into bins
of 20 um, each bin gets groups in proportion to the cells placed in it,
and a group stands at the mean position of those cells before the
placement is legalized. A group holds two INVx2, two NAND2x1, two NOR2x1,
one AO22x1, one OAI22x1, one BUFx2 and one TIELOx1, all RVT, and every
input of the group is tied low by its TIELOx1. The instances are named
``spare_<group>_<kind>_<index>`` so that an ECO finds them by query, and
their outputs are open. The group holds no flop: a spare flop would be a
state element outside the scan chains with no clock, which full scan,
timing and equivalence would all have to except. A fix that needs a flop
takes a scan flop of the logic it changes in the same ECO.

11.10 Estimates
---------------

The pipes hold most of the logic, so two pipes roughly double it. From
the unit syntheses of release 1.4 the first estimate was about 88,800
synthesized cells, 13,300 um2 of cells and 100,000 placed cells, with a
cell ceiling of 200,000 in the sign-off limits. The trial synthesis (run
R37) measured 91,196 cells and 13,577.7 um2, and the first placement
(R38) 104,190 cells; these replace the estimate. The estimate had left out
the column buffers (1,536 flops more than the spare words) and the second
output lane. Workload power is aimed at 107.6 mW at most, twice the 53.82
mW of release 1.2, so that the energy per sample is no worse than 1.2's.

11.11 Measured
--------------

The first full pass (run R38, ``make two-pipe-gds`` and ``signoff run
signoff/txpe_2p.toml``) gave the following figures. The ``rtl`` check was
its one sign-off failure. It passes in run R42, which lists the registers
that the clone stage's copies leave unpaired under ``[[retimed]]``, and
that run's figures equal these.

.. table:: First full pass of release 2.0

   ================================ ========================= ==========================
   Figure                           R38                       Plan or limit
   ================================ ========================= ==========================
   synthesized cells                91,196                    about 88,800
   placed cells, spares included    104,190                   about 100,000
   cells after routing, well taps   113,396 (106,551 without  at most 200,000
   included                         taps)
   spare cells                      950 in 95 groups          about 1%
   box                              281.34 x 187.65 um        3:2, 54% of the L
                                    (52,793.5 um2)
   utilization of the L             54.5%                     54% +- 2.5
   setup at SS, ``func``            +49.2 ps                  at least +25 ps (aim)
   worst stage at SS                +44.7 ps (pipe 0 inverse  at least +25 ps (aim)
                                    twiddle)
   hold at FF                       +8.5 ps in every mode     met
   ``shift`` and ``capture``        +1,096.5 ps setup,        met
                                    +24.2 ps hold at SS
   latency, X and Y                 1,027 cycles, no spread   at most 1,072
   throughput                       1.5 samples per cycle     at least 1.5
   workload power                   74.83 mW                  at most 107.6 mW (aim)
   static drop                      1.57% (11.0 mV)           at most 3%
   SLVT share                       13.7%                     at most 32%
   control fanout                   32                        at most 32
   ================================ ========================= ==========================

The buses that the pipes share were measured on the routed database at SS
(``make two-pipe-buses``), as the distance between the centres of each
path's start and end cells.

.. table:: Shared buses in the first full pass

   ================================= ==== ========== ============= =============
   Bus                               Pipe Slack, ps  Longest, um   Mean, um
   ================================= ==== ========== ============= =============
   input bank to column buffer       both 311.0      73.0          41.7
   column buffer to forward          0    277.7      85.5          10.3
   column buffer to forward          1    290.8      54.2          14.2
   coefficient word to bin multiply  0    531.5      55.0          18.6
   coefficient word to bin multiply  1    595.7      48.8          19.7
   inverse transform to output       0    245.6      62.2          9.1
   inverse transform to output       1    446.4      88.8          5.4
   ================================= ==== ========== ============= =============

Every bus keeps at least 245 ps, so the first plan stands and no bus takes
a register from the spare cycles.
