dle_source tree trial: leaf feeds past the SRAMs and leaf buffers for branch flops
==================================================================================

A trial of the partition's clock tree, run in a scratch checkout from the
placed database of dle_source-route-5 (clock tree, routing, fill and GDS, then
a whole ``signoff run``), at 4 threads. It was not taken at first: the routed
trial missed the partition's sign-off by a few picoseconds at two SRAM inputs,
and the partition had no ECO stage to repair them on the routed database. It
was taken later together with such a stage, as dle_source-route-6
(runs/dle_source-route-6.rst).

Diagnosis
---------

Each clock sink of the routed route-5 partition was traced back through its
tree, at slow on the flow's own extraction. Its flops spread over 0.40 ns, and
both ends were a few dozen sinks:

- The 71 earliest flops (0.08 to 0.17 ns before the median, ring bank data
  registers among them) hang directly on a net of the level above the leaves,
  so they take their clock one buffer early.
- The latest flops (up to 0.25 ns after the median: ring taps, ``mu_line`` and
  Farrow registers just north of the fourth SRAM) sit on leaf buffers whose
  feed comes from a buffer south of that SRAM. Placement draws the 340 um feed
  straight across the SRAM; the router takes it round the SRAM's end, and the
  leaf's input slew of 0.23 to 0.29 ns doubles its delay. The tree hook's leaf
  move only re-fed leaves that it moved.

Change
------

In the tree hook (``flow/dle_source/cts.tcl``), a leaf whose feed crosses an
SRAM is fed from the nearest buffer of the level above whose wire crosses none
and that drives fewer than eight loads, when that buffer lies within twice the
present feed's reach. Flops on a branch net get a leaf buffer of their own at
the centre of their pins (73 flops, 56 buffers). A first version also gave the
SRAMs' clock pins such a buffer; the buffer landed in the channel between two
SRAMs and brought them in 0.23 ns after the median, so the SRAMs keep their
own two-level tree.

Result
------

Nominal clock arrival at the partition's flops and SRAMs at slow, from its
clock port, on the flow's own extraction, relative to the median:

.. list-table::
   :header-rows: 1

   * - tree
     - median
     - earliest
     - 1st percentile
     - 99th percentile
     - latest
   * - route-5
     - 1.979 ns
     - -0.167 ns
     - -0.127 ns
     - +0.205 ns
     - +0.229 ns
   * - trial, SRAMs with a leaf buffer
     - 1.974 ns
     - -0.048 ns
     - -0.046 ns
     - +0.109 ns
     - +0.232 ns
   * - trial, SRAMs on their own tree
     - 1.981 ns
     - -0.048 ns
     - -0.046 ns
     - +0.084 ns
     - +0.137 ns

The last trial's latest sinks are the SRAMs' clock pins, as in route-5. Its
whole sign-off run::

  SIGNOFF FAIL dle_source (not signed off): 27 passed; failed: slack, electrical
  fail hold/func/fast_1p32V_m40C: -0.003618 ns (at least 0), smp_data_q[13]$_DFF_P_/Q to u_ring.g_bank[3].u_ram.u_ram/A_DIN[13]
  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_ring.g_bank[3].u_ram.u_ram/B_ADDR[5] 0.606 ns (at most 0.5952)

Everything else passed, DRC, LVS, IR and mutants among it, with setup at
+0.653 ns (route-5: +0.576 ns) and 101.87 mW (route-5: 100.95 mW). Both misses
are at the fourth SRAM's inputs and appear only on the routed extraction; the
flow's repairs after the tree and after global routing work on estimated
parasitics. The trial was therefore not taken into the top.

With the top's clock balance of runs/noumea_dle-eco-3.rst, this tree would
give about 0.67 ns of flat skew at slow against 0.7. That figure is an
estimate: it places the trial's sink arrivals, from the flow's own
extraction, behind the partition pin arrivals of the top's ECO 3, and no top
was built on the trial.

Taken
-----

The partition's ECO stage (``make dle_source-eco``) now repairs such last
misses on sign-off's extraction of the routed database, and the tree went into
the flow with it: runs/dle_source-route-6.rst.
