dle_source-route-6: leaf feeds past the SRAMs, and the partition's ECO stage
============================================================================

The partition tree of runs/dle_source-tree-trial.rst, taken into the flow
(commit 07d9c58), with a new scripted ECO stage after routing
(``make dle_source-eco``, commit c0e9a5a) that repairs the routed partition's
last misses on sign-off's own extraction. The placement is route-5's: the
tree's hook is first read at the clock tree step, so the placed database of
the same inputs is the same. Every figure here comes from the runs named, at
4 threads for the flow and the ECO and 8 for sign-off.

Why an ECO stage
----------------

The trial tree's whole sign-off failed by 3.6 ps of hold at fast and 11 ps of
slew at the fourth SRAM's inputs, both on nets that the router takes round the
SRAM's end. The flow repairs after the tree and after global routing, on
estimated wires, and already holds 0.15 ns of hold and half the slew limit in
hand there; the misses appear only once the routed wires are extracted. The
stage reads the routed partition (variant base), sign-off's extraction of it
(``signoff run --only parasitics``) and the functional constraints at all
three corners, and then:

- drives each net that misses slew or capacitance from the strongest cell of
  its driver's kind (a buffer or inverter) or from a strong buffer beside any
  other driver. A first version called ``repair_design`` instead; that times
  on estimated wires (EST-0027), buffered 47 nets that sign-off passes with 25
  buffers, and left the one net that misses;
- repairs setup with 0.05 ns and hold with the flow's 0.15 ns in hand;
- legalises only the new and resized cells, routes again only the nets whose
  pins changed, repairs antennas, and puts the fill back.

It writes the result as the flow's eco variant, which sign-off, the views,
the simulations, the maps, the hand-off and the top read. It runs only when
the routed partition, its script or the constraints change (a stamp, as the
flows have).

Run
---

The ECO's record (``6_eco.rpt``), 6.5 minutes::

  Nets that missed slew or capacitance, given a strong driver: 1
  44 cells added, 1 resized, 90 nets routed again
      44 sg13g2_dlygate4sd3_1
  Routing and antennas: no violations
  slow setup   0.653 ->   0.653 ns, hold   0.067 ->   0.346 ns
  typ  setup   2.645 ->   2.645 ns, hold   0.023 ->   0.223 ns
  fast setup   3.790 ->   3.790 ns, hold  -0.004 ->   0.150 ns
  Slew and capacitance misses: 1 and 0 -> 0 and 0

The net that missed slew is ``u_ring.g_bank[3].u_ram.u_ram/B_ADDR[5]``'s,
driven by an ``sg13g2_buf_4`` 290 um north of the SRAM's pin edge with
0.24 pF of routed wire; the ECO made it an ``sg13g2_buf_16``. Its whole
sign-off run, at the project's limits (the lock is compared only in the
project's checkout)::

  SIGNOFF PASS dle_source: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

==============================  ==================  ==================
figure                          route-5             route-6 with ECO
==============================  ==================  ==================
setup, func, slow (ns)          +0.576              +0.637
hold, worst mode and corner     +0.134 (func, fast) +0.144 (func, fast)
clock slew, worst at typ (ps)   131.2               25.8
clock latency, mean, slow (ns)  1.931               1.907
clock skew, sign-off (ns)       0.401               0.154
port register skew, slow (ns)   0.163               0.051
view clock tree path, slow      1.945 rise          1.821 rise
power at the workload (mW)      100.95              101.92
static drop (signoff, ir)       0.19%               0.19%
placed cells                    45,400              45,443
cell area (um2)                 620,596             622,825
==============================  ==================  ==================

DRC (18 minutes) and LVS are clean, and mutants, gate simulation, crossings
and equivalence pass as before. The views of the result agree with the
arrivals that each corner's session measures to under 1 ps (slow 1.821 ns
rise, typ 1.193 ns, fast 0.854 ns), each view written in a session with its
corner alone. The earliest view clock tree path at slow is 1.637 ns, so the
partition's flops and SRAMs now lie within 0.18 ns of each other at slow,
nominal, from its clock pin (0.42 ns in route-5).
