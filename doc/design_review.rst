==========================
Noumea-DLE design review
==========================

The plan of Noumea-DLE was reviewed against the requirements before any
design work, by working concrete cases through it. Every fault that could be
shown with a failing case is listed below with its fix, and the fixes are part
of *Noumea-DLE specification*. Rows R1 to R13 come from the first review of
the plan, and rows C1 to C5 are the cases of the second review. Rows D1 to
D4 come from the review of the changes that the layouts called for.

Each row names the test that covers it. A test named ``workload``,
``latency``, ``phase``, ``ramps``, ``fullscale``, ``epoch``, ``registers``,
``reset_core``, ``reset_apb``, ``reset_both`` or ``reset_words`` is a run of
the top-level testbench. A sign-off check is named by its group.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - At mu = 0.5 the cubic's taps are -1/16, 9/16, 9/16 and -1/16, a gain of
       1.25, and a 45 degree rotation adds 1.41. A full-scale input with
       I = Q = 32,767 reaches 57,926, which wraps in a 16-bit rotated sample.
     - high
     - The partition returns 17-bit I and Q. Only the combiner shifts, rounds
       and saturates, and the model does the same.
     - ``fullscale`` (mu = 0.5, 45 degrees, full scale) and ``workload``
       against the model
   * - R2
     - An epoch tick can load a half-written set. A tick between the two words
       of a phase rate changed from 0x0000_FFFF_FFF0 to 0x0001_0000_0010 loads
       0x0000_0000_0010 and passes 0.5 mrad within six samples. A tick between
       two sources' updates puts them on different epochs.
     - high
     - ``COMMIT.ARM`` arms the next tick, which loads every source in one
       cycle and disarms. A tick with nothing armed does nothing. Shadow writes
       while armed are refused with PSLVERR.
     - ``epoch``: ticks between the two words of a coefficient, between two
       sources, and at the edge of the commit write
   * - R3
     - An unsigned delay defeats the clamp. A delay of 0.5 sample falling at
       2^-20 sample a cycle wraps to 2,047.999 after 2^19 cycles and is
       clamped to 1,880 samples, a 16 us jump, instead of 0.
     - high
     - The delay is signed 13.35. The clamp acts on the sign and above 1,880,
       the accumulator keeps integrating, and a sticky flag records clamps and
       overflow.
     - ``ramps``: delay ramps through 0, through 1,880 and into overflow,
       with ``STATUS``
   * - R4
     - The sustained run leaves 12 of the 16 two-port write ports idle in
       every cycle, because each sample is stored once. At 42.32 pJ a write
       that is 59.7 mW (50 mA) short of the defined peak, about 25% of the
       block, and the grid would be sized short.
     - high
     - The partition's limits add 3.73 mW to each two-port SRAM, the energy of
       its three idle write cycles in four. Both levels are judged at that
       peak.
     - sign-off ``power`` and ``ir`` at both levels, and the IR and current
       density maps at 1.25 times
   * - R5
     - An APB screen write cut by ``rst_n`` can be made in the SRAM while the
       acknowledge is cleared before the ``pclk`` side sees it. The access
       reports PSLVERR although the word has changed.
     - medium
     - An access in flight at ``rst_n`` ends with PSLVERR unless its
       acknowledge was already on its way. A screen write in flight may or may
       not have been made, and every other word and register is unchanged.
     - ``reset_core``: ``rst_n`` asserted in each cycle of a screen write and
       of a register write, with the neighbouring words read back
   * - R6
     - With one binary point of 2^-48 turn for all four phase differences, the
       rounding of c3 alone leaves up to 2^-49 turn, which grows as n^3/6 and
       reaches 0.5 mrad after about 6,500 samples (55 us). A reference that
       evaluates a real polynomial then rejects a correct design.
     - medium
     - The model evaluates the polynomial that the loaded differences define.
       The specification states the formats and the longest epoch for
       0.5 mrad and for its delay error.
     - ``phase``: a long epoch with quadratic and cubic terms against the
       model
   * - R7
     - A landing bar is fed at one end. If the whole bar were a supply pin,
       its own drop would be missed. At 40 mA a 600 um bar 30 um wide drops
       8.4 mV (0.70%).
     - medium
     - The top's supply pins are the ten landing pads alone, and the bars are
       sized from 0.25/W V.
     - sign-off ``ir`` at the top, and the IR map at 1.25 times with the bars
   * - R8
     - A split of 2.5 ns in the top and 2.3 ns in a partition, with 0.14 ns
       for the clock driver and the 5% late derate, gives 5.19 ns, above the
       5.1 ns insertion target.
     - medium
     - The budget is 2.0 ns in the top and 2.3 ns in a partition, 4.66 ns in
       all.
     - the flat clock insertion and skew check at every corner with the
       derates
   * - R9
     - Two facing SRAM pairs side by side need 1,371 um in a 1,040 um
       partition. Rotated, they leave 161 um for both pin channels, and
       stacked SRAMs with 40 um channels fail global route.
     - medium
     - The four SRAMs stand unrotated in one column of two facing pairs with
       channels of 80 um, beside a logic column (376 um wide in the first
       partition floorplan).
     - partition floorplan and global route with no overflow, and the layout
       picture
   * - R10
     - In the band, the Metal1 rails and the Metal5 straps both run
       horizontally and never cross, so most rows connect to nothing.
     - low
     - Via stacks join the band's Metal1 rails to the TopMetal1 straps.
     - sign-off ``grid`` at the top
   * - R11
     - The reset pipeline flops that drive the partitions' ``rst_n`` sit on
       the top's chains. A 0 shifting through them clears every partition
       flop during shift, and chains 0 to 15 unload zeros.
     - medium
     - ``test_mode`` bypasses the partitions' ``rst_n`` and every reset
       pipeline flop with the ``rst_n`` port.
     - the scan shift simulation through every chain of the final netlists
   * - R12
     - A centred cubic at zero delay needs the two samples after the output
       point. A budget without them counts 21 cycles where 23 are needed.
     - low
     - The minimum read offset includes the look-ahead, and the budget is 23
       of the 24 cycles allowed.
     - ``latency``: ``FIGURE latency_cycles`` for each source at zero delay
   * - R13
     - Over 10,000 cycles with the first valid output at cycle 22, a figure
       that counts the pipeline fill reads 0.998, and a correct design fails
       the goal of 1.0.
     - low
     - Throughput is counted from the first valid output to the end of the
       run.
     - ``workload``: ``FIGURE composite_samples_per_cycle``
   * - C1
     - With a binary point shared by all four orders, the rounding of the
       third difference to that LSB grows as n^3/6 and ends a usable epoch
       after about 6,500 samples. The delay acceleration of a real
       trajectory (about 3 x 10^-17 sample per sample squared for 1 m/s2) is
       far below a shared LSB of 2^-35 sample and cannot be programmed.
     - medium
     - Each order has its own binary point, 16 bits finer than the order
       below, and the accumulators carry 16 guard bits below each lower
       order. The longest epoch for 0.5 mrad becomes 54,118,362 cycles
       (0.46 s).
     - ``phase`` and ``ramps`` against the model's closed form
   * - C2
     - If the screen SRAMs' enable, write enable, address and data came from
       flops with an asynchronous reset, a ``rst_n`` assertion shortly before
       a ``clk`` edge would change those pins within the macro's setup window
       and could write a word other than the one addressed.
     - medium
     - These flops have no reset. The top's own ``clk`` logic also asserts its
       reset synchronously, so the pins change only at clock edges.
     - ``reset_core``: the screen write sweep reads back the twelve words
       around the target, in both memories, after each step
   * - C3
     - If ``presetn`` cleared or reloaded the held address and data while the
       ``clk`` side was taking a write, the write could land at another
       address or with other data.
     - medium
     - The held address, direction, data and strobes are flops without reset
       that load only while the handshake is idle. A cut write is complete
       with its own data at its own address, or not made.
     - ``reset_apb``: ``presetn`` asserted in each ``pclk`` cycle of a
       shadow write and of a screen write, with the target and its
       neighbours read back
   * - C4
     - If the top's grid were checked with the partitions' simulated power
       alone, the 59.7 mW of idle-write energy that the partition adds would
       be missing at the top, and the top grid would be sized about 25% short.
     - high
     - None needed. At the top, a hardened partition counts with the power
       of its own sign-off run, which includes the addition. Where that
       default does not apply, the addition is stated explicitly in the top's
       configuration.
     - sign-off ``power`` at the top, with each partition instance at its
       own run's power
   * - C5
     - If ``out_valid`` followed ``in_valid``, a gap in one source's input
       would lower the composite valid although the other sources still
       deliver samples, and sources with different delays could not share one
       valid. The throughput figure would also fall below 1.0.
     - low
     - The write counter advances in every cycle and a gap writes a zero
       sample. ``rot_valid`` and ``out_valid`` rise at a fixed latency after
       reset release and then stay high.
     - ``workload`` with random input gaps, and ``latency``
   * - D1
     - With partitions 1,111.68 um wide the band is 347 um tall, and the two
       screen SRAMs at its top leave 156 um of Metal2 to Metal4 over 833 um
       at the middle of the die. Every wire between the top and the
       partitions runs in the band, and global routing of the placed top
       ended with 191,975 overflowed edges (Metal3 at 101%).
     - high
     - The partition is 1,200.00 x 1,799.28 um at the same 53%, so the die
       is 4,880.64 x 2,440.32 um and the band 616 um. The longest sample hop
       grows from about 4.0 to 4.4 mm, about 2.5 ns at the plan's rate of
       2 ns for 3.5 mm, which still fits the cycle.
     - global routing of the placed top with no overflow, and the floorplan
       check of the placed partition
   * - D2
     - A shadow-bank write took the bridge's data and strobes across up to
       4.5 mm of band and then decoded the byte write in the same cycle, and
       the placed top missed setup by 0.41 ns at the banks.
     - medium
     - Each bank registers the write enable, data and strobes beside itself,
       so the write lands one cycle later. The next access reaches a bank
       only after a whole four-phase handshake, and a tick can load only
       after a later commit write, so no port sees the extra cycle.
     - ``registers`` and ``epoch`` with unchanged figures
   * - D3
     - The partition's tree spread its flops over 0.42 ns at slow: leaf
       buffers fed across an SRAM took a wire that the router leads round
       the SRAM's end, and flops on branch nets took their clock one buffer
       early. With the two 5% derates on 3.5 ns of insertion, the flat skew
       was 0.849 ns against 0.7 ns after the top's own balance.
     - medium
     - Each leaf whose feed crosses an SRAM is fed from a buffer whose wire
       crosses none, and flops on branch nets get their own leaf buffer. The
       few SRAM input nets that then miss hold or slew on the routed
       extraction are repaired by a scripted ECO stage on the routed
       partition.
     - flat skew check at every corner (0.624 ns at slow on
       noumea_dle-route-6), and the partition's sign-off
   * - D4
     - OpenROAD's antenna check leaves out the metal inside an SRAM's pin
       (its LEF's ``ANTENNAPARTIALMETALAREA``, up to 16.4 um2 on Metal2
       against a gate of 0.20085 um2). On the route-6 partition the net to
       ``g_bank[2]``'s ``B_ADDR[1]`` runs 176 um on Metal3 along the pin edge
       and meets its driver only on Metal4: the check read a cumulative
       ratio of 177.6, the strict antenna deck 234.1 against the 220 that
       may stand, in every copy of the partition.
     - medium
     - The partition's ECO stage adds each SRAM pin's own ratio to the
       check's unprotected cumulative ratio and puts an ``sg13g2_antennanp``
       beside every SRAM input above the kit's limit of 200 (two on
       route-6).
     - the strict antenna count on the top's GDS (``make antenna-strict``)
   * - G1
     - The two south bars of a tap pair cannot overlap in x. At the 30% tap
       (x = 1,464 um, inside ``u_source1``) one bar would lie south of the
       other, and the outer net's straps would cross the inner bar on the
       partition's Metal5. Only one-way south bars can be built, and an
       estimate gave about 1.15% to 1.3% at 1.25 times against the top's
       first share of 1.375%.
     - high
     - South bars of a pair run in opposite directions, VDD west and VSS
       east, each to the next channel. The drop limit is shared as 1.25% in
       the top and 0.35% in a partition at the workload, 2.0% together at
       1.25 times.
     - flat maps at 1.25 times on the grid rebuild of noumea_dle-route-2,
       then sign-off ``ir`` at both levels and ``make ir-maps``
   * - G2
     - Sideways current from the top's potentials overloads the partition's
       Metal1 rails before its Metal5. A rail reaches its allowance at
       0.095 mV/um, Metal5 at 0.144 mV/um. A bar end that just meets the
       Metal5 rule runs the rails at about 150% of their allowance, and
       neither level's own analysis sees it.
     - high
     - South bars end in channels, and ``u_source2`` is mirrored so that both
       south taps, where the two bars of a pair end, lie over SRAM columns.
       Current density is judged flat, with each partition's whole grid in
       the top's analysis.
     - flat current-density maps at 1.25 times with the worst segment per
       layer of both levels (``make ir-maps-flat``)
   * - G3
     - The revised grid's description left out how the three strips of a bar
       are joined and where the band's Metal5 straps end, and gave each
       bridge 96 um where the span from strap end to VDD bar with both via
       overlaps is 126 um. Strips joined only at the pads would leave 26 um
       of bar and 1.62% of top drop at 1.25 times, and band Metal5 straps
       under the bridges would short VSS to VDD.
     - medium
     - The specification states the drawn grid: VSS straps across all three
       strips of the VSS bar and VDD strap pieces across the VDD bar every
       40 um, band Metal5 straps and stacks ending below the bridges, bridges
       126 um long with 23 x 16 and 23 x 13 TopVia1 arrays and up to 3 mV of
       drop at 1.25 times.
     - flat maps at 1.25 times on the grid rebuild and on the routed top
   * - G4
     - The north bars ran flush with the die's west and east edges, leaving
       no TopMetal1 space to an abutting block.
     - low
     - The bars start 1 um inside both edges.
     - sign-off ``drc`` on the routed top
   * - G5
     - The capture flops' rails in the channels between the SRAM pairs cross
       the steps at both south taps, so Metal5 does not carry the step alone.
       A resistive model put them at 60% of their allowance.
     - low
     - The flat analysis judges them with every other rail.
     - flat current-density maps at 1.25 times
