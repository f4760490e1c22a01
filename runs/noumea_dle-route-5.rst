noumea_dle-route-5: diodes at the SRAM inputs, and make signoff from a clean checkout
=====================================================================================

This record covers the fix of the strict antenna count that route-4 left
open, and the first ``make signoff`` from a clean checkout that ran to its
end. Every figure here comes from the runs named.

Finding the marked gate
-----------------------

The strict deck marked two gates at a cumulative ratio of 234.1 (Metal1 to
Metal3) in the partition's cell, inside ``u_ring.g_bank[2]``'s SRAM, 41 um in
from its pin edge. Its report names no net. The marker's values give the
ratio by layer: 0.9 on Metal1, 56.9 on Metal2, 176.3 on Metal3, nothing on
Metal4 and no diode.

A first trial (scratch checkout, not committed) took the clock net for the
cause, since its pin lies nearest the marker's x: the partition's ECO put an
``sg13g2_antennanp`` beside each of the eight SRAM clock pins. The strict deck
on the partition's GDS after that ECO read the same gate at 234.075, to the
last digit, so the clock net was not the cause.

A connectivity trace with KLayout's netlist extraction on that GDS, from the
marked gate's poly up through contacts and vias, found the net: the SRAM's
own Metal2 from the gate to its ``B_ADDR[1]`` pin, then 176 um of Metal3 along
the pin edge, then Metal4 up to a Metal3 and Metal2 run to its driver. So the
driver joins the gate only on Metal4, and below Metal4 the gate sees the pin's
own Metal2 and the 176 um of Metal3 with no diffusion.

OpenROAD's ``check_antennas -verbose`` on that net reads a cumulative ratio of
177.64 up to Metal3, against the limit of 200, and passes it. The difference is
the SRAM pin's own metal: the SRAM's LEF gives ``B_ADDR[1]``
``ANTENNAPARTIALMETALAREA 11.0851`` on Metal2 over ``ANTENNAGATEAREA 0.20085``,
a ratio of 55.2, which OpenROAD's check leaves out and the strict deck counts
(177.6 + 55.2 = 232.8; the deck's 234.1 also counts Metal1 and the vias).

The fix
-------

The partition's ECO stage (commit 75ef1a7) now reads each SRAM pin's own
ratio from the SRAM's LEF, runs ``check_antennas -verbose`` on every routed
SRAM input, adds the pin's own ratio to each cumulative figure at a layer that
no driver or diode protects, and puts an ``sg13g2_antennanp`` beside the pin
of every input above the kit's limit of 200. On route-6 it checked 1,248 SRAM
inputs and found two::

  dle_source eco: u_ring.g_bank\[2\].u_ram.u_ram/B_ADDR[1] on net12101 reads 232.8 with its pin's own metal
  dle_source eco: u_ring.g_bank\[3\].u_ram.u_ram/B_ADDR[7] on net12108 reads 209.1 with its pin's own metal
  dle_source eco: 1248 SRAM inputs checked, 2 above the antenna limit

The second is the strict deck's marker at 210.3, which was allowed. The same
estimate on the ECO's result finds none above 200. The strict deck on the
partition's GDS after the ECO (scratch run) marks two gates, at 200.9, and
none above 220; before it, six, two of them at 234.1.

The ECO's record (``6_eco.rpt``)::

  Nets that missed slew or capacitance, given a strong driver: 1
  SRAM inputs given a diode against the strict antenna ratio: 2
  46 cells added, 1 resized, 92 nets routed again
      44 sg13g2_dlygate4sd3_1
       2 sg13g2_antennanp

The clean checkout's run
------------------------

A clean clone of b2725de, outside the project's folder, ran
``make dle_source-final`` from an empty build/ (43 minutes at four threads):
its routed partition has the same hash of ``6_final.odb`` as route-6's. The
clone was then moved to 75ef1a7, whose partition flow inputs are the same,
and ``make signoff THREADS=8`` ran there to its end in 9,999 s (2 h 47 min,
exit 0). It kept the routed partition by its stamp and rebuilt everything
after it, in the four phases of the new target::

  signoff: source_run exit 0, log build/signoff_logs/source_run.log
  signoff: top_flow exit 0, log build/signoff_logs/top_flow.log
  signoff: top_run exit 0, log build/signoff_logs/top_run.log
  signoff: top_checks exit 0, log build/signoff_logs/top_checks.log
  signoff: last_checks exit 0, log build/signoff_logs/last_checks.log
  signoff: dle_source PASS
  signoff: noumea_dle PASS

- The partition's ECO: the database above (the same hash of the ECO's
  ``6_final.odb`` as the scratch trial's). The whole sign-off with
  ``--record``::

    SIGNOFF PASS dle_source: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

  Setup +0.636 ns at slow (+0.637 ns before), hold +0.144 ns (func, fast),
  clock slew 25.8 ps at typical, clock skew 0.154 ns, drop 0.19%, 101.92 mW,
  45,445 placed cells (two more than route-6's ECO).
- The top's flow (78 minutes beside the partition's sign-off) gave databases
  identical to route-4's: the same hashes of ``3_place.odb``, ``4_cts.odb``,
  ``5_route.odb`` and ``6_final.odb``. The partition's new views differ from
  route-6's only in the area (by 0.25 um2) and in the clock tree path (by
  0.14 ps), which changed no decision of the top's flow. Its two-round ECO
  gave the same ``6_final.odb`` and ``6_final.v`` as route-4's, so the top's
  timing figures are route-4's. The whole sign-off with ``--record``::

    SIGNOFF PASS noumea_dle: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

  Setup +0.151 ns at slow, hold +0.047 ns (shift, fast), func hold +0.099 ns
  (fast), drop 0.91%, 463.48 mW, 37,373 placed cells, DRC and LVS clean.
- ``signoff run --release`` on the same build: dle_source SIGNOFF PASS (29
  passed), noumea_dle SIGNOFF PASS (30 passed).
- In the project's checkout, with build/ linked to this clone's build,
  ``signoff run --only lock`` passed at both levels, and the stamps kept every
  stage (``make FLOW_MAKE=false SIGNOFF=false dle_source-eco
  dle_source-final-views-current noumea_dle-final``).

Own checks in the same run:

- ``make antenna-strict`` on the top's GDS::

    antenna_strict: 6 gates marked, worst cumulative ratio 208.4, 0 above 220
    antenna_strict: pass

  Two of the six are in the partition's cell (200.9), four in the top
  (208.4 and 200.3).
- ``make flat-timing``: skew 0.634 ns at slow and 0.351 ns at fast,
  insertion 3.629 and 1.732 ns, func setup +0.467 ns (slow), func hold
  +0.096 ns (fast), shift hold +0.205 ns (slow) and +0.059 ns (fast); the
  partition alone, skew 0.382 ns at slow.
- ``make scan-shift`` (21 chains at the top, 4 in the partition) and
  ``make four-state`` (24 and 6 control outputs known after reset) pass on the
  ECOs' netlists; the floorplan checks pass.
- ``make ir-maps`` at 1.25 times: flat drop 1.243% on VDD and 1.121% on VSS
  against 2.0% (top 1.113% and 0.961%, partition 0.274% and 0.295%). The worst
  current density by layer, as a share of the allowance (70% of the
  technology LEF's DC limit):

  ============ ============== ============== ============== ==============
  layer        VDD partition  VDD top        VSS partition  VSS top
  ============ ============== ============== ============== ==============
  Metal1       53%            53%            52%            72%
  Metal4       38%            12%            36%            25%
  Metal5       63%            26%            64%            25%
  TopMetal1                   16%                           14%
  TopVia1                     23%                           18%
  Via1 to 3    8%             16%            10%            19%
  Via4         18%            16%            18%            19%
  ============ ============== ============== ============== ==============

  The worst, 72% on the top's Metal1 on VSS (0.505 mA/um against the
  allowance of 0.7 mA/um), is the same segment as in route-4, whose record and
  the README gave "at most 64%" from the partition's Metal5 alone and so
  understated it.
- ``make handoff``: 23 of 23 views read back. ``make handoff-pad-currents``:
  the pads carry 386.2 mA (VDD) and 386.3 mA (VSS) of the 385.8 mA that the
  analysis' 463.0 mW draws.
- Every self-test failed its bad input, as it must.

What this run did not show, ``make signoff`` itself starting from an empty
build/, the run below shows.

The run from an empty build/
----------------------------

A clean clone of 33eee14 outside the project's folder (its flow inputs are
those of 75ef1a7; the commits after it change records and documents only) ran
``make signoff THREADS=8`` from an empty build/. It started at 05:45:49 UTC
and ended at 08:40:41 UTC on 2026-12-25: 10,492 s (2 h 55 min), exit 0.
An earlier attempt from an empty build/ on aadae04 stopped in the
partition's detailed routing when the machine's session ended, and left no
figure. The last lines of the log::

  signoff: source_run exit 0, log build/signoff_logs/source_run.log
  signoff: top_flow exit 0, log build/signoff_logs/top_flow.log
  signoff: top_run exit 0, log build/signoff_logs/top_run.log
  signoff: top_checks exit 0, log build/signoff_logs/top_checks.log
  signoff: last_checks exit 0, log build/signoff_logs/last_checks.log
  signoff: dle_source PASS
  signoff: noumea_dle PASS

- Both levels' flows ran from nothing and gave the databases of the run
  above: the same MD5 of the partition's routed and ECO ``6_final.odb``, and
  of the top's routed and ECO ``6_final.odb`` and ECO ``6_final.v``.
- The whole sign-off of each level, with ``--record``::

    SIGNOFF PASS dle_source: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS noumea_dle: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

  Against the run above, each ``report.json`` differs only in run times,
  in the hashes of the synthesis netlists (their source attributes name the
  clone's folder) and of the GDS files (which hold their dates), and in the
  top's mutant draw. Every figure in it is the same: setup +0.151 ns and
  +0.636 ns at slow, hold +0.047 ns and +0.144 ns, 463.48 and 101.92 mW,
  drop 0.91% and 0.19%, 37,373 and 45,445 placed cells.
- The top's mutants: 27 of 30 and 19 of 20, as before, but with another
  survivor. Mutant 17 (``u_epoch_control.pierce_delay`` never reset),
  a survivor in the run above, was set aside this time by the sign-off's rule
  for mutants that change only a RAM's idle pins, unused reads, word order or
  scan mode, and redrawn. The sign-off's help says that this analysis may
  not finish on a large design, which leaves the mutant a survivor; the two
  runs differ in that. Its replacement, mutant 31
  (``u_plasma.tag3_valid`` never reset), survived. The specification's
  test plan does not argue it: the lost reset lets one slot read that is in
  flight when the core reset asserts update that source's stored screen
  word, and that word can reach the ports only if the screens are enabled
  again, at the first edge after the release, before the source's first new
  read. No test reaches that case; it is open.
- Own checks in the same run, with the figures of the run above: the strict
  antenna count (6 gates at 200.3 to 208.4, none above 220), flat timing
  (skew 0.634 ns at slow and 0.351 ns at fast, insertion 3.629 ns, func setup
  +0.467 ns, shift hold +0.205 ns at slow), scan shift and four-state at both
  levels, the floorplan checks, the flat maps (drop 1.243% on VDD and 1.121%
  on VSS), ``make handoff`` (23 passed, 0 failed), the pad currents (386.2 and
  386.3 mA of 385.8 mA), and every self-test, each failing its bad input.

The bench run ``reset_words``
-----------------------------

Mutant 31 loses the asynchronous reset of ``tag3_valid`` in the plasma
screen memory. The core reset asserts at a clock edge, so with the mutant
the flop holds its value for one more edge, and at the first edge inside
the reset the read still in flight is stored as source 0's plasma word
(``tag3_source`` itself still resets to 0). The stored words have no reset.
The run ``reset_words`` makes that visible:

- source 0's pierce point steps 64 entries a cycle, so that its reads
  alternate between entries 2 and 258;
- an aligned plasma write takes source 0's slot as it reads entry 2, and the
  top's reset falls four edges after it, so source 0 keeps a troposphere
  word from entry 2 and a plasma word from entry 258;
- the troposphere is turned on at edge r+12 of the release, the first that a
  write can reach, and DC samples are sent from the first edge that takes
  them.

The design keeps the screen phase at 0 until source 0's first read after the
release, as the model does. The mutant stores the in-flight read and shows a
phase of -9000 for two samples. On the sign-off's instrumented netlist built
with the new bench::

  (no mutant)            BENCH PASS
  +signoff_mutant=31     ERROR 40660.780 ns: index 3155: out_data fd45e4eb, model fe0cfa24 (I -699/-500 Q -6933/-1500)
                         BENCH FAIL

Whole ``signoff run``\ s of both levels with the new bench, on the build of
the run from an empty build/: dle_source SIGNOFF PASS (28 passed, bench 14 of
14, gatesim 22 of 22, mutants 29 of 30 and 18 of 20) and noumea_dle SIGNOFF
PASS (29 passed in 3,063 s, bench 15 of
15, gatesim 22 of 22, mutants 27 of 30 and 19 of 20, with mutant 17 a
survivor again, so mutant 31 was not drawn). The first attempt at the top's run was started beside the
partition's and failed LVS, because the top's LVS reads the partition's
sign-off report, which the partition's run had emptied; it was stopped and
run again after the partition's had ended, as ``make signoff`` orders them.

What this run found and did not fix: the stored words keep their pre-reset
contents, while the model clears them. The same stimulus with the cut write
aimed at a register, so that no screen access takes source 0's slot, makes
the design show -9000 for two samples where the model gives 0. That probe
was run by hand and is not among the bench runs. The run also depends on the
bench's fixed clock phases (margins of about 1 ns, found by simulation) and
does not cover the same lost reset in the troposphere memory.
