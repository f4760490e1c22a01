Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner (1.08 V, 125 C) in the func mode, with 5% derates, 0.25 ns setup
uncertainty, scan flops in place and an ideal clock, so every figure before
the clock tree rests on placement parasitics and is an estimate. Hold is at
the fast corner before the clock tree. Overflow is the global router's on the
placed database. Area is standard-cell area without the SRAMs or partitions.
Rows of routed runs give the sign-off's figures instead, on extracted
parasitics with the built tree, and their hold is the worst over both modes
and all three corners.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - dle_source-place-1
     - before b754962
     - global placement
     - not read
     - not read
     - not read
     - 2,453
     - not run
     - about 39,000
     - not read
   * - dle_source-place-2
     - b754962
     - detailed placement
     - +0.757
     - 0.00
     - -0.088
     - 0
     - not run
     - 39,446
     - 521,399
   * - dle_source-place-3
     - 3f1ea1e
     - detailed placement
     - +0.735
     - 0.00
     - not read
     - 0
     - not run
     - 42,499
     - 552,254
   * - noumea_dle-place-1
     - 7ab382a
     - placement, before repair
     - -4.40
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
   * - noumea_dle-place-4
     - f1d6e4f
     - placement and one repair
     - -1.04
     - -15.79
     - 0.00
     - not run
     - not run
     - 35,152
     - 575,179

   * - noumea_dle-place-5
     - 66f7ed5
     - placement and one repair
     - -0.412
     - -7.96
     - not read
     - 191,975
     - not run
     - 35,240
     - 570,897
   * - dle_source-route-1
     - e59df08
     - routed, GDS, signoff timing, layout, logic and decks
     - +0.250
     - 0.00
     - +0.067
     - 0
     - 0 (router), DRC deck clean
     - 43,958
     - not read
   * - dle_source-route-2
     - be5154e (working tree)
     - routed, GDS, whole sign-off
     - -0.020
     - -0.02
     - +0.013
     - 0
     - 0 (router), DRC deck clean
     - 44,325
     - 607,009
   * - dle_source-route-3
     - 1d0ff42
     - routed, GDS, whole sign-off
     - +0.754
     - 0.00
     - +0.003
     - 0
     - 0 (router), DRC deck clean
     - 44,423
     - 609,346
   * - dle_source-route-4
     - 63fb075
     - routed, GDS, whole sign-off (OPEN: clock slew)
     - +0.681
     - 0.00
     - +0.014
     - 0
     - 0 (router), DRC deck clean
     - 44,728
     - 614,129
   * - dle_source-route-5
     - 798cf57 (working tree)
     - routed, GDS, whole sign-off (PASS)
     - +0.576
     - 0.00
     - +0.134
     - 0
     - 0 (router), DRC deck clean
     - 45,400
     - 620,596
   * - noumea_dle-place-6
     - before be5154e
     - placement, global route
     - -0.091
     - -0.32
     - not read
     - 0
     - not run
     - 34,044
     - 542,230
   * - noumea_dle-route-1
     - 63fb075
     - routed, GDS, whole sign-off (FAIL)
     - -2.165
     - -894.4
     - -0.066
     - 0
     - 0 (router)
     - 34,942 (synthesis)
     - not read
   * - noumea_dle-route-2
     - 33bcdd0
     - routed, GDS, sign-off timing, electrical, structure, crossings, clocks
     - -0.468
     - -1.40
     - -0.127
     - 0
     - 0 (router)
     - not read
     - not read
   * - noumea_dle-grid
     - 8206e95
     - grid rebuilt on a copy of route-2, flat maps only
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 37,038 (route-2)
     - not read
   * - noumea_dle-route-3
     - dbf0a21
     - routed, GDS, sign-off timing, electrical, structure, crossings, clocks
     - -1.059
     - -93.38
     - -0.053 (shift, fast)
     - 0
     - 0 (router)
     - 37,196
     - 625,510
   * - noumea_dle-route-3, ECO
     - 2cdd603
     - ECO on the routed top, whole sign-off
     - +0.015
     - 0.00
     - -0.053 (shift, fast)
     - 0
     - 0 (sign-off)
     - 37,199
     - not read
   * - noumea_dle-route-3, ECO 2
     - 803a14e
     - second ECO on the routed top, whole and release sign-off (PASS)
     - +0.015
     - 0.00
     - +0.044 (shift, fast)
     - 0
     - 0 (sign-off)
     - 37,423
     - 626,942
   * - noumea_dle-route-3, ECO 3
     - 8354beb
     - third ECO, with the clock balance across the hierarchy; whole and release sign-off (PASS)
     - +0.173
     - 0.00
     - +0.022 (func and shift, fast)
     - 0
     - 0 (sign-off)
     - 37,468
     - 628,916
   * - dle_source tree trial
     - 46c1ac7 with the change of 07d9c58
     - routed and whole sign-off (FAIL), not taken then
     - +0.653
     - 0.00
     - -0.004 (func, fast)
     - 0
     - 0 (sign-off)
     - not read
     - not read
   * - dle_source-route-6 with its ECO
     - c0e9a5a
     - routed, ECO on the routed partition, whole sign-off (PASS)
     - +0.637
     - 0.00
     - +0.144 (func, fast)
     - 0
     - 0 (sign-off)
     - 45,443
     - 622,825
   * - noumea_dle-route-4, ECO round 1
     - c0e9a5a
     - top on dle_source-route-6, ECO's first round; its check failed (shift hold at the reset synchroniser)
     - +0.151
     - 0.00
     - -0.037 (shift, fast)
     - 0
     - 0 (router)
     - not read
     - not read
   * - noumea_dle-route-4, ECO rounds 1 and 2
     - f951418
     - second round on the first's result; whole sign-off (PASS), flat skew 0.634 ns
     - +0.151
     - 0.00
     - +0.047 (shift, fast)
     - 0
     - 0 (sign-off)
     - 37,373
     - 627,456
   * - dle_source-route-6, ECO with diodes at the SRAM clock pins
     - not committed
     - scratch trial: eight diodes; the strict deck's gate at 234.1 unchanged
     - not run
     - not run
     - +0.150 (fast, ECO's estimate)
     - 0
     - 0 (router)
     - not read
     - not read
   * - dle_source-route-6 with the ECO of 75ef1a7
     - 75ef1a7
     - ECO with diodes at two SRAM inputs; whole sign-off (PASS) in ``make signoff`` from a clean clone
     - +0.636
     - 0.00
     - +0.144 (func, fast)
     - 0
     - 0 (sign-off)
     - 45,445
     - 622,836
   * - noumea_dle-route-5
     - 75ef1a7
     - top flow and two-round ECO, identical to route-4's databases; whole sign-off (PASS), strict antenna count met
     - +0.151
     - 0.00
     - +0.047 (shift, fast)
     - 0
     - 0 (sign-off)
     - 37,373
     - 627,456
   * - noumea_dle-route-5 from an empty build/
     - 33eee14
     - ``make signoff THREADS=8`` in a clean clone from an empty build/: both levels' flows and ECOs identical to the run above, whole sign-off of each (PASS), every own check passing
     - +0.151
     - 0.00
     - +0.047 (shift, fast)
     - 0
     - 0 (sign-off)
     - 37,373
     - 627,456
   * - noumea_dle-route-6
     - 56d4cfa
     - stored screen words cleared at the core reset, derated partition views; top flow and one-round ECO from an empty build folder, then ``make signoff THREADS=8`` in a clean clone: whole sign-off of each level (PASS), every own check passing, flat timing on the sign-off's RC corners
     - +0.108
     - 0.00
     - +0.019 (shift, fast)
     - 0
     - 0 (sign-off)
     - 37,055
     - 625,034

The records below give the cause and the fix behind each change.

- dle_source-place.rst: the SRAM column, its pin channels and the partition's
  placed timing.
- noumea_dle-place.rst: the band, the interpolator fences and the top's
  placed timing.
- dle_source-route.rst: the partition's clock tree, routing and sign-off
  runs.
- noumea_dle-route.rst: the top's routing derates, its clock tree against the
  partitions' flops, and its first whole sign-off.
- noumea_dle-grid.rst: the grid rebuild that chose the revised power grid.
- noumea_dle-route-3.rst: the top on the revised grid, its timing ECO and its
  whole sign-off.
- noumea_dle-eco-2.rst: the second timing ECO (shift-mode hold, diodes on the
  partitions' output nets), the top's SIGNOFF PASS, and the own checks on it.
- noumea_dle-eco-3.rst: the third timing ECO, which balances the clock tree
  across the hierarchy, its SIGNOFF PASS, the own checks on it, and the flat
  skew that is left.
- dle_source-tree-trial.rst: a partition tree with leaf feeds past the SRAMs
  and leaf buffers for branch flops, routed and signed off, not taken then.
- dle_source-route-6.rst: that tree taken, with the partition's ECO stage on
  sign-off's extraction, and its SIGNOFF PASS.
- noumea_dle-route-4.rst: the top rebuilt on it, its timing ECO in two rounds,
  its SIGNOFF PASS, the flat skew met (0.634 ns at slow), and the strict
  antenna count that now fails.
- noumea_dle-route-5.rst: the strict antenna count's gate traced to an SRAM
  address input, the partition ECO's diodes at SRAM inputs, the first
  ``make signoff`` in a clean clone that ran to its end, and the
  ``make signoff`` from an empty build/ that repeated it.
- noumea_dle-route-6.rst: the stored screen words cleared at the core reset
  and the first slot after the release read, the partition views with their
  derated margins, flat timing on the sign-off's parasitics of each corner,
  and the ``make signoff`` that signed them off.
