noumea_dle-route-4: the top on the route-6 partition, and the flat skew met
==========================================================================

The top was taken from synthesis to GDS by ``make noumea_dle-final`` at commit
c0e9a5a, on the views and GDS of dle_source-route-6 with its ECO
(runs/dle_source-route-6.rst), whose views give its clock tree paths as 1.637
to 1.821 ns at slow (1.54 to 1.95 ns for route-5). It took 66 minutes on four
threads. Global routing ended with no overflow (Metal3 at 28.5%) and detailed
routing with no violations. This is the fourth attempt at the flat skew, and
the first that meets it. Every figure here comes from the runs named.

Clock tree
----------

The tree builder's hook, against the new views::

  noumea_dle: partition clock pins at 1.431 ns, band flops aimed at 3.159 ns and screen SRAMs at 3.068 ns
  noumea_dle: 3 delay buffers in the clock tree
  noumea_dle: clock at slow flops        4304 pins, insertion 3.068 to 3.465 ns, mean 3.245, spread 0.397 ns
  noumea_dle: clock at slow srams           2 pins, insertion 3.441 to 3.460 ns, mean 3.450, spread 0.020 ns

Timing ECO in rounds
--------------------

Sign-off's timing of the routed top, before the ECO, missed setup at slow by
1.547 ns over 153 endpoints (the band's paths, as in route-3) and shift-mode
hold at fast by 0.027 ns at one scan data input. The ECO stage
(``make noumea_dle-eco``) ran its first round as in ECO 3: 35 clock buffers at
22 nodes aligned every branch on the latest sink (3.516 ns at slow), 222
diodes, one shift-mode delay cell and 42 repair cells; 299 cells added, 9
resized. Its check, each mode and corner in a session of its own on sign-off's
extraction of the result, then failed::

  noumea_dle eco check: shift fast  hold   -0.027 ->  -0.037 ns, WORSE
  noumea_dle eco check: shift fast hold misses at u_core_reset_sync.meta$_DFF_PN0_/RESET_B, which met before
  noumea_dle eco check: shift fast hold misses at u_core_reset_sync.sync_q$_DFF_PN0_/RESET_B, which met before

The clock balance had delayed the core reset synchroniser's clock. In the
shift mode ``rst_n`` is a plain input, and its hold at the synchroniser's reset
pins is timed; in the func mode it is not (the resets carry a hold false
path), so the round's func-mode repair could not see it, and the shift misses
that the round reads are found before it. The stage now runs in rounds
(commit 33057f5): a round whose check finds timing worse than before the ECO
is followed by one on its result, which reads that round's shift-mode misses,
at most three rounds. A first second round walked the tree again and rounded
52 more leaves up by one buffer, since the routed balance left them just past
the rounding threshold; it was stopped, and only the first round balances now
(commit f951418). The second round added 26 delay cells (the two at the reset
pins and 24 from the hold repair's 0.1 ns margin) and no clock buffer.

The first round was run by the stage of c0e9a5a, whose first round is the same
as f951418's; its files were given the round's names, and the second round
was run by the command that the stage of f951418 runs. A clean clone of
c0e9a5a, moved to f951418, then ran ``make noumea_dle-eco`` whole on its own
rebuilt top (whose routed database was identical to this one): both rounds
ran, and the result's ``6_final.odb`` and ``6_final.v`` are identical to
these.

The stage's check after the second round, against the figures from before
the ECO::

  noumea_dle eco check: func slow   setup  -1.547 ->   0.151 ns, better
  noumea_dle eco check: func fast   hold    0.016 ->   0.099 ns, better
  noumea_dle eco check: func typ    hold    0.028 ->   0.165 ns, better
  noumea_dle eco check: shift fast  hold   -0.027 ->   0.047 ns, better
  noumea_dle eco: round 2 leaves no timing worse than before the ECO

Flat timing
-----------

``make flat-timing`` on the result (both modes, slow and fast):

.. list-table::
   :header-rows: 1

   * - figure
     - route-3, ECO 3
     - route-4, ECO rounds 1 and 2
   * - skew at slow (limit 0.7 ns)
     - 0.849 ns
     - 0.634 ns
   * - skew at fast
     - 0.494 ns
     - 0.351 ns
   * - insertion at slow (limit 5.1 ns)
     - 3.760 ns
     - 3.629 ns
   * - insertion at fast
     - 1.851 ns
     - 1.732 ns
   * - setup, func, slow
     - +0.614 ns
     - +0.467 ns
   * - hold, func, fast
     - +0.009 ns
     - +0.096 ns
   * - hold, shift, fast
     - +0.009 ns
     - +0.059 ns

At slow the earliest early arrival is ``u_source1/mu_line[55]`` (2.995 ns)
and the latest late arrival a band flop, ``g_bank[1].u_pierce.rate[13]``
(3.629 ns); the late arrivals run from 3.310 to 3.629 ns. At fast the ends are
``u_input_stage.west_valid[1]`` (1.381 ns) and ``u_source3``'s first SRAM
(1.732 ns).

Sign-off
--------

``signoff run signoff/noumea_dle.toml`` on the result, the whole run with
``--record`` (60 minutes at 8 threads) in a scratch checkout of f951418 (the
lock is compared only in the project's checkout, where ``--only lock`` was
run on its own)::

  SIGNOFF PASS noumea_dle: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Figures against route-3 with ECO 3: setup +0.151 ns at slow (was +0.173 ns;
the worst path is still the epoch control's shadow-write gating, now into
``g_bank[2]``), hold +0.047 ns (shift, fast, ``rst_n`` to
``core_reset_q``; was +0.022 ns), port register skew 0.159 ns (slow), clock
slew 95.6 ps at typical (was 108.7 ps), drop 0.91% on VDD and 0.77% on VSS at
the workload, power 463.48 mW (55.81 mW of the top's own and 4 x 101.92 mW),
37,373 placed cells, DRC and LVS clean, mutants 27 of 30 and 19 of 20.

Own checks on the result: ``make scan-shift`` (21 chains at the top, 4 in the
partition) and ``make four-state`` (24 and 6 control outputs known after
reset) pass on the ECO's netlists; ``make ir-maps`` gives a flat drop at 1.25
times of 1.243% on VDD and 1.121% on VSS against 2.0% (top 1.136% and 0.961%,
partition 0.177% and 0.243% by level), current density at most 64% of the
allowance (partition Metal5) and Metal1 at most 53% (corrected in
runs/noumea_dle-route-5.rst: the same maps give 72% on the top's Metal1 on
VSS, which this line left out; still within the allowance); ``make handoff`` reads
back 23 of 23 views; ``make handoff-pad-currents`` finds each net's pads
carrying 386.2 and 386.3 mA of the 385.8 mA that the analysis' 463.0 mW
draws, the busiest VSS_N50 at 119.6 mA at 1.25 times; the floorplan checks
and every self-test pass.

``make antenna-strict`` fails: of its ten markers, two gates stand at a
cumulative ratio of 234.1 against the 220 that the project allows (route-3:
ten at most 215.8). The deck reports its markers in the coordinates of the
cell that holds them: both lie in the partition's cell, so in every copy,
inside ``u_ring.g_bank[2]``'s SRAM 41 um in from its pin edge, within 0.9 um
of the x of its ``B_CLK``, ``B_MEN`` and ``B_BIST_MEN`` pins (the clock net
runs 135 um and ``B_MEN``'s 61 um, neither with a diode; which pin it is was
not settled). The same deck on the partition's GDS alone, in a scratch run,
gives six markers, the same two among them at 234.1. The kit's deck, which
sign-off runs, passes them at both levels. The partition's new tree moved its routing, and its ECO
puts no diode at the SRAMs' inputs; a diode beside each SRAM input whose
net the strict deck marks is the next partition change, and any partition
change means a new top. It is open.
