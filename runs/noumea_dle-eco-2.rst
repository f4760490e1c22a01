noumea_dle-route-3 with ECO 2: shift-mode hold, partition-output diodes and the top's sign-off
================================================================================================

The routed top of noumea_dle-route-3 (built at dbf0a21) went through the
revised timing ECO stage (``make noumea_dle-eco``) at commit 803a14e. The
first ECO (2cdd603, recorded in noumea_dle-route-3.rst) left two items: hold
in the shift mode, which its func-mode session did not see, and ten gates
above ratio 220 in the strict antenna count. This record gives the second ECO,
the whole sign-off and the release run of its result, and the own checks on it.
Every figure here comes from the runs named, at 4 threads.

Diagnosis
---------

The sign-off extraction of the routed top, timed in the shift mode in a session
of its own for each corner (the ECO stage's check before the repair), gave::

  noumea_dle eco check: shift fast  hold  worst slack  -0.053 ns, tns  -0.121 ns, 4 endpoints miss
  noumea_dle eco check: shift typ   hold  worst slack  -0.009 ns, tns  -0.009 ns, 1 endpoints miss

The four pins are the scan data input of
``g_interp[1].u_interp.plasma_value2[14]`` (head of chain 19, from
``scan_in[19]``), the two reset pins of the core reset synchroniser
(``rst_n`` reaches them directly in the shift mode, where ``test_mode``
bypasses the synchroniser), and ``u_tropo.u_ram.u_ram/A_ADDR[2]``. The func
mode times none of the first three for hold: ``scan_in`` is false there and
``rst_n`` keeps only its 8.5 ns bound.

The gates that the strict antenna deck marked above 220 (worst 728.9) are the
inputs of the north output buffers of five ``scan_out`` ports
(``output2470`` to ``output2475``), each fed by a partition's ``scan_out`` pin
over about 2 mm of wire. The route-3 record called them the north pins'
inputs; they are the top's gates that a partition drives. The kit's deck takes
the partition's driver as the wire's protection although only a higher metal
joins it to the gate, and no diode sat on these nets.

Fix
---

The ECO session now reads the shift mode's hold misses found before it. A pin
that the func mode does not time for hold gets a ``sg13g2_dlygate4sd3_1`` in
front of it while its func setup slack is at least 1 ns or untimed; a pin that
the func mode times is left to the func hold repair, and the check after the
ECO times both modes at every corner. The session also puts one
``sg13g2_antennanp`` on each net from a partition output to top gates, beside
the first of them (the route that ``signoff help closing`` gives for a
hardened block's outputs). Its record (``6_eco.rpt``)::

  Shift-mode hold misses before the ECO: 4
  Top gates driven by a partition: 224
  Delay cells for the shift mode's hold: 3
  Diodes at top gates driven by a partition: 221
  234 cells added, 3 resized, 256 nets routed again
  Routing and antennas: no violations

``A_ADDR[2]`` was left to the func hold repair (func hold slack 0.249 ns at
that pin after it). The ECO took 8 minutes, most of it in detailed routing.

Result
------

Sign-off's extraction of the result, each mode and corner in a session of its
own (the ECO stage's check after the repair)::

  noumea_dle eco check: func slow   setup  -1.059 ->   0.015 ns, better
  noumea_dle eco check: func fast   hold   -0.002 ->   0.051 ns, better
  noumea_dle eco check: shift fast  hold   -0.053 ->   0.044 ns, better
  noumea_dle eco check: shift typ   hold   -0.009 ->   0.076 ns, better

``signoff run signoff/noumea_dle.toml --release`` on the result, started at
803a14e (23 minutes on 4 threads)::

  SIGNOFF PASS noumea_dle: 31 passed; not applicable: frozen, rebuilt, faults

The whole run with ``--record`` at the same commit (55 minutes on 4 threads,
beside the release run), which renewed runs/signoff.csv::

  SIGNOFF PASS noumea_dle: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures of the release run: setup +0.015 ns (func, slow), hold +0.044 ns
(shift, fast), clock slew 108.7 ps at typical, port-register skew 0.199 ns
(func, slow), drop 0.90% on VDD at the workload against 1.25%, power
458.82 mW, DRC and LVS clean, 37,423 placed cells, mutants 27 of 30 and 19 of
20.

Own checks on the result
------------------------

- ``make flat-timing``: setup +0.404 ns (func, slow), hold +0.054 ns (func,
  fast), shift hold +0.072 ns at slow and +0.026 ns at fast, insertion
  3.693 ns at slow and 1.699 ns at fast; skew 1.063 ns at slow fails against
  0.7 (0.412 ns at fast passes). The 21 chain-head scan inputs that the func
  mode leaves unconstrained are accepted now only where the flop's scan enable
  is 0 in the mode and every startpoint is a ``scan_in`` port; the check's
  self-test fails on constraints without output delays. The run before this
  change stopped on ``all_fanin``, which ``sta`` lacks (``get_fanin`` is its
  name), and counted as a failure.
- ``make antenna-strict`` (27 minutes): ten markers at ratios 200.7 to 215.8,
  none above 220; the ten above 220 are gone.
- ``make scan-shift-top``, ``make four-state-top`` on the ECO's netlist: 21
  chains shift, 24 control outputs known after reset.
- ``make ir-maps``: flat drop at 1.25 times 1.230% VDD and 1.112% VSS against
  2.0%, unchanged by the ECO.
- ``make handoff-pad-currents``: the pads of each net carry 382.3 mA of the
  382.5 mA that 459.00 mW at 1.2 V draws, the busiest pad VSS_N50 at 94.8 mA
  (118.4 mA at 1.25 times). The 299 mA a net of the route-3 record was the
  script's error: it took only the first of a pad's three strips as the pad.
  Taking the whole pad also fails, since the bar that runs through each pad
  carries current on its way to the other pads, so the script now sums the
  current out of the analysis' feed box in each pad and checks the total.

Open
----

Flat skew at slow, 1.063 ns against 0.7. The spread runs from the earliest
early arrival at a partition flop (``u_source0``, 2.630 ns) to the latest late
arrival at a screen SRAM's clock (3.693 ns). Each partition's own tree spreads
its flops by 0.40 ns (its sign-off's clock skew, 0.401 ns), and at the
partition's flops alone the two 5% derates add 0.28 ns, so a partition by
itself reads 0.67 ns in this measure. Taking the screen SRAMs' clocks from an
earlier point of the trunk, the route-3 record's proposal, would leave the
partition's own 0.67 ns plus the 0.16 ns between partitions. Most of a
partition's flops lie within 0.15 ns of each other; its extremes are a few
ring flops near the clock pin (early) and Farrow flops (late). Over the whole
die the 1st to 99th percentile of the sinks runs from 2.747 ns (early) to
3.641 ns (late), and 1,113 sinks, the top's shadow banks and the screen SRAMs
among them, arrive later than 3.5 ns. Closing it needs
a partition tree of about half its present spread and a new top tree; both are
layout runs that were not made.
