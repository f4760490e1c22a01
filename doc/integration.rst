=================================
Noumea-DLE integration notes
=================================

``noumea_dle`` is a hardened block for IHP SG13G2 that runs at 117.5 MHz. It
contains four hardened ``dle_source`` partitions, one for each source, and 18
SRAM macros. It uses Metal1 to TopMetal1 and leaves TopMetal2 to the chip,
which feeds it through ten landing pads. These notes tell you how to place,
feed, time and test the block in the chip. The behaviour at its ports is
given in *Noumea-DLE interface* and its formats and timing in *Noumea-DLE
specification*.

Hand-off views
==============

``make handoff`` writes the views of both levels to ``build/handoff``, one
folder a level, from the routed databases, the partition's views target and
each level's sign-off run. ``build/handoff/MANIFEST`` lists every file with
its checksum, the command that made it and the commit it was built from.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - view
     - files
     - notes
   * - GDS
     - ``LEVEL.gds``
     - The top's layout contains the four partitions and the screen SRAMs.
   * - abstract
     - ``LEVEL.lef``
     - Pins, supply pins, obstructions and antenna figures.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - The ``func`` mode at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and
       -40 C, each written in a session of its own from that corner's
       extracted parasitics.
   * - netlist
     - ``LEVEL.v``, ``LEVEL.pg.v``
     - Without and with supply pins. Fill, tap and decap cells appear only in
       the netlist with supply pins.
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - The sign-off's extraction, with maximum RC at slow and minimum RC at
       fast.
   * - constraints
     - ``LEVEL_MODE_CORNER.sdc``
     - Each mode (``func``, ``shift``) as the sign-off read it at each corner.

The same target reads every view back in a fresh session and stops with an
error if one is missing or fails. The abstracts and Liberty files are read in
OpenROAD with the kit's technology LEF, and the layouts in KLayout. Each
netlist is linked against the Liberty files, and with its parasitics and
constraints it must reproduce the sign-off's worst setup and hold slack to
within 1 ps at every corner and mode. The top's Liberty must give the worst
input and output path of the top's sign-off to within 1% of the clock period
at the slow and fast corners.

Read the constraint files with ``set_cmd_units -time ns -capacitance fF
-resistance kohm``, which are the units that the sign-off wrote them in. Their
budgets are given against a reference register, which is the port register
nearest the mean clock arrival at that corner.

The Liberty files carry nominal delays. Apply your on-chip variation to their
cell delays as you do to your own cells. In the top's Liberty the setup and
hold constraints at the inputs already contain the block's 5% derates,
because a derate on a check value can't express a late data path measured
against an early clock. Do not derate them again. The ten landing pads appear
there as ``pg_pin`` entries. The timing views have no input driver. Set your
own driver and load in your constraints. The block itself was timed with an
``sg13g2_buf_4`` on every input and 10 fF on every output.

Placement and ports
===================

The block is a 2:1 rectangle of 4,880.64 x 2,440.32 um. The partitions fill
the southern 1,811 um in source order from west to east, and the top logic
with the two screen SRAMs fills a band along the north edge. The south edge
carries no signal pin. Pins on the north edge are on Metal2, and pins on the
west and east edges on Metal3.

Each budget is the time outside the block, counted from the mean clock
arrival at the block's port registers. An input may arrive up to its budget
after that clock edge, and an output leaves the block with its budget still
to go before the next edge.

.. list-table::
   :header-rows: 1
   :widths: 34 8 28 10 20

   * - ports
     - edge
     - position (um)
     - clock
     - budget
   * - ``in_valid``, ``in_data``
     - west
     - y 1,840 to 2,411, source 0 lowest
     - clk
     - 3.8 ns in
   * - ``out_valid``, ``out_data``
     - east
     - y 2,065 to 2,186
     - clk
     - 3.4 ns out
   * - ``clk``, ``rst_n``
     - north
     - x 2,435.5 and 2,445.1
     -
     -
   * - ``epoch_tick``
     - north
     - x 3,025.9
     - clk
     - 4.3 ns in
   * - ``scan_en``, ``test_mode``
     - north
     - x 3,035.5 and 3,045.6
     -
     -
   * - ``pclk``, ``presetn``
     - north
     - x 683.5 and 688.3
     -
     -
   * - ``psel``, ``penable``, ``pwrite``, ``pprot``, ``pstrb``, ``paddr``
     - north
     - x 693 to 826
     - pclk
     - 9 ns in
   * - ``pwdata``
     - north
     - x 830 to 993
     - pclk
     - 9 ns in
   * - ``prdata``, ``pready``, ``pslverr``
     - north
     - x 998 to 1,171
     - pclk
     - 9 ns out
   * - ``scan_in`` and ``scan_out`` 0 to 3
     - north
     - x 390 to 411
     - clk
     - 10 ns
   * - ``scan_in`` and ``scan_out`` 4 to 7
     - north
     - x 1,562 to 1,582
     - clk
     - 10 ns
   * - ``scan_in`` and ``scan_out`` 8 to 11
     - north
     - x 3,318 to 3,339
     - clk
     - 10 ns
   * - ``scan_in`` and ``scan_out`` 12 to 15
     - north
     - x 4,295 to 4,315
     - clk
     - 10 ns
   * - ``scan_in`` and ``scan_out`` 16 to 19
     - north
     - x 3,055 to 3,124
     - clk
     - 10 ns
   * - ``scan_in`` and ``scan_out`` 20
     - north
     - x 1,220 to 1,225
     - pclk
     - 10 ns

The scan ports have their budget in the ``shift`` mode only. In the ``shift``
mode every other port also has 10 ns each way, against the 40 ns period.

``rst_n`` and ``presetn`` are asynchronous. Their paths inside the block are
bounded to 8.5 ns and have no hold check, so you need not time their
assertion. ``pprot`` is not read.

Clocks
======

``clk`` enters at the middle of the north edge. The block's clock tree is
built to reach every flop and SRAM, the partitions included, within 5.1 ns
and with a skew of at most 0.7 ns, to match the sample generator and the
receiver on the same clock. Balance your generator and receiver against the
mean arrival at the port registers below, which is also where the port
budgets count from.

.. list-table:: Clock arrival at the port registers
   :header-rows: 1
   :widths: 16 14 35 35

   * - clock
     - corner
     - mean arrival at the port registers
     - largest distance of a port register from the mean
   * - ``clk``
     - slow
     - |clk_slow_arrival|
     - |clk_slow_skew|
   * - ``clk``
     - fast
     - |clk_fast_arrival|
     - |clk_fast_skew|
   * - ``pclk``
     - slow
     - |pclk_slow_arrival|
     - |pclk_slow_skew|
   * - ``pclk``
     - fast
     - |pclk_fast_arrival|
     - |pclk_fast_skew|

The figures come from the top's sign-off of |clock_run|, with a
``sg13g2_buf_4`` driving each clock port and the 5% derates. Across every
``clk`` sink of the block the flat timing of |flat_run| gives an insertion of
at most |flat_slow_insertion| at slow and |flat_fast_insertion| at fast, with a
spread of |flat_slow_skew| at slow and |flat_fast_skew| at fast, from the earliest
early arrival to the latest late one, so with both 5% derates in it; both
meet the 0.7 ns target. The top's timing ECO balances its tree against the
partitions, so that the latest sink under every branch comes within one
buffer of the latest of all; each partition's own tree holds its flops and
SRAMs within about 0.18 ns of each other at slow, and the two derates on
about 3.5 ns of insertion add about 0.35 ns. Each level's sign-off measures
its own registers only and passes.

.. |clock_run| replace:: noumea_dle-route-6 with its ECO
.. |clk_slow_arrival| replace:: 3.410 ns
.. |clk_slow_skew| replace:: 0.152 ns
.. |clk_fast_arrival| replace:: 1.497 ns
.. |clk_fast_skew| replace:: 0.060 ns
.. |pclk_slow_arrival| replace:: 0.628 ns
.. |pclk_slow_skew| replace:: 0.008 ns
.. |pclk_fast_arrival| replace:: 0.265 ns
.. |pclk_fast_skew| replace:: 0.008 ns
.. |flat_run| replace:: noumea_dle-route-6 with its ECO, on each level's sign-off parasitics of the corner (maximum RC at slow, minimum RC at fast)
.. |flat_slow_insertion| replace:: 3.680 ns
.. |flat_fast_insertion| replace:: 1.662 ns
.. |flat_slow_skew| replace:: 0.624 ns
.. |flat_fast_skew| replace:: 0.308 ns

``pclk`` is asynchronous to ``clk`` and is not held to the insertion target.
Every path between the two clocks is bounded to 8.5 ns in the block's
constraints and passes a two-flop synchroniser. Do not time ``pclk`` against
``clk`` beyond that bound.

Supply
======

The block draws its supply from the chip's TopMetal2 at five VDD and VSS tap
pairs, at 10%, 50% and 90% of the width along the north edge and at 30% and
70% along the south edge. Each tap is a pair of landing pads on TopMetal1, VDD
to the west and VSS to the east, 10 um apart. The ten pads are the block's
only supply pins (``VDD_N10`` to ``VSS_S70``) and the analysis of the block
holds each of them at the nominal supply.

Each pad is 60 um wide and 86 um tall, drawn as three TopMetal1 strips of
26 um with 4 um splits, since TopMetal1 wider than 30 um needs a slit. The
north VDD pads lie on the VDD bar along the north edge and the north VSS pads
on the VSS bar inside it, so the VSS pads sit 94 um further south. The table
gives each pad's rectangle and the current that it carries.

======= ==================== ==================== ========== ===========
pad     x (um)               y (um)               mA         mA x 1.25
======= ==================== ==================== ========== ===========
VDD_N10 423.06 to 483.06     2,354.32 to 2,440.32 89.0       111.2
VSS_N10 493.06 to 553.06     2,260.32 to 2,346.32 92.2       115.3
VDD_N50 2,375.32 to 2,435.32 2,354.32 to 2,440.32 86.0       107.5
VSS_N50 2,445.32 to 2,505.32 2,260.32 to 2,346.32 95.8       119.7
VDD_N90 4,327.58 to 4,387.58 2,354.32 to 2,440.32 89.3       111.6
VSS_N90 4,397.58 to 4,457.58 2,260.32 to 2,346.32 89.4       111.8
VDD_S30 1,399.19 to 1,459.19 0.00 to 86.00        58.1       72.6
VSS_S30 1,469.19 to 1,529.19 0.00 to 86.00        58.3       72.8
VDD_S70 3,351.45 to 3,411.45 0.00 to 86.00        64.2       80.3
VSS_S70 3,421.45 to 3,481.45 0.00 to 86.00        50.8       63.5
======= ==================== ==================== ========== ===========

The currents are those of the top's sign-off analysis of |pad_run| at the
sustained workload (464.0 mW), printed by ``make handoff-pad-currents``, which
checks that each net's five pads carry the analysis' whole 386.7 mA within 1%
(386.5 mA on each net).
They rest on the sign-off's typical-corner power of one bench workload and are
estimates of the chip's current.

.. |pad_run| replace:: noumea_dle-route-6 with its ECO

The x positions of the pads are fixed by the tap positions. Take the pad
rectangles from the abstract of the release that you integrate.

What the chip provides
----------------------

The block draws nothing on TopMetal2 and its abstract has no TopMetal2 pin or
obstruction, so you can route TopMetal2 anywhere over it. TopMetal1 is
obstructed everywhere except on the ten pads, and you must land TopVia2 on
the pads alone. Each pad must take its current at 1.25 times the workload
within 70% of the technology's DC limits. Size every pad for the busiest
one, VSS_N50 at 119.7 mA. At 10 mA a TopVia2 cut and 16 mA/um of TopMetal2
this needs at least 18 TopVia2 cuts on each pad and at least 10.7 um of
TopMetal2 width into it. Both nets must reach every pad. A pad left open moves its current onto
the other pads of its net and voids the block's IR analysis.

The block's static drop is shared out as 1.25% for the top's grid and 0.35% in
a partition at the sustained workload, 2.0% together at 1.25 times. The drop in your TopMetal2 and
TopVia2 up to the pads is not part of these figures and counts against the
chip's own budget.

Antennas
========

The abstracts give for each signal pin the metal area behind it inside the
block (``ANTENNAPARTIALMETALAREA``), the gate area that it reaches
(``ANTENNAGATEAREA``) and the diode or driver diffusion on it
(``ANTENNADIFFAREA``). Run your antenna check on the block with these
figures. The kit's limit on a metal layer is a cumulative ratio of 200 to
the gate area without a diode. An input that reaches one small cell (0.11 um2
of gate) therefore takes only about 22 um2 of metal, counting the
block's own, before it needs a diode or a jump to a higher layer near the
pin. The table gives the state of the top's inputs in |antenna_run|.

==================================== ================ =========================
inputs                               gate area (um2)  diode
==================================== ================ =========================
``in_data``, ``in_valid``            0.11 to 0.73     ``in_data[97]``
``epoch_tick``                       0.21             none
``clk``                              2.90             none
``pclk``                             1.45             none
``rst_n``, ``presetn``, APB requests 0.18             ``paddr[13]``
``pprot``                            none             none, not connected inside
``scan_en``                          0.21             yes
``test_mode``                        0.31             none
``scan_in``                          0.18 to 0.31     chains 4 to 11
==================================== ================ =========================

.. |antenna_run| replace:: noumea_dle-route-3 with ECO 2, read from the abstract that ``make handoff`` writes (in ECO 3's abstract ``clk``, ``pclk`` and ``epoch_tick`` read the same; the other rows were not read again)

Inside the block the partition pins connect only to the top's own wires. Each
of the partition's 443 inputs has an ``sg13g2_antennanp`` diode at its pin,
and the partition's abstract carries the antenna areas of every signal pin, so
the top's antenna check sees what lies behind each pin. Each of the 223 nets
from a partition output to top gates also has a diode, beside its first top
gate, added by the top's timing ECO. Inside the partition, each SRAM input
whose net would reach a cumulative ratio above 200 with the SRAM pin's own
metal counted gets a diode beside its pin, added by the partition's ECO (two
inputs). A stricter run of the kit's antenna deck on the top's GDS
(``make antenna-strict``, on |antenna_strict_run|), which counts a diode only
where it sits on the net, reports four markers at ratios of 200.4 to 200.9,
none above the 220 that may stand against the limit of 200. The kit's own
deck passes every net.

.. |antenna_strict_run| replace:: noumea_dle-route-6 with its ECO, in the run of ``make signoff`` from a clean checkout of commit 56d4cfa

Modes and scan
==============

========== =========== ============= ========================================
mode       ``scan_en`` ``test_mode`` clocks
========== =========== ============= ========================================
``func``   0           0             ``clk`` 8.5106 ns, ``pclk`` 20 ns
``shift``  1           1             ``clk`` and ``pclk`` 40 ns (25 MHz)
========== =========== ============= ========================================

The block is fully scanned with 21 chains. Chain 4k+j on ``scan_in[4k+j]``
and ``scan_out[4k+j]`` is chain j of partition k (``u_source0`` to
``u_source3``). Chains 16 to 19 hold the top's own ``clk`` flops, and chain 20
holds the ``pclk`` flops of the APB port. No chain mixes clocks. The lengths
below are those of noumea_dle-route-4 and dle_source-route-6, from
``make scan-shift``, and scan insertion sets them anew in each build.

========================= ============ ==========
chains                    clock        flops
========================= ============ ==========
4k, 4k+1 and 4k+2         ``clk``      805 each
4k+3                      ``clk``      804 each
16 to 19                  ``clk``      1,076 each
20                        ``pclk``     97
========================= ============ ==========

To shift, hold ``scan_en`` and ``test_mode`` at 1 and ``rst_n`` and
``presetn`` at 1, and run ``clk`` and ``pclk`` at 25 MHz. ``test_mode``
replaces every reset synchroniser and every flop of the reset pipeline with
the reset port itself, so that no shifted value can reset a flop, and a reset
port held low resets the flops behind it. Data enters on the rising edge of
each chain's clock, and the first bit shifted in appears on ``scan_out``
after as many edges as the chain has flops. Shift for at least 1,076 cycles
to load or unload every chain. The clock gates are ``sg13g2_slgcp_1`` cells
whose test enable is ``scan_en``, so every gated register shifts.

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the APB side. Each is
asserted asynchronously and released through a two-flop synchroniser. Hold
each reset low for at least 160 ns (8 ``pclk`` and 18 ``clk`` cycles), alone
or together, with both clocks running. ``rst_n`` needs 63 ns to stop the
clock-crossing handshake from repeating a cut access, and ``presetn`` needs
97 ns to outlast an access that the ``clk`` side has already taken.

At power-up assert both resets together. You can release them in either
order. If r is the first ``clk`` edge at which the synchroniser samples
``rst_n`` high (r can move by one edge with the release's distance from it),
the block runs as follows.

================================================================= ==========
event                                                             after edge
================================================================= ==========
top's internal reset released                                     r+2
first edge at which the top takes ``in_valid`` and ``epoch_tick`` r+3
partitions' internal reset released                               r+4
``out_valid`` high, carrying the input of edge r+3                r+25
================================================================= ==========

Start ``clk`` before the first APB access. The ``clk`` domain is reset only
at a ``clk`` edge, so until ``clk`` has run, its running flag keeps its
power-up state, and an access can be refused or can wait with ``pready`` low
until ``clk`` starts. APB accesses are accepted from about 100 ns after
``rst_n`` rises. An access made before then completes with PSLVERR, so read
``ID`` until it returns 0x4E444C45. Then program the block in this order:

1. Write every screen entry that a pierce point can reach, if the screens
   are used. The SRAMs power up with unknown contents.
2. Write each source's shadow registers and ``CONTROL``.
3. Write 1 to ``COMMIT.ARM``. The next ``epoch_tick`` loads the set.

You can reset either domain alone. A ``rst_n`` pulse clears every register
and restarts the streams, and the screen memories keep their contents. Each
source's screen term is 0 until its first words after the release have been
read. An APB
access made during the pulse, or in flight when it starts, completes with
PSLVERR unless its acknowledge was already on its way. A ``presetn`` pulse
resets the APB port alone, and the streams continue.

Estimates
=========

The following figures rest on an abstract view or on a typical-only model and
are estimates.

* The top's sign-off times each partition by its Liberty view, so its slack
  leaves out the paths inside the partitions and its clock figures count only
  the top's own registers. The flat timing over both levels covers these, and
  the hand-off's read-back checks that the top's Liberty matches the top's
  sign-off at its ports.
* The Liberty views time a lumped load at each input, so the driver that you
  attach sees more capacitance than the wire that it drives. At the slow
  corner this makes the worst input path about 60 ps more pessimistic than
  the block's own analysis.
* The power, the IR drop and the pad currents use the SRAMs' typical-corner
  power, with the energy of the idle write cycles added to each two-port SRAM
  from the kit's typical figure, and each partition counts with the power of
  its own sign-off run.
