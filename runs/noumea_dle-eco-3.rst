noumea_dle-route-3 with ECO 3: the clock tree balanced across the hierarchy
==========================================================================

The routed top of noumea_dle-route-3 (built at dbf0a21) went through the timing
ECO stage (``make noumea_dle-eco``) once more, now with a clock balance ahead of
its repairs. The partition is dle_source-route-5, unchanged. This is the third
attempt at the flat skew, and the record also gives a trial of a new partition
tree that was routed and signed off but not taken (runs/dle_source-tree-trial.rst).
Every figure here comes from the runs named, at 4 threads.

Diagnosis
---------

``make flat-timing`` on ECO 2 read 1.063 ns of skew at slow. Grouping its
17,214 clock sinks by where they sit (nominal arrival, the late arrival taken
back by its 5% derate) showed that the top's own tree spread more than a
partition's::

  group       sinks   nominal min   median    max
  top          4306     3.028       3.300    3.517
  u_source0    3227     2.769       2.928    3.146
  u_source1    3227     2.913       3.072    3.290

The top's flops came in clusters a whole buffer apart: the shadow bank behind
``g_bank[0]``'s clock gate at 3.03 ns, a group at 3.16 ns, the bulk at 3.22 to
3.39 ns, ``g_bank[1]``'s bank at 3.45 ns, and the screen SRAMs at 3.52 ns.
The four partitions sat 0.2 to 0.37 ns before the top's median, and up to 0.15 ns
apart among themselves. The tree builder's hook had aimed the band's flops at
the middle of the partitions' view, but it can only add delay, and the band
already came in later than that target, so it added three buffers and left
the rest.

Fix
---

The ECO stage now walks the routed clock network from ``clk`` on sign-off's
extraction, before its repairs. Each node (a clock buffer's or a clock gate's
input, a screen SRAM's clock pin, a partition's clock pin) gets as many
``sg13g2_buf_16`` in front of it as bring the latest sink below it up to the
latest sink of all, in steps of 0.115 ns at slow, less the steps already put
above it. A partition's latest sink is its pin's arrival plus the latest clock
tree path of its view. Because the routing of the new clock nets took back
slack in a trial of the same stage (0.08 ns of setup at the shadow banks'
write data and 0.055 ns of hold at fast), the setup and hold margins of the
stage's repairs went from 0.05 to 0.1 ns. The ECO's record (``6_eco.rpt``)::

  Clock sinks aligned on the latest, 3.615 ns at slow, by 43 buffers at 30 nodes
  Clock node u_source0/clk          latest sink 3.120 ns, 4 buffers
  Clock node u_source2/clk          latest sink 3.353 ns, 2 buffers
  Clock node clkbuf_1_1_0_clk_regs/A latest sink 3.396 ns, 1 buffers

The stage took 8.5 minutes and added 278 cells (43 clock buffers, 3 shift-mode
delay cells, 221 diodes and the repairs' buffers).

Result
------

Sign-off's extraction of the result, each mode and corner in a session of its
own (the ECO stage's check)::

  noumea_dle eco check: func slow   setup  -1.059 ->   0.173 ns, better
  noumea_dle eco check: func fast   hold   -0.002 ->   0.022 ns, better
  noumea_dle eco check: shift fast  hold   -0.053 ->   0.022 ns, better
  noumea_dle eco check: func typ    hold    0.023 ->   0.079 ns, better

``make flat-timing`` on the result:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 2
     - ECO 3
   * - skew at slow (limit 0.7 ns)
     - 1.063 ns
     - 0.849 ns
   * - skew at fast
     - 0.412 ns
     - 0.494 ns
   * - insertion at slow (limit 5.1 ns)
     - 3.693 ns
     - 3.760 ns
   * - setup, func, slow
     - +0.404 ns
     - +0.614 ns
   * - hold, func, fast
     - +0.054 ns
     - +0.009 ns
   * - hold, shift, fast
     - +0.026 ns
     - +0.009 ns

The top's sinks now lie at 3.29 to 3.58 ns nominal (1st to 99th percentile
3.40 to 3.55 ns), and each partition's latest flop within 0.05 to 0.14 ns of
the top's latest. What is left is the partition's own spread: its flops run
over 0.38 ns nominal (3.10 to 3.48 ns in ``u_source0``), and the two 5% derates
on some 3.5 ns of insertion add about 0.35 ns. The earliest early arrival is
``u_source1/u_ring.valid_a[0]`` (2.911 ns), the latest late arrival a screen
interpolator flop, ``u_plasma.word[42]`` (3.760 ns).

``signoff run signoff/noumea_dle.toml`` on the result, the whole run with
``--record`` (56 minutes on 4 threads), which renewed runs/signoff.csv, and the
release run (17 minutes, beside the own checks)::

  SIGNOFF PASS noumea_dle: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS noumea_dle: 31 passed; not applicable: frozen, rebuilt, faults

Figures of the whole run against ECO 2's: setup +0.173 ns (was +0.015 ns; the
worst path is still the epoch control's shadow-write gating into
``g_bank[3]``), hold +0.022 ns (func and shift, fast; was +0.044 ns), port
register skew 0.197 ns (shift, slow), clock slew 108.7 ps at typical, drop
0.90% on VDD at the workload, power 459.71 mW (was 458.82 mW), 37,468 placed
cells, DRC and LVS clean, mutants 27 of 30 and 19 of 20.

Own checks on the result: ``make antenna-strict`` ten markers at 200.7 to
215.8, none above 220; ``make scan-shift-top`` 21 chains shift and
``make four-state-top`` 24 control outputs known after reset, on the ECO's
netlist; ``make ir-maps`` flat drop at 1.25 times 1.233% VDD and 1.112% VSS
against 2.0%, current density at most 63% of the allowance (partition Metal5) and Metal1 at most 56%;
``make handoff`` 23 read-back checks pass; ``make handoff-pad-currents`` each
net's pads carry 383.1 of 383.3 mA, the busiest VSS_N50 at 118.7 mA at 1.25
times.

Open
----

Flat skew at slow, 0.849 ns against 0.7, after three attempts (route-2
0.784 ns before the grid's redesign, route-3 with ECO 2 1.063 ns, this ECO
0.849 ns). The partition's tree is now the larger part. The trial tree of
runs/dle_source-tree-trial.rst brings a partition's own spread from 0.42 ns to
0.19 ns; with this run's partition pin arrivals it would give about 0.67 ns, an
estimate that puts the trial partition's sink arrivals (from the flow's own
extraction) behind this run's pins, not a run. That trial missed the
partition's sign-off by 3.6 ps of hold and 11 ps of slew at two SRAM inputs,
which a scripted ECO stage for the partition, like the top's, would repair on
the routed database; the partition has no such stage yet.
