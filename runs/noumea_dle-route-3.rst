noumea_dle-route-3: the revised grid, the timing ECO and the whole sign-off
==========================================================================

The top was taken from synthesis to GDS by ``make noumea_dle-final`` at commit
dbf0a21, with the revised grid, the screen-enable copies in the RTL and the
rebuilt partition (dle_source-route-5, whose views give its clock tree paths
as 1.54 to 1.95 ns at slow). It took 63 minutes on four threads. Global
routing ended with no overflow (Metal3 at 28%) and detailed routing with no
violations.

Floorplan check on the way
--------------------------

A placement and tree of the new floorplan in a work area first missed setup by
16 ns in the interpolators. The interpolator fences still reached the core's
top edge, above the last row now that the rows under the north bars are gone,
so they held a third less row area than they were sized for and the placer
spread their cells. Fenced to the rows below the bars (commit 651962c), the
same stages gave +0.158 ns after the tree.

Clock tree
----------

The tree builder took the partitions' internal latency from their views, and
the hook after it needed three delay buffers, against up to 20 a branch before::

  noumea_dle: partition clock pins at 1.437 ns, band flops aimed at 3.182 ns and screen SRAMs at 2.981 ns
  noumea_dle: 3 delay buffers in the clock tree
  noumea_dle: clock at slow flops        4304 pins, insertion 3.144 to 3.643 ns, mean 3.397, spread 0.499 ns
  noumea_dle: clock at slow srams           2 pins, insertion 3.531 to 3.566 ns, mean 3.549, spread 0.035 ns

The hook can only delay a branch. The builder put the screen SRAMs at
3.55 ns, later than their 2.98 ns aim, and flat timing finds them the latest
sinks, which sets the flat skew (below).

Timing and the ECO
------------------

Sign-off's timing of the routed top (``--only parasitics,slack,electrical,
clocks,structure,crossings``) missed setup at slow by 1.059 ns over 148
endpoints, all from the epoch control's ``pierce_load[0]`` through the shadow
banks' write-busy gating into their ``wdata_q`` registers, a net that crosses
the band on ``sg13g2_buf_1`` fanout buffers with slews near 1.2 ns. Global
routing's repair had judged it on estimated wires.

The scripted ECO (``make noumea_dle-eco``) read sign-off's own extraction,
repaired setup and hold in the func mode, and routed the touched nets. Sign-off's
extraction of the result then gave::

  noumea_dle eco check: func slow   setup worst slack   0.015 ns, tns   0.000 ns, 0 endpoints miss
  noumea_dle eco check: func fast   hold  worst slack   0.051 ns, tns   0.000 ns, 0 endpoints miss
  noumea_dle eco check: shift fast  hold  worst slack  -0.053 ns, tns  -0.120 ns, 3 endpoints miss

It added ten cells. The three shift-mode misses are hold at scan flops of the
top's chain 19 fed from ``scan_in[19]``, which the ECO does not see, since it
repairs against the func constraints with the scan enable free.

Power grid
----------

Flat maps at 1.25 times on the routed top before the ECO (``make ir-maps``,
with the sign-off's instance power, every instance listed)::

  ir_maps: pass drop/VDD,top (13.21 mV, 1.101% against 1.5625%, at the feed of u_source0 at 1000.0800 461.7100)
  ir_maps: pass drop/VDD,partition (3.24 mV, 0.270% against 0.4375%, at u_source1/_79390_ at 1967.6630 510.6560, fed at 5.98 mV from 1960.0800 503.2900)
  ir_maps: pass drop/VSS,top (11.44 mV, 0.953% against 1.5625%, at the feed of u_source3 at 4060.0800 108.2800)

.. list-table:: Worst figures at 1.25 times, flat
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - limit
   * - drop, whole
     - 1.230%
     - 1.112%
     - 2.0%
   * - drop in the top
     - 1.101%
     - 0.953%
     - 1.5625%
   * - drop in a partition
     - 0.270%
     - 0.296%
     - 0.4375%
   * - Metal1 (partition / top)
     - 53% / 50%
     - 55% / 56%
     - 100% of the allowance
   * - Metal4 (partition / top)
     - 37% / 12%
     - 36% / 24%
     - 100%
   * - Metal5 (partition / top)
     - 62% / 26%
     - 63% / 25%
     - 100%
   * - TopMetal1
     - 16%
     - 14%
     - 100%
   * - TopVia1
     - 23%
     - 18%
     - 100%
   * - Via1 to Via4 (worst)
     - 17%
     - 18%
     - 100%

The top-level maps, which take each partition's current in at a few nodes of
its pins, read 400% at one pin's end of ``u_source1``; flat, that Metal5
carries 62%. The top-level run therefore reports density and the flat run
judges it.

Whole sign-off
--------------

``signoff run signoff/noumea_dle.toml`` on the ECO's result (commit 2cdd603's
configuration, 55 minutes on six threads) ended::

  SIGNOFF FAIL noumea_dle (not signed off): 26 passed; failed: ir, drc, levels; open: slack; not applicable: frozen, rebuilt, faults, record

The run read the pending rows as they stood when it started, which still
listed route-1's drop, slit markers and stale partition verdict. Each of the
three failures is only that row left with nothing to cover::

  fail pending/*: nothing fails under the pending row noumea_dle:drc: remove the row

DRC found no marker (density is not checked by it), LVS, antenna, grid,
routing, clocks, electrical, power, mutants and the rest pass. With the rows
renewed, ``--only ir,levels`` passes both: drop 0.90% on VDD and 0.76% on VSS
at the workload against 1.25%, and the partition's verdict (dle_source-route-5,
PASS) holds for the same GDS and RTL. The whole run was not repeated.

Slack stays open on the shift mode's hold at three scan flops of chain 19,
-0.053 ns at fast and -0.009 ns at typical; func setup is +0.015 ns and func
hold +0.097 ns at slow and +0.051 ns at fast.

Power at the workload is 458.81 mW: the top's own cells and SRAMs 55.00 mW in
its instance table, and each partition at its own run's 100.95 mW, which
includes the 3.73 mW that the partition's limits add to each of its four
two-port SRAMs for their idle write cycles (55.00 + 4 x 100.95 = 458.80).

Flat timing
-----------

``make flat-timing`` on the ECO's result gave setup +0.408 ns at slow and hold
+0.055 ns at fast in the func mode (-0.442 ns of setup before the ECO), hold
-0.168 ns at slow and -0.075 ns at fast in the shift mode at scan inputs, insertion 3.693 ns at slow and 1.697 ns at fast, and skew 1.063 ns
at slow (0.411 ns at fast). The skew runs from the earliest early arrival at a
partition flop (2.63 ns) to the latest late arrival at ``u_tropo``'s clock pin
(3.69 ns). Taking the screen SRAMs' clocks from an earlier point of the trunk
is the fix, and needs a new tree. In the func mode the script also counts 21
chain-head scan inputs (SCD pins fed from ``scan_in``) as unconstrained.

The strict antenna count (``make antenna-strict``, 27 minutes) marked 20
gates, ten of them above ratio 220 (worst 728.9) in the band's top row, at the
inputs of the north pins, whose Metal4 wires cross the rows removed under the
bars with no diode on them.
