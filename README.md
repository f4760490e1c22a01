# Noumea-DLE

Noumea-DLE is the delay and phase emulator block of a deep-space network test set. It presents a station receiver with up to four spacecraft in one antenna beam: each of four 32-bit sample streams (16-bit I and Q, one sample per cycle) gets its own residual differential delay of 0 to 16 us and its own carrier phase, both following cubic polynomials stepped every sample, and the four are summed into one composite stream. It is built in IHP SG13G2 at 117.5 MHz as four hardened `dle_source` partitions (ring buffer over four two-port SRAMs, delay and phase accumulators, cubic Farrow interpolator, phase rotator) under the top level `noumea_dle` (shadow registers with an epoch commit, two phase-screen SRAMs and their interpolators, the combiner and an APB4 register file).

![noumea_dle-route-4 as routed, before its ECO: four partitions along the south edge, the band with the screen SRAMs along the north](runs/noumea_dle_routed.png)

The documents are in doc/: the specification (doc/specification.rst), the ports and registers (doc/interface.rst), the design review table (doc/design_review.rst) and integration notes (doc/integration.rst). The runs that decided something are recorded in runs/.

## Status

Both levels sign off, and the flat clock skew now meets its 0.7 ns target. The partition, dle_source-route-6 (its flow at commit c0e9a5a, with the partition's ECO stage of that commit), ends SIGNOFF PASS in a whole `signoff run` with `--record` (28 passed) and in `signoff run --release` (29 passed). The top, noumea_dle-route-4 (built at c0e9a5a on that partition) with its timing ECO in two rounds (`make noumea_dle-eco`, the stage of commit f951418), ends SIGNOFF PASS in its whole run with `--record` (29 passed) and in `signoff run --release`. Both whole runs and the own checks ran in a scratch checkout outside the project's folder (the partition's whole run on the files of c0e9a5a, the rest on those of f951418), where the lock is not compared; `signoff run --only lock` in the project's checkout covers it. One own check fails: the strict antenna count marks two gates at ratio 234.1 against the 220 allowed (below). The top is timed with the partition's Liberty views; the flat rows come from `make flat-timing`, which links the partition's netlist and parasitics under each instance. Unless a row says otherwise, figures are those of these two runs (records runs/dle_source-route-6.rst and runs/noumea_dle-route-4.rst).

| target | limit | measured | run |
|---|---|---|---|
| composite samples per cycle, sustained run | at least 1.0 | 1.0 | bench `workload` |
| latency at zero delay, identical for all four sources | at most 24 cycles | 23, all four equal | bench `latency` |
| phase between any two sources against the reference model | at most 0.5 mrad | 0.2588 mrad | bench `phase` |
| coverage, lines and branches | at least 90% | top 99.6% and 98.7%, partition 99.2% and 98.7% | signoff coverage |
| top mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20; the four survivors are argued in the specification's test plan | signoff mutants, noumea_dle-route-4 |
| partition mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants, dle_source-route-6 |
| partition setup at slow, 5% OCV | slack at least 0 | +0.637 ns (+0.576 ns in route-5) | signoff slack, dle_source-route-6 |
| partition hold, every mode and corner | slack at least 0 | +0.144 ns (func, fast; -0.004 ns before its ECO) | signoff slack, dle_source-route-6 |
| partition clock | slew at most 150 ps at typical | 25.8 ps (131.2 ps in route-5); skew 0.154 ns, port register skew 0.051 ns at slow | signoff clocks, dle_source-route-6 |
| top setup at slow, on the partition's views | slack at least 0 | +0.151 ns (-1.547 ns before the ECO) | signoff slack, noumea_dle-route-4 |
| top hold, every mode and corner | slack at least 0 | +0.047 ns (shift, fast; -0.027 ns before the ECO), func +0.099 ns (fast) | signoff slack, noumea_dle-route-4 |
| flat setup and hold, slow and fast, both modes | slack at least 0 | func: setup +0.467 ns (slow), hold +0.096 ns (fast); shift: hold +0.205 ns (slow), +0.059 ns (fast) | `make flat-timing`, noumea_dle-route-4 |
| clock insertion to every flop and SRAM, flat | at most 5.1 ns | 3.629 ns slow, 1.732 ns fast | `make flat-timing`, noumea_dle-route-4 |
| clock skew, flat, earliest early to latest late arrival | within 0.7 ns | 0.634 ns slow (0.849 ns with route-3 and ECO 3), 0.351 ns fast | `make flat-timing`, noumea_dle-route-4 |
| partition static drop at the workload | 0.35% | 0.19% | signoff ir, dle_source-route-6 |
| top static drop at the workload, from the ten pads | 1.25% | 0.91% VDD, 0.77% VSS | signoff ir, noumea_dle-route-4 |
| static drop at 1.25 times, flat, both levels added | 2.0% | 1.243% VDD, 1.121% VSS; top 1.113% / 0.961% (1.5625%), partition 0.274% / 0.295% (0.4375%) | `make ir-maps`, noumea_dle-route-4 |
| supply current density at 1.25 times, flat | under 70% of the DC limits | at most 64% of that allowance (partition Metal5), Metal1 at most 53% | `make ir-maps`, noumea_dle-route-4 |
| pad current at 1.25 times, busiest pad | | 119.6 mA (VSS_N50); the pads carry 386.2 mA (VDD) and 386.3 mA (VSS) of the 385.8 mA that the analysis' 463.0 mW draws | `make handoff-pad-currents`, noumea_dle-route-4 |
| DRC and LVS, partition | clean | clean | signoff drc, lvs, dle_source-route-6 |
| DRC and LVS, top | clean | clean (DRC: no marker; density is not checked) | signoff drc, lvs, noumea_dle-route-4 |
| antennas, strict deck on the top's GDS | no gate above ratio 220 | FAIL: 10 markers at 200.3 to 234.1, two (234.1) above 220, both in the partition's cell, inside an SRAM (route-3 with ECO 3: none above 215.8) | `make antenna-strict`, noumea_dle-route-4 |
| outline | 2:1, die area goals | 4,880.64 x 2,440.32 um (11.91 mm2 of 11.92), partition 1,200.00 x 1,799.28 um (2.159 mm2 of 2.160) | `make check-floorplan-top`, signoff goals |
| partition utilization at the start | 53% | 53.1% | `make check-floorplan-source` |
| channels between partitions | at most 25 um | 20.16 um | `make check-floorplan-top` |
| scan chains, shift simulation on the final netlists | every chain shifts | 21 chains at the top, 4 in the partition, all pass | `make scan-shift`, on both ECOs' netlists |
| control outputs after reset, four-state simulation | none unknown | 24 at the top and 6 in the partition, all known after reset | `make four-state`, on both ECOs' netlists |
| power at the sustained workload | | partition 101.92 mW each, top 463.48 mW (55.81 mW of its own cells and SRAMs and 4 x 101.92 mW) with its partitions | signoff power |
| cells | 81,000 planned | 37,373 placed in the top and 45,443 in each partition (169,511 logic cells over all levels) | signoff placement |

`PSI_COUNT` is 2, the value whose top cell count came nearest the planned 13,000. The plan's cell counts were first estimates, and the specification records the counts and the choice.

## Release 1.3

Release 1.3 is tagged `v1.3` on the commit that records it. Both levels sign off and the flat clock skew meets its target; one own check (the strict antenna count) fails and is listed below.

- dle_source: dle_source-route-6, the partition tree that feeds its leaves past the SRAMs (07d9c58) and the partition's new ECO stage on sign-off's extraction (c0e9a5a): `signoff run --release` gives SIGNOFF PASS (29 passed), and the whole run with `--record` SIGNOFF PASS (28 passed).
- noumea_dle: noumea_dle-route-4 on that partition, with its timing ECO in two rounds (the stage of f951418): `signoff run --release` gives SIGNOFF PASS (30 passed), and the whole run with `--record` SIGNOFF PASS (29 passed); runs/signoff.csv holds both levels' figures.
- Both whole runs, both release runs and the own checks ran in a scratch checkout outside the project's folder (the partition's whole run on the files of c0e9a5a, the rest on those of f951418, which change none of the partition's inputs), where the lock check is not applicable; in the project's checkout `signoff run --only lock` passes at both levels on the same files.
- Own scripts on the same databases: flat timing passes setup, hold, insertion and skew in both modes at slow and fast (skew 0.634 ns at slow); scan shift and four-state pass at both levels; the floorplan checks pass; the flat IR and current-density maps pass; the pad currents add up to the analysis' total; `make handoff` reads back every view (23 checks); every self-test fails its bad input as it must. The strict antenna count fails (two gates at 234.1 against 220).
- A new user's run of this release: a clean clone of c0e9a5a outside the project's folder, `make signoff` from an empty build/. It rebuilt the partition to a database identical to the signed-off one (the same hash of 6_final.odb before and after its ECO), gave SIGNOFF PASS for dle_source (28 passed), rebuilt the top to an identical routed database, and then stopped in the top's single-round ECO stage of that commit with the same shift-mode hold miss as above (2 h 50 min). Its checkout was then moved to f951418 and `make noumea_dle-eco` run alone: both rounds ran, its check found no timing worse than before the ECO, and the result is identical to the signed-off top (the same hash of the ECO's 6_final.odb and 6_final.v), so the two-round stage reproduces the database that sign-off judged. A whole `make signoff` from a clean checkout of this release was not run to its end.

## Release 1.2

Release 1.2 is tagged `v1.2` (commit 90963e4). Its note, in short: both levels signed off, the top with ECO 3 (`--release` SIGNOFF PASS, 31 passed), the partition dle_source-route-5 (`--release` SIGNOFF PASS, 30 passed); flat skew 0.849 ns at slow; the strict antenna count passed (none above 215.8); each level's flow ran only when the content of its inputs changed, and a new user's run from a clean clone of 46c1ac7 passed CI (651 s), gave SIGNOFF PASS at both levels in `make signoff` and read back 23 of 23 hand-off views.

## Release 1.1

Release 1.1 is tagged `v1.1` (commit f54661e). Its note, in short: both levels signed off, the top with ECO 2 (`--release` SIGNOFF PASS, 31 passed); flat skew 1.063 ns at slow; a new user's run from a clean clone of 803a14e passed CI (696 s) and gave SIGNOFF PASS at both levels in `make signoff` (12,058 s), but its `make handoff` failed 2 of 23 read-back checks because the flow's make rewrote the partition's GDS after sign-off (fixed in release 1.2).

## Release 1.0

Release 1.0 is tagged `v1.0` (commit 0d49ca0). Its note, as it stood: the partition signed off (`--release` SIGNOFF PASS, 30 passed); the top's `--release` was not run, since its shift-mode hold (-0.053 ns at fast) stood in signoff/pending; flat timing missed shift-mode hold and the skew target; the strict antenna count marked ten gates above 220; `make handoff` read back every view (23 checks); `make signoff` had not been run end to end from an empty build/. Release 1.1 closed all of these but the flat skew.

## Closed

- Specification, interface, review table (rows R1 to R13, C1 to C5, D1 to D3 and G1 to G5) and reference model; RTL of both levels at full size, frozen at be5154e with two listed changes after it.
- The power grid: full-width north bars of both nets with Metal5 bridges, south bars to the channels, `u_source2` mirrored so that both south taps lie over SRAM columns. Flat maps at 1.25 times meet every drop share and current limit on the routed top.
- The partition signs off (SIGNOFF PASS), with its leaves fed past the SRAMs (worst clock slew 25.8 ps at typical), diodes and antenna figures at its inputs, chains ending on registers that reset clears, timing views that match its routed clock arrival within 1 ps, each written with its corner alone, and a scripted ECO stage that repairs the routed partition's last slew, capacitance and hold misses on sign-off's extraction (record runs/dle_source-route-6.rst).
- The top signs off (SIGNOFF PASS). Its scripted timing ECO, on sign-off's own extraction, balances the clock tree across the hierarchy, repairs setup and hold in the func mode, puts a delay cell in front of each shift-mode hold miss that the func mode does not time, and a diode on each net from a partition to top gates, in rounds until no timing is worse than before it (records runs/noumea_dle-eco-2.rst, runs/noumea_dle-eco-3.rst and runs/noumea_dle-route-4.rst).
- Flat timing in both modes at slow and fast: setup, hold, insertion (3.629 ns) and skew (0.634 ns at slow against 0.7 ns, after four attempts: 0.784, 1.063, 0.849 and 0.634 ns); the pad currents, which add up to the analysis' total.
- Scan shift and four-state simulation at both levels, on both ECOs' netlists.
- `make signoff` and `make handoff` start no flow and no ECO whose inputs are unchanged, and rewrite no GDS that sign-off has judged.

## Open

Every sign-off check passes at both levels, so signoff/pending has no row left and is removed. The own-check misses and weaknesses are these.

- The strict antenna count (`make antenna-strict`) fails on noumea_dle-route-4: two gates at a cumulative ratio of 234.1 against the 220 that may stand (limit 200), inside `u_ring.g_bank[2]`'s SRAM 41 um in from its pin edge, within 0.9 um of the x of its `B_CLK`, `B_MEN` and `B_BIST_MEN` pins (which of them is not settled; the clock net runs 135 um, `B_MEN`'s 61 um, neither with a diode). The deck reports them in the partition's cell, so every copy has them; the same deck on the partition's GDS alone (a scratch run) gives the same two markers at 234.1. The kit's deck, which sign-off runs, passes them at both levels; route-3 with the route-5 partition had none above 215.8. The partition's new tree moved its routing. The fix is a diode at each SRAM input that the strict deck marks, in the partition's ECO stage, found by running the strict deck on the partition; it changes the partition's GDS, so it needs a new top and was not started in this release.
- The epoch control's shadow-write gating net still crosses the band; it has 0.151 ns of setup margin at slow, and registering it beside each bank remains an RTL change not made.
- The top's signed-off ECO result was made by running its first round with the stage of c0e9a5a and the second by the command of f951418's stage (runs/noumea_dle-route-4.rst); the new user's run reproduced it bit for bit with the committed stage. A whole `make signoff` from a clean checkout of the release commit has not been run to its end (the run above stopped at c0e9a5a's ECO stage).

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
