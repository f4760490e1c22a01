noumea_dle-route-6: screen words cleared at the core reset, derated partition views, flat timing at the sign-off's RC corners
=========================================================================================================================

This record covers three changes that were laid out together, and the
``make signoff`` that signed them off. Every figure here comes from the runs
named.

Screen words from before a core reset
-------------------------------------

After a core reset alone, each screen memory kept every source's stored word
and entry index from before the reset, because those registers had no reset
and loaded only on a slot read. The SRAM enable also followed the running
flag, which rises only at the first edge after the release (r+3), so the slot
of source 0 at that edge read nothing and its first word arrived at r+10
instead of r+6. With the troposphere turned on at r+12, the earliest edge
that an APB access can reach, the unit that serves source 0 used the stale
word at r+9, and the output carried a screen phase of about -9100 x 2^-16 turn
for two samples (0x4B59A63F where 0x730A1655 was due).

The fix (3366567) clears the stored words and entries with the core reset and
drives the SRAM enable from the released core reset, so the first slot reads
as every later one does. The reference model had the same lost slot and is
corrected with it (07e9c6e). Clearing the words alone is not enough: the two
samples then read 0x75300000, without entry 0's word.

The bench run ``reset_words`` now gives entry 0 a word in both screens,
releases ``rst_n`` about 2 ns before a ``clk`` edge r chosen from the clock
edges that the bench sees, checks that ``pclk`` rises 0.5 to 2 ns after edge
r+3, and starts the ``CONTROL`` write just after that edge, so that it
executes at r+12 whatever the clocks' start phases (16ea229). The generator
checks that the same write one edge later changes the compared samples. On
the RTL before the fix the run fails at edges r+28 and r+29::

  ERROR 40720.350 ns: index 3155: out_data fa3df6c5, model f7f3fb0f (I -1475/-2061 Q -2363/-1265)
  ERROR 40728.860 ns: index 3156: out_data 017ef597, model ff34f9e1 (I 382/-204 Q -2665/-1567)
  BENCH FAIL

It fails at each of nine start phases of ``pclk`` from 0 to 18.8 ns, and the
fixed RTL passes at each (scratch runs, not part of the bench). With
``PSI_COUNT`` = 2 the cleared words themselves never reach a port: removing
their reset from the fixed RTL still passes every bench run, so only the
enable half of the fix is held by a test.

Two mutants of the top can no longer show at a port: ``screen_phase`` never
reset, which the first valid interpolation after the release overwrites
before any partition output is valid, and a screen memory's third read tag
never reset, whose stale store is overwritten by source 0's first read before
the screens can be turned on. The specification's test plan answers both.

Partition views with their derates
----------------------------------

OpenSTA's model writer sets the derates aside while it builds a model, so the
setup and hold values at the partition's 440 inputs in its Liberty views were
nominal, and the top's flow, ECO and sign-off judged those inputs without the
5% on-chip variation. The measurement that the top's hand-off Liberty already
made now rewrites the partition's views too (c7eea3c): all 1,760 values at
the 440 inputs at each corner. Against nominal views of the placed
partition at slow, a setup value moves from 0.404 to 0.408 ns and a hold
value from -0.325 to -0.322 ns; with the routed clock tree (1.821 ns at slow,
0.854 ns at fast) the early clock derate adds about 0.09 ns of setup
requirement at slow and 0.045 ns of hold requirement at fast.

Flat timing at the sign-off's RC corners
----------------------------------------

The flat runs read one SPEF a level, extracted with the platform's nominal RC
rules, at both corners. They now read each level's sign-off SPEF of the
corner being timed, maximum RC at slow and minimum RC at fast (a29549b), and
the check of the whole block runs after the top's sign-off. The kit's RC
rules are nominal only, and the sign-off's maximum and minimum RC scale their
capacitance by 1.12 and 0.88, as its note says. On the partition
alone the flat run now gives the sign-off's own setup slack to the
picosecond (+0.636 ns) and a skew of 0.396 ns at slow (0.382 ns on the
nominal SPEF in route-5).

The runs
--------

Everything was rebuilt in a build folder that started empty, at the flow
inputs of 3366567 and the view script of c7eea3c:

- The partition's flow (``make dle_source-eco``, 51 minutes with its ECO):
  the ECO added 46 cells and resized one, as in route-6, and its figures are
  route-6's (setup +0.653 ns at slow, hold +0.150 ns at fast on its own
  check). The views were then written with their derated margins, with
  clock tree paths of 1.821, 1.193 and 0.854 ns, as before.
- The top's flow (52 minutes) and its ECO (13 minutes), one round:

  ============================ ============ ============
  top, sign-off extraction     before ECO   after ECO
  ============================ ============ ============
  func setup, slow             -0.386 ns    +0.149 ns
  func hold, fast              +0.021 ns    +0.049 ns
  shift hold, fast             -0.036 ns    +0.019 ns
  setup endpoints that miss    5            0
  ============================ ============ ============

  The ECO aligned the clock sinks on the latest, 3.513 ns at slow, with 57
  buffers at 44 nodes, put delay cells in front of three shift-mode hold
  misses and a diode on 223 nets from a partition to top gates, and added
  347 cells in all.

Then ``make signoff THREADS=8`` ran in a clean clone of 56d4cfa, whose flow
inputs are the same, with build/ linked to that build folder. It kept both
levels' flows and the partition's ECO by their stamps, wrote the views again
(the same content), ran the top's ECO again (the same figures), and ran
every sign-off and own check.

The whole sign-off of each level, with ``--record``::

  SIGNOFF PASS dle_source: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS noumea_dle: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

================================== ===================== =====================
figure                             route-5 (release 1.4) route-6
================================== ===================== =====================
top setup, slow                    +0.151 ns             +0.108 ns
top hold, worst (shift, fast)      +0.047 ns             +0.019 ns
top func hold, fast                +0.099 ns             +0.049 ns
top power with its partitions      463.48 mW             463.83 mW
top placed cells                   37,373                37,055
top mutants                        27 of 30, 19 of 20    26 of 30, 19 of 20
partition setup and hold           +0.636, +0.144 ns     +0.636, +0.144 ns
flat skew, slow                    0.634 ns (nominal RC) 0.624 ns (maximum RC)
flat skew, fast                    0.351 ns (nominal RC) 0.308 ns (minimum RC)
flat insertion, slow and fast      3.629, 1.732 ns       3.680, 1.662 ns
flat func setup, slow              +0.467 ns             +0.108 ns
flat hold, fast (func, shift)      +0.096, +0.059 ns     +0.049, +0.016 ns
strict antenna markers             6, at most 208.4      4, at most 200.9
================================== ===================== =====================

The top's worst setup path now runs from the register bridge's bank select
(``u_reg_bridge.sel_bank[1]``) to its response register
(``u_reg_bridge.resp_data[6]``), +0.108 ns. The flat run on the sign-off's
parasitics gives the same worst setup slack as the top's sign-off, where the
run on nominal parasitics had given +0.467 ns against 0.151 ns. The top's
mutant survivors are 17, 20, 23, 30 and 101, all argued in the test plan;
20 (``screen_phase`` never reset) is new with this change, and the score
sits at its bar of 26 of 30.

Own checks in the same run:

- ``make flat-timing`` at both corners and both modes, as in the table; the
  partition alone, setup +0.636 ns and skew 0.396 ns at slow.
- ``make antenna-strict``: four gates at 200.4 and 200.9, none above 220.
- ``make scan-shift`` (21 chains at the top, 4 in the partition) and
  ``make four-state`` (24 and 6 control outputs known after reset) on the
  ECOs' netlists, and the floorplan checks.
- ``make ir-maps`` at 1.25 times: flat drop 1.242% on VDD and 1.120% on VSS
  against 2.0% (top 1.112% and 0.961%, partition 0.273% and 0.295%). The
  worst current density is 64% of the allowance, on the partition's Metal5
  on VSS; the top's own layers reach 60%, on Metal1 on VSS.
- ``make handoff``: 23 of 23 views read back, the top's Liberty written with
  the measurement that the partition's views now share. ``make
  handoff-pad-currents``: the pads carry 386.5 mA on each net of the 386.7 mA
  that the analysis' 464.0 mW draws; the busiest pad is VSS_N50, 119.7 mA at
  1.25 times.
- Every self-test failed its bad input, as it must, the flat timing's among
  them on the sign-off's slow SPEF.

The run took 6,520 s (1 h 49 min) and ended with::

  signoff: last_checks exit 0, log build/signoff_logs/last_checks.log
  signoff: dle_source PASS
  signoff: noumea_dle PASS

``signoff run --release`` of each level on the same build, from the
project's checkout at 93c1c1b with its own output folders, compared the
renewed runs/signoff.csv as well::

  SIGNOFF PASS dle_source: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS noumea_dle: 31 passed; not applicable: frozen, rebuilt, faults

What was not run: ``make signoff`` from an empty build/ on this commit (the
flows were built from an empty folder in the steps above, and the clean
clone's run kept them by their stamps).

The screen slope bound
----------------------

``make screen-bound`` (tests/screen_bound.py) finds, for each pierce rate,
the largest combined screen slope for which the cycle model stays within
0.5 mrad of the reference model between any two sources, on a screen whose
slope turns at every entry and on a sine of two periods, with
``PLASMA_WEIGHT`` of 0, 0.5 and 1.0; the bisection's result is checked at
sixteen evenly spaced slopes below it, since the rounding makes the error
grow unevenly. Its table, at 2^15 for example 72 for any screen and 364 for
the sine, is the specification's. The sine screens of the example with a
combined slope of 784 give 0.815 mrad at 2^15. The run on the model before
and after its first-slot fix gave the same table.
