dle_source clock tree and routing
=================================

The partition was taken from its placed database (dle_source-place-3) through
clock tree, global and detailed routing, fill and GDS, then through sign-off
by groups. Commands: ``make dle_source-final`` and
``signoff run signoff/dle_source.toml --only timing,layout,logic`` and
``--only decks``. The bench, mutants, gate simulation, lock and project groups
were left out of this run.

==============================  ===================  =====================  =======
stage                           setup WNS, slow      hold, fast             time
==============================  ===================  =====================  =======
clock tree, before repair       +0.621 ns            -0.393 ns (SRAM B_ADDR) 55 s
clock tree, after repair        +0.621 ns            +0.080 ns              (same)
global route                    +0.229 ns            +0.085 ns              3 min
detailed route                                                              22 min
final, extracted                +0.311 ns            +0.080 ns              2 min
==============================  ===================  =====================  =======

Global routing had no overflow, detailed routing ended with no markers after
one antenna pass, and the tree has 1,135 clock buffers and inverters. At the
slow corner the flops' clock arrives between 1.889 and 2.431 ns and the SRAMs'
at 1.91 ns, so the SRAMs are not clocked early: the tree matched them to
their capture flops with 12 delay buffers.

Sign-off lines::

  FAIL  electrical   9 of 19 items passed, 130 s
  PASS  slack        30 of 30 items passed, 130 s
  FAIL  clocks       8 of 10 items passed, 216 s
  PASS  ir           2 of 2 items passed, 399 s
  figures: ... power_mw=98.23 period_ns=8.5106 setup_slack_ns=0.2504 hold_slack_ns=0.016214 ...
  SIGNOFF FAIL dle_source (not signed off): 18 passed; failed: clocks, electrical; ...

The decks run passed DRC (3 of 3 items) and LVS (10 of 10, SRAMs as black
boxes). Static drop at the workload's power was 0.17% on VDD and 0.34% on VSS
against the partition's 0.5%; the 1.25 times margin is not yet applied.

Cause of the two failures
-------------------------

Both sit on the SRAM interface nets in the pin channels. Repair sized them
with estimated wires, and with extracted parasitics 32 pins exceed their slew
limit (worst ``u_ring.read_addr[23]``, 3.40 ns against 2.51) and 17 their
capacitance limit (worst 431 fF against 300). Six clock pins of the
read-address registers exceed 150 ps at typical (worst 213.6 ps). The next run
repairs those nets with a slew and capacitance margin after the tree and at
global route, buffers each read-data pin beside its SRAM, and limits the
clock leaf wiring. Hold in the shift mode is thin (+0.016 ns).

Wider partition (runs 2 and 3)
------------------------------

The partition was widened to 1,200.00 x 1,799.28 um, so that the top's band
grows from 347 to 616 um (*Noumea-DLE design review*, row D1), and taken from
synthesis to GDS twice with ``make dle_source-final``, then through a whole
``signoff run signoff/dle_source.toml``.

Run 2 kept the read-data capture flops where global placement left them, on
average 119 um from their DOUT pins. Four wire buffers then sat on the SRAM
read path, the only setup miss::

  FAIL  slack  setup/func/slow_1p08V_125C: -0.020342 ns, u_ring.g_bank[3].u_ram.u_ram/B_DOUT[15]
        to u_ring.bank_data_q[111]$_DFF_P_/D
  fail capacitance/func/slow_1p08V_125C: u_ring.g_bank[3].u_ram.u_ram/B_DOUT[11] 114.8 fF (at most 64)
  fail slew/func/slow_1p08V_125C: 9 pins over; worst u_ring.g_bank[0].u_ram.u_ram/A_DIN[11] 0.6332 ns (at most 0.5952)

Its gate-level simulation also failed from one random start of three: the
top's shadow banks, whose clock gate was shut while ``rst_n`` was already low
at power-up, never saw a reset edge. The gate now opens during reset (RTL
change in commit be5154e), and the same check passes 20 of 20 runs.

Run 3 (commit 1d0ff42) moves each capture flop two rows out from its SRAM,
centred under its pin, before the chains are stitched, and repairs slew and
capacitance with half of each limit in hand, after placement, after the tree
and at global route.

==============================  ==============  ==============
figure                          run 2           run 3
==============================  ==============  ==============
setup, func, slow (ns)          -0.020          +0.754
hold, worst mode and corner     +0.013          +0.003 (shift, fast, ``scan_in[1]``)
electrical items failing        10 of 20        0 of 20
clock pins over 150 ps (typ)    3               8
clock latency, mean, slow (ns)  1.938           1.948
clock skew (ns)                 0.418           0.398
power at the workload (mW)      100.21          100.98
static drop (signoff, ir)       0.30%           0.38%
gate-level simulation           2 of 20 pass    20 of 20 pass
cell area (um2)                 607,009         609,346
==============================  ==============  ==============

Run 3 leaves one open item, the clock slew at the capture flops: the tree
builder hangs some rows of capture flops on a leaf buffer placed off the row,
and the leaf wire gives their clock pins up to 245 ps at typical. The next
run moves such leaf buffers to the centre of their sinks after the tree,
which brought the worst pin from 483 ps to 164 ps at the slow corner in a
trial on run 3's tree.

Tree blockages, chain ends, input diodes and views (run 5)
----------------------------------------------------------

Run 4 left two capture-flop clock pins over the typical slew limit::

  fail slew/func/typ_1p20V_25C: 178.07 ps (at most 150), u_ring.bank_data_q[78]$_DFF_P_/CLK; 2 of 3219 pins over

Their leaf buffer sat at the top edge of bank 3, 295 um from its two flops in
the channel below it, and the router took the leaf wire round the east end of
the bank (about 1.3 mm, 210 fF). The placement estimate drew the wire
straight across at 56 ps, so the move of slow leaves after the tree missed it.
The cause is in the tree builder. It merges touching blockages and keeps only
the bounding box of each merged shape, and the west corridor touched all four
SRAMs, so the tree saw one box over the whole column, channels included
(``CTS-0201 1 blockages``). Every buffer meant for a channel was pushed out to
the column's edges, 38 leaves ended more than 40 um from their flops, and
legalisation moved cells up to 240 um. The tree now sees one box for each run
of SRAMs with no rows between them, the corridor taken in beside it
(``CTS-0201 3 blockages``), and the corridor is restored after the tree. The
leaf move after the tree now also takes any leaf more than the cluster
diameter from its flops and feeds it from a nearby buffer whose wire crosses
no SRAM.

The chains ended on the last flop whose name showed a synchronous clear, but
synthesis names a register ``$_SDFF_`` whatever drives the clear, and the ring
buffer's taps clear on a data valid. Chains now end on a flop whose D input is
constant, or whose reset pin is active, with ``rst_n`` held low through the
test-mode bypass (542 flops). The chains end on ``u_ring.write_index[1]`` and
``u_phase.diff1[48]``, ``[10]`` and ``[0]``.

Every input pin has an ``sg13g2_antennanp`` at its pin (443 diodes, placed
before global routing), and the abstract gives each signal pin its antenna
areas on the pin's layer, read back with the kit's technology LEF.

The final views are written on the SPEF of ``signoff run --only parasitics``
(75 s), one corner a session. A first routed run of this kind kept the hold
margin at 0.08 ns and missed hold at one SRAM data input::

  fail hold/func/fast_1p32V_m40C: -0.024701 ns (at least 0), smp_data_q[15]$_DFF_P_/Q to u_ring.g_bank[3].u_ram.u_ram/A_DIN[15]

Global routing had repaired that path to +0.081 ns. Run 5 repairs hold with
0.15 ns in hand (605 hold buffers after the tree, against 59) and passes every
check: ``SIGNOFF PASS dle_source: 29 passed``.

==============================  ==================  ==================
figure                          run 4               run 5
==============================  ==================  ==================
setup, func, slow (ns)          +0.681              +0.576
hold, worst mode and corner     +0.014              +0.134 (func, fast)
clock slew, worst at typ (ps)   178.1               131.2
clock latency, mean, slow (ns)  1.920               1.931
clock skew (ns)                 0.323               0.401
view clock tree path, slow      1.393 rise          1.945 rise
latest arrival, slow (ns)       1.826 rise          1.945 rise
power at the workload (mW)      101.03              100.95
static drop (signoff, ir)       0.23%               0.19%
cell area (um2)                 614,129             620,596
==============================  ==================  ==================

The view and the measured arrival agree to 1 ps at every corner, and the
check fails on the run 4 view (1.393 ns against 1.826 ns measured) and on a
view 0.2 ns short (``make dle_source-final-views-selftest``). The latest
arrivals are Farrow flops on leaves 240 to 242, whose level-7 buffer stands
across an SRAM from them, and the worst clock slew is now
``u_ring.bank_data_q[123]``, on a level-7 net across an SRAM. Neither is moved
yet. ``make scan-shift-source`` and ``make four-state-source`` pass on the
final netlist. The top has not been rebuilt against these views.
