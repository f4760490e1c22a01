===========================
Noumea-DLE specification
===========================

Noumea-DLE emulates up to four spacecraft in one antenna beam for a station
receiver. The test set's DRAM supplies the bulk light time. This block adds
each source's residual differential delay (0 to 16 us) and its carrier phase,
then sums the four streams into one composite stream of one sample per cycle.
It is built in IHP SG13G2 and runs on one core clock, ``clk``, at 117.5 MHz
(8.5106 ns).

One source is one hardened partition, ``dle_source``, placed four times
(``u_source0`` to ``u_source3``, west to east) in the top level,
``noumea_dle``. The top level contains the coefficient shadow registers, the
two phase-screen memories with their interpolators, the four-way combiner and
an APB4 register file on its own clock, ``pclk``.

The ports and registers are specified in *Noumea-DLE interface*. The
behaviour that this document gives is also coded, bit for bit, in the
project's cycle model, which produces the testbench's expected output, and a
separate reference model evaluates the ideal polynomials and screens.

Data flow
=========

Each source's sample stream enters at the west edge, is registered there and
crosses the band in one register hop to its partition. The partition writes
one sample per cycle into a ring buffer of 2,048 samples, reads the four taps
that its delay polynomial selects, interpolates between them with a cubic
Farrow filter, and rotates the result by its phase polynomial plus the
phase-screen term from the top. The rotated sample returns to the band in one
register hop, and the combiner adds the enabled sources, scales, rounds and
saturates the sum, and registers it at the east edge.

.. list-table::
   :header-rows: 1
   :widths: 20 10 14 18 38

   * - level
     - instances
     - planned cells
     - first flow netlist
     - memories
   * - ``dle_source``
     - 4
     - 17,000 each
     - 36,533 each
     - 4 x RM_IHPSG13_2P_512x32_c2_bm_bist
   * - ``noumea_dle`` own
     - 1
     - 13,000
     - 27,489
     - 2 x RM_IHPSG13_1P_512x32_c2_bm_bist
   * - placed in total
     -
     - 81,000
     - 173,621
     - 18

The planned counts are the plan's first estimates. The flow figures are the
netlists that enter the floorplan, without the synthesis buffers that the
floorplan removes. The partition's comes from ``make dle_source-floorplan``
(4,110 of its cells are tie cells) and the top's from
``make noumea_dle-synth`` with ``PSI_COUNT`` = 2. Both are about twice the plan. The multipliers of the
Farrow filters, the rotator and the screen interpolators account for most of
the difference, and no logic is added or removed to meet a count.

The ring buffer is interleaved over the partition's four two-port SRAMs by
sample index modulo 4, so that any four consecutive samples are read in one
cycle. Port A of each bank only writes and port B only reads. The kit SRAMs
are the only memories in the design.

Samples and output
==================

Every sample is a 32-bit word holding two 16-bit two's-complement values, I
in bits 31:16 and Q in bits 15:0. Input sample k of a cycle is
``in_data[32k+31:32k]``. The partition returns 17-bit I and Q at the input
scale (``rot_data``, I in bits 33:17), one guard bit above the input format.
The cubic's gain reaches 1.25 (at mu = 0.5) and the rotation adds up to
1.41, so a full-scale input reaches 57,926 and needs that bit.

Only the combiner scales. It adds the 17-bit I (and Q) of the sources enabled
in ``CONTROL.SOURCE_EN`` (a disabled source adds 0), shifts the sum right by
``CONTROL.SHIFT`` (0 to 3) with round half up, and saturates it to 16-bit
signed. For a sum s and a shift m greater than 0 the result is
floor((s + 2^(m-1)) / 2^m) limited to -32,768 .. 32,767. With m = 0 the sum
is only saturated.

The combiner applies ``SOURCE_EN`` at its pair sums and ``SHIFT`` one stage
later. A ``CONTROL`` write that executes at edge c2 of its APB access
therefore changes ``SHIFT`` from the composite sample seen at edge c2+3 and
``SOURCE_EN`` from the one seen at edge c2+4. A write that changes both
gives one sample with the new shift on the old sources.

Delay and phase polynomials
===========================

Each source has a delay polynomial in samples and a phase polynomial in
turns. Each is programmed as four 48-bit two's-complement forward
differences c0 to c3, and each order has its own binary point:

========= ========= ========= ========= =========
quantity  c0 LSB    c1 LSB    c2 LSB    c3 LSB
========= ========= ========= ========= =========
delay     2^-35     2^-51     2^-67     2^-83
phase     2^-48     2^-48     2^-64     2^-80
========= ========= ========= ========= =========

With one point shared by all four differences, the rounding of the third
difference to that LSB grows as n^3/6 and ends a usable epoch after about
6,500 samples. Placing each order 16 bits finer than the one below it trades
range that the order never uses for resolution. The resulting ranges are
0.0625 sample per sample for the delay rate, 2^-20 sample per sample squared
for its second difference and 2^-36 for its third. The phase rate keeps the
LSB of the phase itself, because a carrier offset must span the whole range
of plus or minus half a turn per sample, and its second and third differences
reach 2^-17 and 2^-33 turn.

The accumulators keep 16 guard bits below each lower order, so that the low
bits of every difference reach the value. An epoch loads a3 = c3,
a2 = c2 x 2^16, a1 = c1 x 2^16, and a0 = c0 x 2^16 for the delay or a0 = c0
for the phase. Every cycle all orders step from their old values and wrap at
their own width::

    a0 <= a0 + (a1 >>> 16)
    a1 <= a1 + (a2 >>> 16)
    a2 <= a2 + a3

The shift ``>>>`` is arithmetic and truncates toward minus infinity.

========= ============= ============= ============= =============
quantity  a0            a1            a2            a3
========= ============= ============= ============= =============
delay     64 b, 2^-51   64 b, 2^-67   64 b, 2^-83   48 b, 2^-83
phase     48 b, 2^-48   64 b, 2^-64   64 b, 2^-80   48 b, 2^-80
========= ============= ============= ============= =============

The delay value is D0 = a0 >>> 16, a signed 13.35 number of 48 bits
(integer part ``D0[47:35]``, -4,096 to 4,095). The phase value is a0, an
unsigned fraction of a turn taken modulo 1.

To convert a delay or phase given as value, rate, acceleration and jerk per
sample (v, r, a, j), load c0 = v, c1 = r + a/2 + j/6, c2 = a + j and c3 = j,
each rounded to the LSB of its order.

Clamp and sticky flag
---------------------

The applied delay D follows the delay value D0 between 0 and 1,880 samples
(16 us at 117.5 MHz):

* D = 0 while D0 is negative.
* D = 1,880.0 while D0 is greater than 1,880.0, that is, D0 is at least
  1,880 x 2^35 + 1.
* D = D0 otherwise.

The accumulator keeps integrating while the applied delay is clamped, so the
delay resumes on its own polynomial when it returns into range. The
partition's sticky flag (``ctrl_flag``, read as ``STATUS``) is set in every
cycle in which the applied delay is clamped or the delay a0 add overflows as a
signed 64-bit add. It stays set until reset or until you write 1 to its
``STATUS`` bit. The flag rises two edges after the accumulator state that
is clamped and one edge after an add that overflows, and a load clears the
overflow condition.

Interpolation
-------------

The integer part k = ``D[47:35]`` (0 to 1,880) selects the taps and the
fraction mu = ``D[34:19]`` (16 bits, truncated) is the Farrow offset.
Let x[i] be the sample accepted at input edge i. The source's contribution
to the composite sample that a testbench sees at edge m is the value of x at
the real index p = m - 23 - D. With t = m - 23 - k - 1, the Farrow filter
evaluates the Lagrange cubic through x[t-1], x[t], x[t+1] and x[t+2] at the
position t + 1 - mu. With mu = 0 the output is exactly x[t+1] = x[m-23-k]. Samples before the first one
written after reset read as zero.

The arithmetic is exact integer arithmetic on I and on Q separately. With
x0 to x3 the taps x[t-1] to x[t+2], mu the 16-bit integer and ``>>`` an
arithmetic shift that rounds toward minus infinity::

    A3 = x0 - 3 x1 + 3 x2 - x3
    A2 = 3 x1 - 6 x2 + 3 x3
    A1 = -x0 + 6 x1 - 3 x2 - 2 x3
    h2 = (A2 * 2^16 + mu * A3 + 2^14) >> 15
    h1 = (A1 * 2^17 + mu * h2 + 2^15) >> 16
    w  = (mu * 43691 + 2^14) >> 15
    y  = (x2 * 2^20 + w * h1 + 2^19) >> 20

This is x[t+1] + (mu/6)(A1 + mu A2 + mu^2 A3) with mu taken as a fraction.
A1 to A3 are six times the cubic's coefficients and exact, h2 and h1 carry
one fraction bit, and w is mu/6 with an LSB of 2^-19. The result y is a
17-bit signed value. Against the exact Lagrange cubic its error is about
1.3 LSB at worst, set mainly by the quantization of w.

Rotation
--------

The phase applied to the rotator is the 20-bit sum
phi = ``a0[47:28]`` + {``screen_phase``, 4'b0}, modulo 2^20, in units of
2^-20 turn. Sine and cosine come from a quarter-wave table of 256 entries
with first-order correction. Entry e holds, for the angle
theta = 2 pi (1024 e + 512) / 2^20, the values S = R(2^17 sin theta),
C = R(2^17 cos theta), Ds = R(2^9 2 pi cos theta) and
Dc = R(2^9 2 pi sin theta), where R(v) = floor(v + 0.5). With the quadrant
q = ``phi[19:18]``, the entry e = ``phi[17:10]`` and the offset
d = ``phi[9:0]`` - 512::

    s = clamp(S + ((d * Ds + 2^11) >> 12))
    c = clamp(C - ((d * Dc + 2^11) >> 12))

where clamp limits its argument to 0 .. 2^17 - 1. The pair (sine, cosine) is
(s, c), (c, -s), (-s, -c) and (-c, s) in quadrants 0 to 3. Both are 18-bit
signed with 2^17 standing for 1.0. Both stay within 1.57 LSB (12 urad) of
the exact values, and their angle within 10.2 urad.

The rotator multiplies by exp(+j 2 pi phi) and rounds once::

    I' = (I * cosine - Q * sine + 2^16) >> 17
    Q' = (I * sine + Q * cosine + 2^16) >> 17

The results are the 17-bit I and Q of ``rot_data``. They cannot overflow,
since the Farrow output stays within 1.25 times full scale and the rotation
adds at most 1.41.

Epochs
======

New coefficients are written into the shadow registers over APB and loaded on
an epoch, so that the accumulators never see a half-written set:

1. You write the shadow registers of every source that changes.
2. You write 1 to ``COMMIT.ARM``. ``ARMED`` is set from the next ``clk``
   cycle.
3. The next registered ``epoch_tick`` that finds ``ARMED`` set loads every
   source's delay and phase differences and its screen coefficients in one
   cycle, clears ``ARMED`` and increments ``EPOCH_COUNT``.

A tick that finds ``ARMED`` clear does nothing, and the accumulators keep
running. A tick registered in the same ``clk`` cycle as the write that arms
does not load. Writing 0 to ``COMMIT.ARM`` disarms. While ``ARMED`` is set,
every shadow write is refused with PSLVERR and has no effect, and so is one
that executes after a loading tick until the pierce registers have loaded
(edges e+2 to e+5 below), so that the loaded set is always the committed
one. A tick held
high for several cycles loads once, because the load clears ``ARMED``.

If ``epoch_tick`` is sampled high at edge e while ``ARMED`` is set, the tick
fires at edge e+1, which clears ``ARMED`` and increments ``EPOCH_COUNT``. The
partitions capture ``coef_load`` with the delay and phase words at edge e+2,
and the pierce registers load at edge e+5. The new set, screens included,
applies from the composite sample of the input accepted at edge e+2. That
sample leaves the block after edge e+24, and a testbench sees it at edge
e+25. It is step n = 0 of the new polynomials, so its delay and phase are
exactly c0.

At the partition boundary the same rules read:

* A ``coef_load`` captured at edge L applies from the sample captured at edge
  L+2, whose ``rot_data`` appears after edge L+18.
* A ``screen_phase`` captured at edge e is applied to the sample captured at
  edge e-7, whose ``rot_data`` appears after edge e+9.

Latency and valid
=================

The latency from a sample on ``in_data`` to its contribution on ``out_data``
is 23 cycles at zero programmed delay, the same for all four sources. A
sample taken at edge e appears on ``out_data`` after edge e+22, so a
testbench sampling at edges sees it at edge e+23. A programmed delay of D
samples adds exactly D. The requirement allows 24.

============================================================ ======
stage                                                        cycles
============================================================ ======
west input register and hop to the partition                 2
sample capture, SRAM write, look-ahead, SRAM read, capture   6
under the DOUT pins and tap alignment
Farrow interpolator                                          7
rotator, including its sine and cosine alignment             3
partition output register and hop to the combiner            2
combiner (pair sums, total, east output register)            3
total                                                        23
============================================================ ======

The partition holds 17 of these registers, from its sample capture register
through its ``rot_data`` output register. A sample captured at edge e is
written at edge e+1. The window read at the edge that writes sample W holds
W-4 to W-1, so at k = 0 the tap x[t+1] is read two edges after it was written,
once x[t+2] is in the SRAM as well. The newest tap lies one sample after the
output point at mu = 0 and up to two samples after it as mu approaches 1,
and this look-ahead is part of the fixed offset. One cycle of the 24 remains
spare. Every source has the same number of registers on every path, although
``u_source0`` stands three partition widths from the east edge.

After reset the partition's write counter advances every cycle. A cycle with
``smp_valid`` low writes a zero sample. Counting edges from the edge at which
each reset signal rises inside the block:

* If R is the first edge at which a partition samples its ``rst_n`` pin high,
  it steps from edge R+1 and ``rot_valid`` rises after edge R+17.
* ``out_valid`` rises 23 cycles after the top's internal ``clk`` reset is
  released. It is therefore high for the composite sample of the first input
  cycle that the top accepts.

Both then stay high in every cycle until the next reset. Gaps in ``in_valid``
and unfilled history contribute zero samples and never a low valid. While
``out_valid`` is low, ``out_data`` carries no meaning. The section on reset
gives the same events counted from the ``rst_n`` port.

Longest epoch
=============

The reference model evaluates the polynomial that the loaded differences
define, c0 + n c1 + n(n-1)/2 c2 + n(n-1)(n-2)/6 c3, with no rounding. The
accumulators depart from it only by truncation. Each add of a_{k+1} >>> 16
into a_k loses less than one LSB of a_k in a step, and the error of a_k feeds
the order below. The add of a3 into a2 is exact. After n steps the error of
a0 is therefore bounded by::

    e(n) = n L0 + n(n-1)/2 L1 + n(n-1)(n-2)/6 L2

where L0, L1 and L2 are the accumulator LSBs of a0, a1 and a2 for each add
that truncates, and zero for an exact add. The error is never positive,
since every truncation is toward minus infinity. The final shift of the
delay value, D0 = a0 >>> 16, adds less than 2^-35 sample that does not grow.

=============== ==================== ============== ================= ==========
polynomial      L0, L1, L2           limit          longest epoch n   duration
=============== ==================== ============== ================= ==========
phase           2^-48, 2^-64, 0      0.5 mrad       54,118,362        0.461 s
delay           2^-51, 2^-67, 0      2^-16 sample   67,043,360        0.571 s
=============== ==================== ============== ================= ==========

A limit of 0.5 mrad is 7.958 x 10^-5 turn. The stated delay error is one LSB
of mu, 2^-16 sample (0.13 ps), which moves a carrier at half the sample rate
by at most 0.048 mrad. At these lengths the square term carries more than
99.7% of each bound.

The phase limit must also hold the truncation of phi to 2^-20 turn
(0.006 mrad), the sine and cosine table (0.011 mrad), the rounding of I and
Q, and the screen term. Keep epochs to 2^24 = 16,777,216 cycles (143 ms) to
leave room for them. At that length the accumulator bound is 0.048 mrad of
phase and 0.063 x 2^-16 sample of delay.

Phase screens
=============

The top holds a troposphere screen and a plasma screen, each a single-port
SRAM of 512 words. A word holds a value in bits 31:16 and the slope to the
next entry in bits 15:0, both signed with an LSB of 2^-16 turn. Each source
has a pierce point ``PIERCE_POS`` (unsigned 9.23, entry index in bits 31:23,
wrapping over 512 entries), a rate ``PIERCE_RATE`` (signed, same LSB, added
every cycle and wrapping at 32 bits) and a plasma weight ``PLASMA_WEIGHT``
(unsigned 4.12). All three are loaded on the epoch with the polynomials.

Memory slots
------------

Each screen memory is read in every cycle. A free-running 2-bit slot count
(0 after reset) gives the cycle to one source. The memory's control flops
load, at an edge n at which the count is s, the entry index
``PIERCE_POS[31:23]`` of source s. The SRAM reads at n+1, the capture flops
load at n+2, and the word enters source s's word register, together with its
entry index, at n+3. An APB access to a screen memory takes the slot of the
cycle in which it reaches that memory, and the source that loses it keeps its
last word and index for another round of four cycles.

Arithmetic
----------

An interpolator that serves source s at edge n uses the pierce position P
before n and, for each screen, the stored value V, slope M and entry index I
of the source's last word. It measures the pierce point from the word's own
entry, so that a word a few cycles old still interpolates on its own
segment::

    offset = (P[31:7] - I * 2^16) mod 2^25

The update is made only if both screens' offsets lie within two entries,
-2^17 to 2^17 - 1. Otherwise ``screen_phase`` holds its last value. With o
the offset as an 18-bit signed number in units of 2^-16 entry::

    tropo    = (Vt + ((Mt * o + 2^15) >> 16))        mod 2^16
    plasma   =  Vp + ((Mp * o + 2^15) >> 16)         (18-bit signed)
    weighted = ((plasma * weight + 2^11) >> 12)      mod 2^16

``screen_phase`` is loaded at edge n+4 with the sum of the enabled terms
modulo 2^16, using ``CONTROL.TROPO_EN`` and ``CONTROL.PLASMA_EN`` as they
stand before that edge. It is an unsigned fraction of a turn with an LSB of
2^-16. A disabled screen adds 0.

Interpolator count
------------------

``PSI_COUNT`` interpolators (2, 3 or 4) are shared by the four sources.
Unit u serves source u in every cycle and, when u + ``PSI_COUNT`` is below
4, also source u + ``PSI_COUNT``. A unit that serves two sources takes
source u when bit 0 of the slot count is 0 and the other source when it is
1, and each source's ``screen_phase`` holds in the cycles in which its unit
serves the other. Every value keeps one composite sample per cycle.

``PSI_COUNT`` is set once, after the first synthesis, to the value whose cell
count comes nearest the plan's 13,000 cells in the top. Synthesis of the top's
own logic with the partitions as black boxes (Yosys with Booth multipliers on
the slow library) gave 19,372 cells at 2, 23,337 at 3 and 26,893 at 4.
``PSI_COUNT`` is therefore 2, so every unit serves two sources. Each
interpolator holds three multipliers and about 4,000 cells, so even at 2 the
top stays well above its planned size, and the plan's figure is corrected
rather than the function cut.

Alignment
---------

The screen term is aligned with the polynomials. The composite sample at
step n of an epoch uses the pierce position of step n or, in every other
sample, of step n-1, because a shared unit updates each of its sources in
alternate cycles and the term holds in between. With a unit of its own
(``PSI_COUNT`` of 3 or 4) a source always uses step n.

The pierce registers load three edges after the partitions capture
``coef_load``, because the partition applies ``screen_phase`` nine registers
before ``rot_data`` and its coefficients eighteen, and the interpolator is
five registers long. An epoch that moves a pierce point by more than two
entries from its last word leaves ``screen_phase`` held for up to 8 samples
(7 with a unit of its own), until the word of the new entry has been read. An
epoch that continues the track has no such hold. An APB access to a screen
memory delays the skipped source's word by one more round.

A word can be up to seven cycles old, and it is extended past the end of its
entry along its own slope. A shared unit also holds each source's term for a
cycle. The screen term's error therefore grows with the pierce rate, with
the combined slope per entry (the troposphere's slope plus ``PLASMA_WEIGHT``
times the plasma's) and with the change of slope from one entry to the next.
The phase limit of 0.5 mrad between any two sources holds for a combined
slope, in 2^-16 turn per entry, up to the bound in the table below. The
bounds hold for ``PLASMA_WEIGHT`` from 0 to 1.0 and ``PSI_COUNT`` of 2, 3 or
4, at every start position and slot phase, outside the holds after an epoch
that moves a pierce point, with constant phase polynomials, a DC input of
I = 30,000 and Q = 0 and no APB access to a screen memory. The bound for any
screen is that of a screen whose slope turns at every entry, the worst case
for a given slope. A smooth screen is one whose combined slope changes from
one entry to the next by at most 2.45% of the bound (4 pi / 512, the largest
change of a sine of two periods over the 512 entries whose steepest slope is
the bound). ``make screen-bound`` derives the bounds from the cycle model's
timing and adds the largest rounding of the interpolators and the rotator in
full, so they are safe rather than typical.

================== ============ =============
``PIERCE_RATE``    any screen   smooth screen
================== ============ =============
2^12 (1/2048)      102          1129
2^13               51           620
2^14               25           318
2^15 (1/256)       12           163
2^16               6            82
2^17               3            41
2^18               1            20
2^19               none         10
2^20 (1/8)         none         5
================== ============ =============

Above a weight of 1.0 the weight scales the plasma term's rounding, and the
table does not apply. The bounds use the whole limit, so keep the pierce
rate at or below 2^15 and the combined slope well inside its bound, so that
the screens leave most of the limit to the polynomials.

Clocks
======

========= ========== =================== ====================================
clock     frequency  period              domain
========= ========== =================== ====================================
``clk``   117.5 MHz  8.5106 ns           everything except the APB interface
``pclk``  50 MHz     20 ns, asynchronous APB register file side of the handshake
========= ========== =================== ====================================

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners, with 5% on-chip variation and an uncertainty of 0.25 ns for
setup and 50 ps for hold. Every register and both screen memories are in the
``clk`` domain. APB accesses reach them through a four-phase request and
acknowledge handshake with held address and data, and PREADY stays low until
the ``clk`` side has answered. Every crossing between the clocks is bounded
to 8.5 ns.

Modes
=====

========== =========== ============= ========================================
mode       ``scan_en`` ``test_mode`` clocks
========== =========== ============= ========================================
``func``   0           0             ``clk`` 8.5106 ns, ``pclk`` 20 ns
``shift``  1           1             ``clk`` and ``pclk`` 40 ns (25 MHz)
========== =========== ============= ========================================

Reset
=====

``rst_n`` resets the ``clk`` domain and ``presetn`` the APB side. Each is
asserted asynchronously and released through a two-flop synchroniser. In
the ``clk`` domain, the synchronised reset passes one more register before
it reaches the top's own logic, so that its assertion is synchronous to
``clk`` as well. One further register drives the four partitions' ``rst_n``
pins, and each partition registers its pin once more and uses that register
as a synchronous reset. Every partition therefore leaves reset in the same
cycle, and the four write counters run in step.

Let r be the first ``clk`` edge at which the synchroniser samples ``rst_n``
high. Depending on how close the release is to that edge, r can move by one.

================================================================= ==========
event                                                             after edge
================================================================= ==========
top's internal reset released                                     r+2
first edge at which the top takes ``in_valid`` and ``epoch_tick`` r+3
partitions' ``rst_n`` pins high                                   r+3
partitions' internal reset released, first step at r+5            r+4
``rot_valid`` high                                                r+21
``out_valid`` high, carrying the input of edge r+3                r+25
================================================================= ==========

When ``rst_n`` falls, the top's logic is reset at the next ``clk`` edge and
``out_valid`` falls with it. The partitions are reset at the fourth edge.

Minimum length
--------------

Both resets must be held low for at least 160 ns, which is 8 ``pclk`` and
18 ``clk`` cycles, alone or together. The bounds below allow one extra edge
in every synchroniser for metastability.

* ``rst_n`` must keep the handshake from repeating a cut access. The top's
  reset, its running flag and the acknowledge fall at the first ``clk`` edge
  (8.5 ns). The ``pclk`` side sees the running flag fall within three
  ``pclk`` edges and drops its request at the next (88.5 ns). The ``clk``
  side's request synchroniser stays cleared until the fourth ``clk`` edge
  after release (25.5 ns), so ``rst_n`` must be low for 88.5 - 25.5 = 63 ns.
  The partitions see their reset for at least that long plus two cycles.
* ``presetn`` must outlast a request that the ``clk`` side has already taken.
  That side sees the request fall within three ``clk`` edges, completes a
  screen access at worst (acknowledge up by 68 ns, down by 77 ns), and the
  acknowledge's fall reaches ``pclk`` within three edges (137 ns). The
  ``pclk`` side can leave reset at the third edge after release (40 ns), so
  ``presetn`` must be low for 137 - 40 = 97 ns.

A reset of one domain
---------------------

* ``rst_n`` alone clears every accumulator, write counter, fill count,
  shadow register, ``CONTROL``, ``ARMED``, ``STATUS`` and ``EPOCH_COUNT``,
  and each source's stored screen words and their entry indices, so that
  ``screen_phase`` is 0 until a source's first words have been read. The
  screen memories keep their contents, and their enable, write enable,
  address and data come from registers without reset. The first slot after the release,
  at edge r+3, reads as every later one does, so source 0's words of entry
  ``PIERCE_POS[31:23]`` are stored at edge r+6. ``in_valid`` and
  ``epoch_tick`` are ignored while ``rst_n`` is asserted. An APB access made
  meanwhile completes with PSLVERR and has no effect, and so does an access
  in flight when ``rst_n`` is asserted, unless its acknowledge was already on
  its way. A screen write in flight at that moment may or may not have been
  made, and every other word and register is unchanged by it.
* ``presetn`` alone resets the APB side of the handshake. The ``clk`` domain
  and every register keep running. A write in flight is either complete, with
  its own data at its own address, or not made, because the held address,
  direction and data are registers without reset that load only while the
  handshake is idle. An access started in the first ``pclk`` cycles after
  ``presetn`` rises waits until the port leaves reset and then completes
  normally.

Test
====

Both levels are fully scanned. A partition has four chains on
``scan_in[3:0]`` and ``scan_out[3:0]``. The top connects partition k's chain
j to its own ``scan_in[4k+j]`` and ``scan_out[4k+j]``, uses bits 16 to 19 for
four ``clk`` chains of its own and bit 20 for the ``pclk`` chain. No chain
mixes clocks, holds more than about 1,200 flops or ends on the first stage of
a synchroniser.

In the ``shift`` mode ``test_mode`` bypasses every reset synchroniser and
every flop of the reset pipeline with the reset port itself (``rst_n`` or
``presetn``), so that no shifted value can reset a flop. The tester holds both
ports high while shifting. The clock gates are ``sg13g2_slgcp_1`` cells, with
their test enable on ``scan_en``.

Floorplan
=========

The die is a 2:1 rectangle. The four partitions stand in a row along the
south edge in source order, with channels of 20.16 um between them. The top
logic and its two screen SRAMs fill a band along the north edge.

Partition
---------

The partition's core is sized from its floorplan netlist, scan flops
included, at the starting utilization of 53% (standard cells and SRAMs over
the core):

========================================== ==============
quantity                                   value
========================================== ==============
standard cells, scan flops included        529,950 um2
four SRAMs, 685.49 x 219.77 um each        602,600 um2
core at 53%                                2,136,890 um2
========================================== ==============

The partition's width sets the height of the top's band, because the die is
2:1 and the partitions stand in a row. The band carries every wire between
the top and the four partitions' north edges, and beside the two screen
SRAMs (191.34 um tall) only the rest of its height is left to Metal2 to
Metal4. A band of 347 um, from partitions 1,111.68 um wide, overflowed in
global routing (the run record of the top's placement). The partition is
therefore 1,200.00 um wide, which gives a band of 616 um, and its height
follows from the area. On the site and row grid the core is
1,190.40 x 1,791.72 um (2,480 sites by 474 rows) at (4.80, 3.78), 53.1% full
at the floorplan, and the partition outline is 1,200.00 x 1,799.28 um.

The four SRAMs stand in one column against the south edge at x = 45.20 um,
as two facing pairs whose pins share a channel of 80.00 um each. The pairs
stand back to back 7.56 um apart, so the column is 685.49 x 1,046.64 um.

==== =========== ========== ===================
bank orientation y (um)     pins
==== =========== ========== ===================
0    MX          3.78       north, channel A
1    R0          303.55     south, channel A
2    MX          530.88     north, channel B
3    R0          830.65     south, channel B
==== =========== ========== ===================

A corridor of 40.32 um between the west core edge and the column carries no
cells, so that nets between the two channels can pass the SRAMs on the west
as well as through the logic column on the east, which is 464 um wide. Rows
are cut 4.80 um from the sides of every SRAM and one row from its top and
bottom. Global placement holds each channel at 30% density, so that the
channels take the SRAM interface registers and not the Farrow filters.

Read data is captured by flops directly under the DOUT pins, because the
SRAM read access of 6.6 ns at the slow corner leaves no room for logic.
After global placement each capture flop is moved two rows out from its
SRAM, centred under its pin, before the scan chains are stitched. The
captured data runs along the channel to the Farrow filters and the rotator,
which fill the logic column and the region north of the SRAMs. The
accumulators and boundary registers sit along the north edge under the pins.

Every partition pin is on the north edge, on Metal4 and on the 0.48 um track
grid, in groups spread evenly between fractions of the partition width:

================================================ ======= =======
group                                            from    to
================================================ ======= =======
``coef_delay``                                   0.020   0.300
``smp_valid``, ``smp_data``                      0.315   0.400
``coef_load``, ``rst_n``, ``ctrl_flag_clear``,   0.410   0.440
``ctrl_flag``
``scan_en``, ``test_mode``, ``scan_in``          0.455   0.490
``clk``                                          0.500   0.500
``scan_out``                                     0.510   0.530
``coef_phase``                                   0.550   0.800
``screen_phase``                                 0.810   0.850
``rot_valid``, ``rot_data``                      0.860   0.980
================================================ ======= =======

Top
---

The core width is four partitions and three channels of 42 sites,
4 x 1,200.00 + 3 x 20.16 = 4,860.48 um. A margin of 10.08 um on each side
gives a die width of 4,880.64 um, and the 2:1 outline a die height of
2,440.32 um. With a margin of three rows at the top and bottom, the band above
the partitions runs from y = 1,810.62 to 2,426.76 um and is 616.14 um tall.

The band's rows cover about 3.0 mm2, and about 2.8 mm2 once the two screen
SRAMs (416.64 x 191.34 um) and their 30.24 um row halo are taken out. The
top's netlist with scan (about 540,000 um2 of cells at ``PSI_COUNT`` = 2)
fills it to about 19% before buffering, repair and the clock tree, so the
band is set by its wiring and by the 2:1 outline, not by its cells.

Each source's shadow registers, pierce registers and interpolator share sit
above its partition. The input stage is at the west end and the combiner at
the east end. The two screen SRAMs stand side by side near the middle of the
band, pins facing south, with a 60 um gap through which ``clk`` and ``rst_n``
come down from the north edge. Their top edge is held 7.56 um below the
north bars' Metal5 bridges (see Power grid).

The band has no rows under the north bars and their bridges, so its last
row ends at y = 2,237.76 um. Its rows then cover 427.14 x 4,860.48 um =
2.08 mm2, about 1.86 mm2 once the SRAMs and their halo are taken out, and the
top's cells fill them to about 29% before buffering and repair.

``u_source2`` is placed mirrored (MY), with its SRAM column at its east side,
so that the 70% south tap lies over SRAMs rather than over logic. The other
three partitions are unrotated. At 30% the tap already lies over
``u_source1``'s SRAM column.

These sizes follow from the first flow netlists. They are first estimates
until both levels have been placed and routed at them.

Power grid
==========

Supply comes from the chip's TopMetal2 at five VDD and VSS tap pairs, at 10%,
50% and 90% along the north edge and 30% and 70% along the south edge. The
block never draws TopMetal2. Every TopMetal1 strap of each net is fed from a
pad through a TopMetal1 bar, each VDD strap by way of a short Metal5 bridge
under the VSS bar, and lower metal carries current only locally.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - level
     - layers
     - connection
   * - top
     - TopMetal1 straps over the whole die, 12 um wide, each net every 40 um
       (VDD at x = 10 + 40k um, VSS 20 um later). Along the north edge a VDD
       bar and, inside it, a VSS bar run the whole width of the die. VDD
       straps pass under the VSS bar on Metal5 bridges. In the band, Metal5
       straps 1.0 um wide every 37.8 um and via stacks two cuts wide from the
       Metal1 rails to TopMetal1, both ending below the bridges. Over each screen SRAM, Metal5 straps 2 um
       wide every 20 um.
     - TopVia1 onto each partition's Metal5 straps, at strap crossings and
       under the south bars
   * - partition
     - Metal1 rails (0.44 um) on every row. Metal4 straps over the logic,
       1.60 um wide, each net every 76.80 um, cut at the SRAMs. Metal5 straps
       over the whole partition to its edge, 1.60 um wide, each net every
       41.58 um, dropped by Via4 onto the SRAMs' Metal4 supply stripes.
     - the Metal5 straps are the partition's supply pins

The partition's Metal5 pitch is set by the SRAM's VDD! periphery stripe,
which is 47.045 um tall. A 1.60 um strap lies wholly over that stripe on every
SRAM when the pitch is at most 47.045 - 1.60 = 45.4 um, and 41.58 um is
eleven rows. The width of 1.60 um takes two TopVia1 cuts from the top's
straps. Metal5 is the only horizontal layer over the SRAMs, where it also
carries the read data, and the straps leave 88% of its tracks free. An 80 um
channel has about 167 free Metal5 tracks and 190 Metal3 tracks for its 64 read
data bits, 64 write data bits and two address buses.

Bars and pads
-------------

Every bar is three TopMetal1 strips 26 um wide with 4 um splits, 86 um in
all, because TopMetal1 wider than 30 um needs a slit, and no plate reaches
the 35 x 35 um above which the slit density rule applies. The north bars run
from 1 um inside the die's west edge to 1 um inside its east edge, the VDD
bar along the north edge (y = 2,354.32 to 2,440.32 um) and the VSS bar 8 um
inside it (y = 2,260.32 to 2,346.32 um). Each VSS strap runs across all three
strips of the VSS bar, and a 12 um piece of each VDD strap across all three
strips of the VDD bar, so the strips are tied every 40 um. Each VDD strap
stops 6 um short of the VSS bar, widens to 20 um there, and goes on as a
Metal5 bridge 20 um wide and 126 um long (y = 2,240.32 to 2,366.32 um) under
the VSS bar into the VDD bar, with TopVia1 arrays of 23 x 16 and 23 x 13
cuts in its 14 um and 12 um overlaps.

At each tap the two pads are 60 um wide, 10 um apart, VDD to the west. The
north VDD pads lie on the VDD bar along the edge and the north VSS pads on
the VSS bar, 94 um further south. At each south tap the VDD bar runs west
from its pad and the VSS bar east from its pad, 86 um tall, so that no bar
crosses another net. Each south bar ends inside the next channel between
partitions, 5 um short of its centre, where no partition rail or strap spans
the step to the unfed straps beyond. The other net's straps stop 5 um short of a south bar,
and the bar joins the partition's Metal5 pins of its net under it by TopVia1. The south bars
lie from y = 0 to 86 um.

.. list-table::
   :header-rows: 1

   * - tap
     - VDD bar (x, um)
     - VSS bar (x, um)
   * - N10, N50, N90
     - 0 to 4,880.64
     - 0 to 4,880.64
   * - S30
     - 1,225.16 to 1,459.19
     - 1,469.19 to 2,435.32
   * - S70
     - 2,445.32 to 3,411.45
     - 3,421.45 to 3,655.48

The top's supply pins are the ten pads alone (``VDD_N10`` to ``VSS_S70``),
so that the drop along the bars is part of the analysis. The pad centres
that the analysis feeds are given in the integration notes.

Sizing
------

The sustained power measured on the first routed top is 457 mW, which is
381 mA a net from 1.2 V, and 476 mA at 1.25 times, about 95 mA a tap on
average.

The sign-off's drop analysis of the routed top on this grid
(noumea_dle-route-3 with ECO 2, 458.8 mW) confirms the split below: the three
north pads of a net carry 68% (VDD) and 72% (VSS) of its 382.3 mA, 85 to 95 mA
each, and the two south pads 50 to 64 mA each, at the workload. The busiest
pad, VSS_N50, carries 118.4 mA at 1.25 times.

A north bar between two north taps 1,952 um apart is fed from both ends and
carries the current of the straps between them. If the north end of the
straps takes 70% of the current, that is about 0.7 x 476 x 1,952 / 4,880 =
133 mA, 67 mA from each end, at 1.25 times. A bar fed at one end with its
load taken off evenly drops I R / 2, so the bar drops
0.067 x 0.021 x 976 / 78 / 2 = 8.8 mV at midpoint and carries at most
0.86 mA/um against the 10.5 mA/um allowed. Two strips (52 um) would drop
13 mV, most of the top's share.

A TopMetal1 strap 12 um wide takes about 476 x 0.88 / 122 = 3.4 mA of
partition current at 1.25 times, down 600 um of band and then off evenly
over 1,800 um of partition. Fed from the north alone it drops
3.4 mA x 0.021 / 12 x (600 + 1,800 / 2) = 8.9 mV. Straps of 12 um take 60%
of TopMetal1, and the bars bring it to about 65%, within the layer's 70%.

A bridge carries one strap's north current, at most 5.4 mA at 1.25 times in
the grid rebuild below, against 20 x 2 x 0.7 = 28 mA for 20 um of Metal5.
Between the centres of its via arrays it has about 113 um of Metal5, 0.58
ohm, which drops 3.1 mV at that current and under 0.3 mV at the median
0.45 mA. Its 299 TopVia1 cuts at each end carry 18 uA each against 0.98 mA.

The partition rails carry sideways current wherever the top's potentials
differ between two same-net straps over logic. A 0.44 um rail reaches its
allowance, 0.7 x 1 mA/um x 0.44 um = 0.31 mA, at
0.31 mA x 0.135 / 0.44 = 0.095 mV/um, about 3.8 mV between straps 40 um
apart, while a strap fed from the north alone ends some 9 mV above one that a
south bar also feeds. So no bar ends over logic: the south bars end in
channels, and both south taps lie over SRAM columns, where Metal5 carries most
of the step and reaches its allowance only at 0.144 mV/um. The rails of the
capture flops in the channels between the SRAM pairs still cross the step
there, and the flat analysis judges them with the rest.

Drop shares
-----------

The static drop is at most 2% per rail at 1.25 times the sustained power.
The drops of the two levels add, so the limit is shared out as 1.25% for the
top and 0.35% for a partition at the sustained power, 1.6% in total, which is
2.0% at 1.25 times. In the grid rebuild below the top's 13.2 mV at 1.25 times
splits into about 1 mV in the pads and bars near the taps, up to 8 mV along
the north bars midway between taps, about 4 mV down the straps and up to
3 mV in a bridge.

Supply current density must stay under 70% of the DC limits of the
technology LEF at 1.25 times on every segment of both levels, judged flat
with each partition's whole grid in the top's analysis: TopMetal1 15 mA/um,
Metal1 1 mA/um, Metal2 to Metal5 2 mA/um, TopVia1 1.4 mA and Via1 to Via4
0.4 mA a cut.

The grid was judged first on a copy of the routed top noumea_dle-route-2, with
only the grid rebuilt (``make grid-rebuild``): the screen SRAMs moved below
the bars, ``u_source2`` mirrored, the rows under the bars removed and the
band's cells squeezed into the rows left, with the sign-off's instance power,
of which 10,968 top cells had no entry and took their cell's mean. These
figures are estimates until the flat maps of the routed revision replace
them.

.. list-table:: Flat maps at 1.25 times on the grid rebuild of noumea_dle-route-2
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - limit
   * - whole drop
     - 1.248%
     - 1.215%
     - 2.0%
   * - top share
     - 1.102%
     - 0.955%
     - 1.5625%
   * - partition share
     - 0.299%
     - 0.405%
     - 0.4375%
   * - worst density, share of the allowance
     - 64% (top Metal1)
     - 66% (partition Metal1)
     - 100%

Sustained workload and power
----------------------------

The peak power is that of the testbench's sustained run: four full-scale,
noise-like sources at the fastest delay rate, with every read port and both
screen memories busy in every cycle. A bank's write port is busy in only one
cycle of four, because each sample is stored once. The peak is defined with
every port busy, so the energy of the three idle write cycles is added to
each two-port SRAM. At 42.32 pJ a write at the typical corner that is
42.32 pJ x 117.5 MHz x 3/4 = 3.73 mW a bank, 59.7 mW over the 16 banks and
about a quarter of the block's first estimate of 240 mW.

The addition counts at both levels. It is stated in the partition's limits.
At the top, a hardened partition's power defaults to the power of its own
run, which includes it. Where a run uses another power for the partition,
the addition must be stated explicitly there too.

Clock tree
==========

The insertion delay to every flop and SRAM clock pin is at most 5.1 ns, with
a skew of at most 0.7 ns across the whole die, at every corner. Each
partition's tree starts at its clock pin at the middle of its north edge.
The top builds a matched trunk from ``clk`` to the four partition pins and to
its band, and aims each partition pin at the latency that the partition's
view states.

The budget at the slow corner is 2.0 ns in the top and 2.3 ns in a partition.
With 0.14 ns for the ``sg13g2_buf_4`` that drives the clock port and the 5%
late derate, the total is (2.0 + 2.3 + 0.14) x 1.05 = 4.66 ns. SRAM clocks
may arrive early within the skew window to help the read access. ``pclk`` is
not held to the 5.1 ns target.

Skew is measured flat, from the earliest early arrival to the latest late
arrival over every sink of both levels, so the two 5% derates alone take
about a tenth of the insertion: some 0.35 ns at 3.5 ns. The rest of the
window, about 0.35 ns, has to hold the partition's own tree and whatever
the top leaves between its branches and the partitions. The partition's tree
therefore feeds each leaf from a buffer whose wire crosses no SRAM and gives
flops on branch nets a leaf buffer of their own, which keeps its flops and
SRAMs within about 0.18 ns of each other at slow. The top's timing ECO walks
the routed tree and delays each branch, in whole buffers, until its latest
sink reaches the latest sink of all; a partition counts with its pin's
arrival plus the latest clock tree path of its view. Only the ECO's first
round balances; a later round repairs only what the one before left.

Test plan
=========

The top-level testbench drives the ports of ``noumea_dle`` from the cases in
``tests/cases``, which ``tests/gen_cases.py`` writes from the cycle model. It
compares every composite sample that the model fixes and every APB response
bit for bit. The partition is tested where it stands, by the same runs.
``make cases`` rewrites the cases, and ``make cases-check`` shows that the
committed ones match the generator.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it exercises
   * - ``workload``
     - four full-scale noise sources at the fastest delay rate with both
       screens and every SRAM port busy, for the throughput and the power
   * - ``latency``
     - one impulse per source at zero delay, gaps in ``in_valid``, and a tick
       in the cycle of the commit write and in the next
   * - ``phase``
     - a DC input on each source in turn under cubic delay and phase
       polynomials and both screens, against the reference model
   * - ``ramps``
     - delay ramps through 0, through 1,880 and into the guard bits, the sticky
       flags and their clear, and a cubic epoch of 6,000 cycles
   * - ``fullscale``
     - every combiner shift with saturation, rotations by odd multiples of
       45 degrees, and fast phase rates and screen sweeps
   * - ``epoch``
     - ticks in every cycle of a commit, between the words of a coefficient
       and between sources, and shadow writes while armed and 0 to 6 edges
       after a loading tick
   * - ``registers``
     - every register and shadow word under byte strobes, refused addresses,
       and screen accesses that meet the interpolators' slots
   * - ``reset_core``
     - ``rst_n`` in mid-traffic, ``rst_n`` swept over a register, a shadow and
       a screen write, the top's reset one edge before, at and after the
       execute edge of a shadow write, and samples from the first edge after
       a release
   * - ``reset_apb``
     - ``presetn`` in mid-traffic, the first access after it, and ``presetn``
       swept over a shadow and a screen write
   * - ``reset_both``
     - both resets together from a random, armed state
   * - ``reset_words``
     - the top's reset four edges after a plasma write while source 0 holds
       words from entries 2 and 258, then both screens turned on at edge r+12
       of a release timed from the observed clock edges, the first edge that
       a write can reach, so that source 0's first screen phase must come
       from entry 0's words, read in its first slot after the release

Mutants that no port can show
-----------------------------

Some mutants of the top change nothing that the ports show in the ``func``
mode, so no test can catch them. When a mutant run lists one of the
following as a survivor, it is answered here and not by a test.

* A lost reset of the epoch control's pierce load delay
  (``u_epoch_control.pierce_delay``). The register only shifts
  ``coef_load``, which its own reset holds at 0, so it is clear from the
  second edge of every reset. Even after a reset of a single cycle, the
  pierce load that it could still raise copies shadow registers that the
  reset cleared into pierce registers that it cleared as well, and the
  hold-off of shadow writes ends before the first access after the release
  can execute.
* A lost reset of a shadow bank's write register
  (``g_bank[s].u_shadow_bank.write_q``). It takes the bank's write enable,
  which the reset of the register bridge holds low, so it is clear after the
  first edge of every reset, while the bank's own registers are still held
  in reset. The ``reset_core`` run resets the top at the execute edge of a
  shadow write, when the register holds that write, and checks that the
  write is lost.
* An inverted clock at a shadow bank's clock gate
  (``g_bank[s].u_shadow_bank.u_gate``). The bank then loads at the falling
  edge after the execute edge, half a cycle before the rising edge at which
  the design loads it, with the same data, word and strobes. Only what is
  sampled at that rising edge differs, and none of it is used. The
  partitions use the words only on a loading tick and the pierce registers
  three edges later, shadow writes are refused from the arming write until
  the pierce registers have loaded, and a read of the bank is another access
  many cycles later. During a reset the gate is open, and the
  bank is held in reset. With ``scan_en`` high the gate would pass every
  clock, and a decode could then write the bank half a cycle apart in the
  two, but ``scan_en`` is low in the ``func`` mode, and the testbench and
  the mutant runs hold it low.
* A lost reset of a source's ``screen_phase`` register. After the release
  every stored screen word, entry index and pierce position is 0, so each
  source's first interpolation is valid and loads the register at edge r+7
  or r+8, with 0 because ``CONTROL`` is clear. A partition takes
  ``screen_phase`` nine registers before ``rot_data`` and holds ``rot_data``
  at 0 until ``rot_valid`` rises after edge r+20, so the value kept through
  the reset never reaches an output.
* A lost reset of a screen memory's third read tag (``u_tropo.tag3_valid``
  or ``u_plasma.tag3_valid``). The tag then keeps its value through the
  reset, and at edge r+3 it can store the last word captured before the
  reset as source 0's word. ``CONTROL`` is clear until the first APB access
  after the release, which executes at edge r+12 at the earliest, so the
  screens are off while that word is used, and source 0's first read after
  the release replaces it at edge r+6.
* A fault in bits 10 to 0 of a sine or cosine correction product, such as
  ``u_source1.u_sincos.cosine_product[8]`` stuck at 0. The correction is
  (d x Dc + 2^11) >> 12. With d x Dc = 2^11 q + r and 0 <= r < 2^11, it
  equals floor((q + 1) / 2), so the low 11 bits of the product never reach
  the sine or the cosine. An exhaustive check over every offset and every
  12-bit slope gives the same steps with bit 8 stuck at 0.

Verification figures
====================

The testbench prints these figures, which the specification limits. The
latency and phase limits apply to the largest value over all runs.

======================================== ============================================ ==========
line                                     meaning                                      limit
======================================== ============================================ ==========
``FIGURE composite_samples_per_cycle``   valid composite samples per cycle in the     at least
                                         sustained run, counted from the first        1.0
                                         valid output to the end
``FIGURE latency_cycles``                sample in to composite out at zero delay,    at most 24
                                         the same for every source
``FIGURE phase_error_mrad``              worst error of the phase between any two     at most
                                         sources against the reference model          0.5
======================================== ============================================ ==========

RTL freeze
==========

The RTL of both levels is frozen at commit be5154e, after the first pass of
both levels through layout and sign-off. From then on a change under rtl/
needs a reason from a report, a review or a failing test, and is listed
below with that reason.

========================================== ==========================================
change                                     reason
========================================== ==========================================
each shadow bank loads its write data,     top sign-off, slack: setup -2.165 ns from
strobes and decoded word only on its own   ``g_bank[3].u_shadow_bank.word[3]`` to
access                                     ``g_bank[2].u_shadow_bank.read_data[3]``,
                                           because synthesis merged the four banks'
                                           copies into one
each screen interpolator loads its own     top sign-off of noumea_dle-route-2, slack:
copy of ``CONTROL.TROPO_EN`` and           setup -0.468 ns over 5 endpoints, four of
``CONTROL.PLASMA_EN`` on the same write,   them from ``u_epoch_control.plasma_en``
kept apart from the register in synthesis  across the band to the screen-phase hold
                                           registers
========================================== ==========================================
