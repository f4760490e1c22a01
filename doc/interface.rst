=========================
Noumea-DLE interface
=========================

This document gives every port and register of ``noumea_dle`` and of its
partition ``dle_source``, and the outcome wherever two requests can meet on
one address or resource. Formats, latency and reset lengths are defined in
*Noumea-DLE specification*, which this document does not repeat.

Top-level ports
===============

Every input is driven by an ``sg13g2_buf_4`` and every output loads 10 fF.
Budgets are in the ``func`` mode and count from the mean clock arrival at the
port registers. In the ``shift`` mode every port has 10 ns each way.

============== === ===== ===== ===== ========== ================================================
port           dir width clock edge  budget     function
============== === ===== ===== ===== ========== ================================================
``clk``        in  1           north            core clock, 117.5 MHz
``rst_n``      in  1           north            core reset, low active, asynchronous assertion
``in_valid``   in  4     clk   west  3.8 ns in  bit k qualifies source k's sample
``in_data``    in  128   clk   west  3.8 ns in  source k in bits 32k+31:32k, I in the upper half
``out_valid``  out 1     clk   east  3.4 ns out high in every cycle once the output runs
``out_data``   out 32    clk   east  3.4 ns out composite sample, I in 31:16, Q in 15:0
``epoch_tick`` in  1     clk   north 4.3 ns in  loads the armed coefficient set
``pclk``       in  1           north            APB clock, 50 MHz, asynchronous to ``clk``
``presetn``    in  1           north            APB reset, low active, asynchronous assertion
``psel``       in  1     pclk  north 9 ns in
``penable``    in  1     pclk  north 9 ns in
``pwrite``     in  1     pclk  north 9 ns in
``paddr``      in  16    pclk  north 9 ns in    byte address, bits 1:0 must be 0
``pwdata``     in  32    pclk  north 9 ns in
``pstrb``      in  4     pclk  north 9 ns in    byte strobes, honoured on every write
``pprot``      in  3     pclk  north 9 ns in    ignored
``prdata``     out 32    pclk  north 9 ns out   0 with PSLVERR and on writes
``pready``     out 1     pclk  north 9 ns out
``pslverr``    out 1     pclk  north 9 ns out
``scan_en``    in  1           north            scan shift enable
``test_mode``  in  1           north            bypasses the reset synchronisers and pipeline
``scan_in``    in  21          north            chain inputs
``scan_out``   out 21          north            chain outputs
============== === ===== ===== ===== ========== ================================================

``rst_n`` and ``presetn`` are asynchronous inputs. Their paths to the first
flop of each synchroniser are bounded to 8.5 ns and have no hold check.

Partition ports
===============

Every ``dle_source`` port is on its north edge. Every input is registered at
the partition boundary, and every output comes from a register. The
registered ``rst_n`` is the partition's synchronous reset. With
``test_mode`` high the pin drives the reset directly, so that no shifted value
can reset the partition. A ``coef_load`` or ``ctrl_flag_clear`` acts only at
an edge that also samples ``rst_n`` high. The budgets
below are the partition's own and count from the mean clock arrival. Inputs
arrive at most 2.5 ns and at least 0.1 ns after the clock, and outputs must be
stable 2.0 ns before the next clock. Scan ports have 12 ns in the ``shift`` mode.

=================== === ===== ======================================================
port                dir width function
=================== === ===== ======================================================
``clk``             in  1     core clock, clock pin at the middle of the north edge
``rst_n``           in  1     synchronous reset, low active, from the top's pipeline
``smp_valid``       in  1     sample valid
``smp_data``        in  32    I in 31:16, Q in 15:0, both signed
``coef_load``       in  1     one-cycle pulse that loads all eight accumulators
``coef_delay``      in  192   delay differences {c3, c2, c1, c0}, c0 in bits 47:0
``coef_phase``      in  192   phase differences {c3, c2, c1, c0}, c0 in bits 47:0
``screen_phase``    in  16    phase-screen term, unsigned turns, LSB 2^-16 turn
``ctrl_flag_clear`` in  1     clears the sticky delay flag
``ctrl_flag``       out 1     sticky delay flag
``rot_valid``       out 1     rises 17 cycles after reset release and stays high
``rot_data``        out 34    I in 33:17, Q in 16:0, 17-bit signed, 0 while ``rot_valid`` is low
``scan_en``         in  1     scan shift enable
``test_mode``       in  1     selects ``rst_n`` directly
``scan_in``         in  4     chain inputs
``scan_out``        out 4     chain outputs
=================== === ===== ======================================================

Register map
============

Registers are 32 bits wide at word-aligned byte addresses and live in the
``clk`` domain. Fields not listed read as 0 and ignore writes. Every register
is cleared by ``rst_n``, and ``presetn`` changes none of them. The screen
memories are not cleared by either reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4E444C45
     - identity
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``TROPO_EN``, [1] ``PLASMA_EN``, [7:4] ``SOURCE_EN``, [9:8] ``SHIFT``
   * - 0x0008
     - ``COMMIT``
     - RW
     - 0
     - [0] ``ARM``, read back as ``ARMED``
   * - 0x000C
     - ``STATUS``
     - RO, W1C
     - 0
     - [3:0] sticky delay flag of each source
   * - 0x0010
     - ``EPOCH_COUNT``
     - RO
     - 0
     - [15:0] epochs loaded since reset, wrapping
   * - 0x0100 + 0x40 s + 8 i
     - ``DELAY_i_LO``
     - RW shadow
     - 0
     - bits 31:0 of delay difference c_i
   * - 0x0104 + 0x40 s + 8 i
     - ``DELAY_i_HI``
     - RW shadow
     - 0
     - [15:0] bits 47:32 of c_i
   * - 0x0120 + 0x40 s + 8 i
     - ``PHASE_i_LO``
     - RW shadow
     - 0
     - bits 31:0 of phase difference c_i
   * - 0x0124 + 0x40 s + 8 i
     - ``PHASE_i_HI``
     - RW shadow
     - 0
     - [15:0] bits 47:32 of c_i
   * - 0x0200 + 0x10 s
     - ``PIERCE_POS``
     - RW shadow
     - 0
     - unsigned 9.23 screen entries
   * - 0x0204 + 0x10 s
     - ``PIERCE_RATE``
     - RW shadow
     - 0
     - signed, same LSB, added every cycle
   * - 0x0208 + 0x10 s
     - ``PLASMA_WEIGHT``
     - RW shadow
     - 0
     - [15:0] unsigned 4.12
   * - 0x1000 + 4 j
     - ``TROPO[j]``
     - RW
     - kept
     - troposphere word j (0 to 511)
   * - 0x1800 + 4 j
     - ``PLASMA[j]``
     - RW
     - kept
     - plasma word j (0 to 511)

Here s is the source (0 to 3) and i the order (0 to 3). Every other address in
the 16-bit space, including 0x020C + 0x10 s and any address with bit 1 or 0
set, is refused. A write to ``ID`` or ``EPOCH_COUNT`` is refused as well.

``pstrb`` selects the bytes written. ``SHIFT`` takes byte 1 and the other
``CONTROL`` fields take byte 0. A write to ``COMMIT`` or ``STATUS`` without
``pstrb[0]`` does nothing. A screen word is written byte by byte under its
strobes.

Transfers
=========

An access starts in its access phase (``psel`` and ``penable`` high) when
the port is idle and the ``clk`` domain is running. The address, direction,
data and strobes are then loaded into registers without reset, which load at
no other time, and a request crosses to ``clk`` through a two-flop
synchroniser. The ``clk`` side takes the held values once, decodes the
address, makes the access at its execute edge, and answers with an
acknowledge that crosses back the same way. ``pready`` is high for exactly
one ``pclk`` cycle, together with ``pslverr`` and ``prdata``. The request
then falls, and the port is idle again once the acknowledge has fallen.

=========================== =========================================================
``clk`` edge                action
=========================== =========================================================
c0                          the synchronised request is seen, the held values are taken
c1                          the address is decoded
c2 (execute)                writes take effect, a shadow write is judged against
                            ``ARMED`` as it stood before c2, a screen access takes the
                            slot of this edge, a register read takes the register as
                            it stood before c2
c3                          for a register, answer loaded and acknowledge raised
c5                          for a screen word, answer loaded from the SRAM and acknowledge raised
=========================== =========================================================

A register access has 6 or 7 wait states and a screen access 6 to 8,
depending on the phase of the two clocks. A refused address is decided on the
``clk`` side as well and takes as long. Back-to-back accesses follow about
every 10 ``pclk`` cycles (200 ns), so a full set of 76 shadow writes and the
commit takes about 15 us. An access made while the ``clk`` domain is in
reset is answered by the ``pclk`` side alone, with PSLVERR after one wait
state. A write with ``pstrb`` = 0 to a target that accepts writes completes
normally and changes nothing. A refused write is refused whatever its strobes.

==================================== =================================================
request                              response
==================================== =================================================
read or write of a mapped word       OKAY, read data as stored when the access is made
address outside the map              PSLVERR, no effect
write to ``ID`` or ``EPOCH_COUNT``   PSLVERR, no effect
shadow write, armed or loading       PSLVERR, no effect
shadow read while ``ARMED``          OKAY
any access while ``clk`` is in reset PSLVERR, no effect, one wait state
==================================== =================================================

Meeting requests
================

The following cases are the only places where two requests meet on one
address or resource. Each has a defined outcome, and no other order is left
free.

Ring-buffer write and read window
---------------------------------

In every cycle a partition writes sample W into bank W mod 4 at address
(W div 4) mod 512, and reads the four-sample window that starts at
W - k - 4, where k is the integer delay. At k = 0 the window is W - 4 to
W - 1. Its sample W - 4 shares the bank of the write but lies one address
below it, so the write and the read never use one address. At the largest
delay, k = 1,880, the oldest tap is W - 1,884, which is overwritten 164
cycles later. A read and a write of one bank address in one cycle therefore
cannot occur at any programmed delay.

APB access and interpolator read on one screen memory
-----------------------------------------------------

Each screen memory has one port, and its slot in each cycle belongs to source
(slot count) mod 4. An APB read or write takes the slot of the cycle in which
it reaches the memory. The source whose slot was taken reads nothing in that
round and keeps its last word for four more cycles, so its ``screen_phase``
is interpolated from the older word with the current pierce fraction.
Accesses are made in order at the single port. A slot read in the cycle after
an APB write to the same word returns the new word, and an APB read returns
the word as written by every earlier write.

Commit write and epoch tick in one cycle
----------------------------------------

``epoch_tick`` is registered at the north edge, and the registered tick
meets ``ARMED`` at the next ``clk`` edge. When the commit write is made at
that same edge, the tick acts on ``ARMED`` as it stood before the write, and
the written value stands afterwards.

================ =========== ================= ===============================
``ARMED`` before write       load on this tick ``ARMED`` after
================ =========== ================= ===============================
0                ``ARM`` = 1 no                1
0                ``ARM`` = 0 no                0
1                ``ARM`` = 1 yes               1, so the next tick loads again
1                ``ARM`` = 0 yes               0
================ =========== ================= ===============================

Shadow write while armed
------------------------

While ``ARMED`` is set, a write to any ``DELAY``, ``PHASE``, ``PIERCE_POS``,
``PIERCE_RATE`` or ``PLASMA_WEIGHT`` register is refused with PSLVERR and
changes nothing. ``ARMED`` is judged as it stood before the execute edge, so
a shadow write that meets a loading tick at that edge is refused. Reads of
shadow registers, and writes to ``CONTROL``, ``STATUS`` and the screen
memories, are accepted while armed.

A loading tick clears ``ARMED`` at once, and the partitions take the delay
and phase words at the next edge. The pierce registers take ``PIERCE_POS``,
``PIERCE_RATE`` and ``PLASMA_WEIGHT`` three edges after that. Shadow writes
are therefore refused from the arming write until the pierce registers have
loaded, which is four edges after ``ARMED`` clears. A shadow write that
executes in that window gets PSLVERR and changes nothing, so the loaded set is
always the committed one. Read ``COMMIT`` until ``ARMED`` is 0 before you
write the next set, which takes longer than the window.

Sticky flag clear and a new clamp
---------------------------------

A write of 1 to a ``STATUS`` bit drives that partition's clear for the
cycle after the execute edge, and the partition clears its flag at the edge
after it captures the clear. If the applied delay is clamped, or the delay
add overflows, in that cycle, the flag stays set. ``STATUS`` reads the flags
through a hop register, so it shows a clear about four cycles after the
execute edge, which any following APB access exceeds.

Access while the other domain is in reset
-----------------------------------------

While ``rst_n`` holds the ``clk`` domain in reset, an APB access completes
with PSLVERR after one wait state and has no effect. The ``clk`` domain's
running flag reaches the ``pclk`` side through a two-flop synchroniser, so
accesses are refused in the same way until about 100 ns after ``rst_n``
rises.

While ``presetn`` holds the APB side in reset, ``pready``, ``pslverr`` and
``prdata`` are 0 and no request reaches the ``clk`` domain. The ``clk`` domain
keeps processing samples, epochs and its own registers, and completes any
access that it had already taken. After ``presetn`` rises, the first access
waits at most two ``pclk`` cycles for the port and then completes normally.
When ``presetn`` rises clear of a ``pclk`` edge, the port takes its first
request at the fourth edge after the rise, so an access whose setup phase ends
at the first edge has exactly two more wait states than one started on an idle
port at the same phase of ``clk``.

Access cut by a reset
---------------------

``rst_n`` asserted during an access ends it with PSLVERR when the loss of
the running flag reaches the ``pclk`` side before the acknowledge does. That
takes at most three ``pclk`` edges after ``rst_n`` falls. An access whose
acknowledge was already on its way (sent no later than about two ``clk``
cycles before ``rst_n`` fell) completes normally instead. A PSLVERR read
returns 0. A screen write cut in this way may or may not have been made, a
register write is lost to the reset either way, and no other word or register
is touched.

``presetn`` asserted during an access ends it on the APB side with no
response. The held address, direction, data and strobes load only while the
handshake is idle, so they cannot change under an access. A write cut in this
way is either complete, with its own data at its own address, or not made at
all. Which of the two depends on whether its request had reached the ``clk``
side. No other word or register changes.
