# Noumea-DLE

Noumea-DLE is the delay and phase emulator block of a deep-space network test set. It presents a station receiver with up to four spacecraft in one antenna beam: each of four 32-bit sample streams (16-bit I and Q, one sample per cycle) gets its own residual differential delay of 0 to 16 us and its own carrier phase, both following cubic polynomials stepped every sample, and the four are summed into one composite stream. It is built in IHP SG13G2 at 117.5 MHz as four hardened `dle_source` partitions (ring buffer over four two-port SRAMs, delay and phase accumulators, cubic Farrow interpolator, phase rotator) under the top level `noumea_dle` (shadow registers with an epoch commit, two phase-screen SRAMs and their interpolators, the combiner and an APB4 register file).

![noumea_dle-route-5 as routed, before its ECO (the same routed database as route-4): four partitions along the south edge, the band with the screen SRAMs along the north](runs/noumea_dle_routed.png)

The documents are in doc/: the specification (doc/specification.rst), the ports and registers (doc/interface.rst), the design review table (doc/design_review.rst) and integration notes (doc/integration.rst). The runs that decided something are recorded in runs/.

## Status

Both levels sign off, and every own check passes, in one `make signoff THREADS=8` from an empty build/ in a clean clone of commit 33eee14 outside the project's folder (10,492 s, exit 0; its flow inputs are those of 75ef1a7, and the commits after 75ef1a7 change records and documents only). That run rebuilt the databases, figures and checks of the earlier `make signoff` on 75ef1a7 (release 1.4 below), whose build/ held the partition's routed database made just before: the same hashes of both levels' routed and ECO databases, and the same figures, except for one mutant of the top (below). The figures below come from both runs. Commit 4cec759 then added the bench run `reset_words` (test and bench files only), and whole `signoff run`s of both levels with the new bench, on that run's build, gave SIGNOFF PASS again with the same figures (dle_source 28 passed, noumea_dle 29 passed). The partition, dle_source-route-6 with the ECO stage of 75ef1a7 (which now also puts a diode at each SRAM input that the strict antenna deck would mark), ends SIGNOFF PASS in the run's whole `signoff run` with `--record` (28 passed) and in `signoff run --release` (29 passed). The top, noumea_dle-route-5, whose flow and two-round timing ECO rebuilt databases identical to route-4's (the same hashes of the routed and the ECO's 6_final.odb and of the ECO's netlist), ends SIGNOFF PASS in its whole run with `--record` (29 passed) and in `signoff run --release` (30 passed). The strict antenna count, which failed on route-4, now passes: six gates marked at 200.3 to 208.4, none above the 220 allowed. The lock is not compared outside the project's folder; `signoff run --only lock` in the project's checkout covers it. The top is timed with the partition's Liberty views; the flat rows come from `make flat-timing`, which links the partition's netlist and parasitics under each instance. Unless a row says otherwise, figures are those of this run (record runs/noumea_dle-route-5.rst; the partition's flow is described in runs/dle_source-route-6.rst and the top's in runs/noumea_dle-route-4.rst).

| target | limit | measured | run |
|---|---|---|---|
| composite samples per cycle, sustained run | at least 1.0 | 1.0 | bench `workload` |
| latency at zero delay, identical for all four sources | at most 24 cycles | 23, all four equal | bench `latency` |
| phase between any two sources against the reference model | at most 0.5 mrad | 0.2588 mrad | bench `phase` |
| coverage, lines and branches | at least 90% | top 99.6% and 98.7%, partition 99.2% and 98.7% | signoff coverage |
| top mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 in every run. The survivors 17, 23, 30 and 101 are argued in the specification's test plan. When the sign-off's equivalence analysis finishes in time, it sets mutant 17 aside and draws mutant 31 (`u_plasma.tag3_valid` never reset) instead, as in the run from an empty build/; the run `reset_words` now catches 31 on the sign-off's instrumented netlist. The sign-off run with the new bench left 17 a survivor, so it did not draw 31 | signoff mutants, noumea_dle-route-5 |
| partition mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants, dle_source-route-6 with its ECO |
| partition setup at slow, 5% OCV | slack at least 0 | +0.636 ns (+0.637 ns before the SRAM input diodes) | signoff slack, dle_source-route-6 with its ECO |
| partition hold, every mode and corner | slack at least 0 | +0.144 ns (func, fast; -0.004 ns before its ECO) | signoff slack, dle_source-route-6 with its ECO |
| partition clock | slew at most 150 ps at typical | 25.8 ps (131.2 ps in route-5); skew 0.154 ns, port register skew 0.051 ns at slow | signoff clocks, dle_source-route-6 with its ECO |
| top setup at slow, on the partition's views | slack at least 0 | +0.151 ns (-1.547 ns before the ECO) | signoff slack, noumea_dle-route-5 |
| top hold, every mode and corner | slack at least 0 | +0.047 ns (shift, fast; -0.027 ns before the ECO), func +0.099 ns (fast) | signoff slack, noumea_dle-route-5 |
| flat setup and hold, slow and fast, both modes | slack at least 0 | func: setup +0.467 ns (slow), hold +0.096 ns (fast); shift: hold +0.205 ns (slow), +0.059 ns (fast) | `make flat-timing`, noumea_dle-route-5 |
| clock insertion to every flop and SRAM, flat | at most 5.1 ns | 3.629 ns slow, 1.732 ns fast | `make flat-timing`, noumea_dle-route-5 |
| clock skew, flat, earliest early to latest late arrival | within 0.7 ns | 0.634 ns slow (0.849 ns with route-3 and ECO 3), 0.351 ns fast | `make flat-timing`, noumea_dle-route-5 |
| partition static drop at the workload | 0.35% | 0.19% | signoff ir, dle_source-route-6 with its ECO |
| top static drop at the workload, from the ten pads | 1.25% | 0.91% VDD, 0.77% VSS | signoff ir, noumea_dle-route-5 |
| static drop at 1.25 times, flat, both levels added | 2.0% | 1.243% VDD, 1.121% VSS; top 1.113% / 0.961% (1.5625%), partition 0.274% / 0.295% (0.4375%) | `make ir-maps`, noumea_dle-route-5 |
| supply current density at 1.25 times, flat | under 70% of the DC limits | at most 72% of that allowance (the top's Metal1 on VSS, 0.505 mA/um); partition Metal5 at most 64%; the earlier "at most 64%" left out the top's Metal1 | `make ir-maps`, noumea_dle-route-5 |
| pad current at 1.25 times, busiest pad | | 119.6 mA (VSS_N50); the pads carry 386.2 mA (VDD) and 386.3 mA (VSS) of the 385.8 mA that the analysis' 463.0 mW draws | `make handoff-pad-currents`, noumea_dle-route-5 |
| DRC and LVS, partition | clean | clean | signoff drc, lvs, dle_source-route-6 with its ECO |
| DRC and LVS, top | clean | clean (DRC: no marker; density is not checked) | signoff drc, lvs, noumea_dle-route-5 |
| antennas, strict deck on the top's GDS | no gate above ratio 220 | 6 markers at 200.3 to 208.4, none above 220 (route-4: two at 234.1, inside a partition SRAM) | `make antenna-strict`, noumea_dle-route-5 |
| outline | 2:1, die area goals | 4,880.64 x 2,440.32 um (11.91 mm2 of 11.92), partition 1,200.00 x 1,799.28 um (2.159 mm2 of 2.160) | `make check-floorplan-top`, signoff goals |
| partition utilization at the start | 53% | 53.1% | `make check-floorplan-source` |
| channels between partitions | at most 25 um | 20.16 um | `make check-floorplan-top` |
| scan chains, shift simulation on the final netlists | every chain shifts | 21 chains at the top, 4 in the partition, all pass | `make scan-shift`, on both ECOs' netlists |
| control outputs after reset, four-state simulation | none unknown | 24 at the top and 6 in the partition, all known after reset | `make four-state`, on both ECOs' netlists |
| power at the sustained workload | | partition 101.92 mW each, top 463.48 mW (55.81 mW of its own cells and SRAMs and 4 x 101.92 mW) with its partitions | signoff power |
| cells | 81,000 planned | 37,373 placed in the top and 45,445 in each partition (169,511 logic cells over all levels) | signoff placement |

`PSI_COUNT` is 2, the value whose top cell count came nearest the planned 13,000. The plan's cell counts were first estimates, and the specification records the counts and the choice.

## Release 1.4

Release 1.4 is tagged `v1.4` on the commit that records it; its figures come from commit 75ef1a7. Both levels sign off and every own check passes.

- The strict antenna count is fixed at its cause. The gate that it marked at 234.1 is on `g_bank[2]`'s `B_ADDR[1]` (found by a connectivity trace of the partition's GDS; route-4's record had named the clock and memory-enable pins as the nearest, and a first trial with diodes at the SRAM clock pins left the gate unchanged). Its net runs 176 um on Metal3 along the SRAM's pin edge and meets its driver only on Metal4; OpenROAD's antenna check reads 177.6 there, since it leaves out the SRAM pin's own Metal2 (a ratio of 55.2), which the strict deck counts. The partition's ECO stage now adds that ratio to the check's figure for every SRAM input and puts a diode beside each input above 200: two on route-6 (record runs/noumea_dle-route-5.rst, review row D4).
- `make signoff` runs steps that read none of each other's results side by side, in four phases, each step with its log and exit status in build/signoff_logs.
- The run: a clean clone of b2725de outside the project's folder ran `make dle_source-final` from an empty build/ (43 minutes; its routed partition has the same hash of 6_final.odb as route-6's); the clone was then moved to 75ef1a7, whose partition flow inputs are the same, and `make signoff THREADS=8` ran to its end in 9,999 s (2 h 47 min). It kept the routed partition by its stamp and rebuilt everything after it: the partition's ECO, views and whole sign-off (SIGNOFF PASS, 28 passed), the top's flow and two-round ECO (identical to route-4's), the top's whole sign-off (SIGNOFF PASS, 29 passed) and every own check. `signoff run --release` on the same build: dle_source SIGNOFF PASS (29 passed), noumea_dle SIGNOFF PASS (30 passed).
- Own checks in that run: flat timing in both modes at slow and fast (skew 0.634 ns at slow), scan shift and four-state at both levels, the floorplan checks, the flat IR and current-density maps, `make handoff` (23 of 23 views read back), the pad currents, the strict antenna count (six gates at 200.3 to 208.4, none above 220), and every self-test.

## Release 1.3

Release 1.3 is tagged `v1.3` (commit b2725de). Its note, in short: both levels signed off, the partition dle_source-route-6 with its new ECO stage (`--release` 29 passed) and the top noumea_dle-route-4 with its two-round ECO (`--release` 30 passed); flat skew met at 0.634 ns at slow; the strict antenna count failed (two gates at 234.1 inside a partition SRAM); a new user's `make signoff` from a clean clone of c0e9a5a stopped at that commit's single-round top ECO, and a whole `make signoff` of the release commit was not run.

## Release 1.2

Release 1.2 is tagged `v1.2` (commit 90963e4). Its note, in short: both levels signed off, the top with ECO 3 (`--release` SIGNOFF PASS, 31 passed), the partition dle_source-route-5 (`--release` SIGNOFF PASS, 30 passed); flat skew 0.849 ns at slow; the strict antenna count passed (none above 215.8); each level's flow ran only when the content of its inputs changed, and a new user's run from a clean clone of 46c1ac7 passed CI (651 s), gave SIGNOFF PASS at both levels in `make signoff` and read back 23 of 23 hand-off views.

## Release 1.1

Release 1.1 is tagged `v1.1` (commit f54661e). Its note, in short: both levels signed off, the top with ECO 2 (`--release` SIGNOFF PASS, 31 passed); flat skew 1.063 ns at slow; a new user's run from a clean clone of 803a14e passed CI (696 s) and gave SIGNOFF PASS at both levels in `make signoff` (12,058 s), but its `make handoff` failed 2 of 23 read-back checks because the flow's make rewrote the partition's GDS after sign-off (fixed in release 1.2).

## Release 1.0

Release 1.0 is tagged `v1.0` (commit 0d49ca0). Its note, as it stood: the partition signed off (`--release` SIGNOFF PASS, 30 passed); the top's `--release` was not run, since its shift-mode hold (-0.053 ns at fast) stood in signoff/pending; flat timing missed shift-mode hold and the skew target; the strict antenna count marked ten gates above 220; `make handoff` read back every view (23 checks); `make signoff` had not been run end to end from an empty build/. Release 1.1 closed all of these but the flat skew.

## Closed

- Specification, interface, review table (rows R1 to R13, C1 to C5, D1 to D4 and G1 to G5) and reference model; RTL of both levels at full size, frozen at be5154e with two listed changes after it.
- The power grid: full-width north bars of both nets with Metal5 bridges, south bars to the channels, `u_source2` mirrored so that both south taps lie over SRAM columns. Flat maps at 1.25 times meet every drop share and current limit on the routed top.
- The partition signs off (SIGNOFF PASS), with its leaves fed past the SRAMs (worst clock slew 25.8 ps at typical), diodes and antenna figures at its inputs, chains ending on registers that reset clears, timing views that match its routed clock arrival within 1 ps, each written with its corner alone, and a scripted ECO stage that repairs the routed partition's last slew, capacitance and hold misses on sign-off's extraction and puts a diode at each SRAM input that the strict antenna deck would mark (records runs/dle_source-route-6.rst and runs/noumea_dle-route-5.rst).
- The top signs off (SIGNOFF PASS). Its scripted timing ECO, on sign-off's own extraction, balances the clock tree across the hierarchy, repairs setup and hold in the func mode, puts a delay cell in front of each shift-mode hold miss that the func mode does not time, and a diode on each net from a partition to top gates, in rounds until no timing is worse than before it (records runs/noumea_dle-eco-2.rst, runs/noumea_dle-eco-3.rst and runs/noumea_dle-route-4.rst); route-5 rebuilt it identically.
- Flat timing in both modes at slow and fast: setup, hold, insertion (3.629 ns) and skew (0.634 ns at slow against 0.7 ns, after four attempts: 0.784, 1.063, 0.849 and 0.634 ns); the pad currents, which add up to the analysis' total.
- Scan shift and four-state simulation at both levels, on both ECOs' netlists.
- The strict antenna count on the top's GDS: no gate above 220 (route-5).
- One `make signoff` on 75ef1a7 in a clean clone, which ran to its end with SIGNOFF PASS at both levels and every own check passing (the partition's flow made just before in that clone, as above).
- `make signoff` from an empty build/ (clean clone of 33eee14): 10,492 s, exit 0, SIGNOFF PASS at both levels and every own check passing, with databases identical to the run on 75ef1a7 (record runs/noumea_dle-route-5.rst).
- `make signoff` and `make handoff` start no flow and no ECO whose inputs are unchanged, and rewrite no GDS that sign-off has judged.

## Open

Every sign-off check passes at both levels, so signoff/pending has no row left and is removed. The own-check misses and weaknesses are these.

- The epoch control's shadow-write gating net still crosses the band; it has 0.151 ns of setup margin at slow, and registering it beside each bank remains an RTL change not made.
- After a core reset alone, each screen memory keeps its stored word and entry for each source from before the reset, while the reference model clears them; the specification says neither. A directed simulation probe, the `reset_words` stimulus with its cut write aimed at a register so that no screen access takes source 0's slot, turns the troposphere on at edge r+12 of the release (the first that a write can reach). The design then shows a screen phase of -9000 for two samples where the model gives 0. The probe was run by hand and is not among the bench runs. The fix, a per-source valid bit for the stored words that the core reset clears, is an RTL change not made.
- `reset_words` rests on the bench's fixed clock phases: its slot alignment and the pclk edge after the release have margins of about 1 ns, found by simulation, which the generator cannot check. It covers the lost reset in `u_plasma` only; the same mutant in `u_tropo` would not be caught.
- The strict deck still marks six gates at ratios of 200.3 to 208.4, above the kit's limit of 200 and within the 220 that the project allows; the ECO's SRAM-input estimate covers only SRAM inputs, and other gates rest on OpenROAD's check and the strict count.
- The partition's ECO judges SRAM inputs with OpenROAD's antenna check plus the SRAM LEF's pin figures, an estimate: on route-6 it read 232.8 and 209.1 where the strict deck read 234.1 and 210.3.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ihp-sg13g2 platform, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick and Python 3. The build folder is build/.

| command | result |
|---|---|
| `bash .ci/run` | the CI: cases, bench, coverage and mutants on both levels, the partition through placement, the placed-design gate and the floorplan and scan check (each also on a broken input), early sign-off on both levels, the top's synthesis |
| `make signoff` | both levels from a clean checkout to GDS, the top's timing ECO, the whole sign-off of each, and every own check; steps that read none of each other's results run side by side (the partition's sign-off and checks beside the top's flow and ECO, the top's sign-off beside its own checks), each with its log and exit status in build/signoff_logs |
| `make bench`, `make coverage`, `make mutants` (and `-source`) | `signoff run --only` on each level |
| `make dle_source-final`, `make noumea_dle-final` | each level's flow to GDS; a level's flow runs only when the content of its inputs differs from the stamp in build/LEVEL/stamps that its last complete run left, and then from an empty level folder |
| `make dle_source-eco`, `make noumea_dle-eco` | the ECO on each routed level, on sign-off's extraction, written as the flow's eco variant that sign-off and the own checks read; the partition's runs only when its routed database, script or constraints changed, the top's in rounds until its check finds no timing worse than before it |
| `make dle_source-final-views` | the partition's abstract LEF with antenna areas and Liberty (slow, typ, fast) on sign-off's parasitics, one corner a session, with the latency and abstract checks; the hand-off reads them through `dle_source-final-views-current`, which makes them only when their inputs changed |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make ir-maps`, `make antenna-strict`, `make handoff-pad-currents` | the own checks on the final netlists and databases, each with a `-selftest` target that shows it failing on a bad input |
| `make grid-rebuild` | the grid alone rebuilt on a routed top, to judge a grid change with `make ir-maps-flat` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff, each read back |
| `make cases`, `make cases-check` | regenerate tests/cases from the models, or compare |
