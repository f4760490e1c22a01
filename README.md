# Noumea-DLE

Noumea-DLE is the delay and phase emulator block of a deep-space network test set. It presents a station receiver with up to four spacecraft in one antenna beam: each of four 32-bit sample streams (16-bit I and Q, one sample per cycle) gets its own residual differential delay of 0 to 16 us and its own carrier phase, both following cubic polynomials stepped every sample, and the four are summed into one composite stream. It is built in IHP SG13G2 at 117.5 MHz as four hardened `dle_source` partitions (ring buffer over four two-port SRAMs, delay and phase accumulators, cubic Farrow interpolator, phase rotator) under the top level `noumea_dle` (shadow registers with an epoch commit, two phase-screen SRAMs and their interpolators, the combiner and an APB4 register file).

![noumea_dle-route-6 as routed, before its ECO: four partitions along the south edge, the band with the screen SRAMs along the north](runs/noumea_dle_routed.png)

The documents are in doc/: the specification (doc/specification.rst), the ports and registers (doc/interface.rst), the design review table (doc/design_review.rst) and integration notes (doc/integration.rst). The runs that decided something are recorded in runs/.

## Status

Both levels sign off, and every own check passes, in one `make signoff THREADS=8` in a clean clone of commit 56d4cfa outside the project's folder (6,520 s, exit 0). Its build/ held both levels' flows, the partition's ECO and views, and the top's ECO, made just before from an empty build folder at the same flow inputs; the run kept the flows and the partition's ECO by their stamps, wrote the views again with the same content, ran the top's ECO again with the same figures, and ran every sign-off and own check. This layout carries the RTL change that clears the stored screen words at the core reset and reads the first slot after the release, the partition views with their derated input margins, and flat timing on the sign-off's parasitics of each corner (record runs/noumea_dle-route-6.rst). The partition, rebuilt from nothing, has route-6's figures. The top is noumea_dle-route-6 with its one-round ECO. Each level's whole `signoff run` with `--record` ends SIGNOFF PASS: dle_source 28 passed, noumea_dle 29 passed. `signoff run --release` on the same build, from the project's checkout with its own output folders, ends SIGNOFF PASS as well: dle_source 30 passed, noumea_dle 31 passed (the `record` check compares the committed runs/signoff.csv, 18 and 19 items). The lock is not compared outside the project's folder; `signoff run --only lock` in the project's checkout covers it. The top is timed with the partition's Liberty views; the flat rows come from `make flat-timing`, which links the partition's netlist under each instance and reads each level's sign-off SPEF, maximum RC at slow and minimum RC at fast. Unless a row says otherwise, figures are those of this run.

| target | limit | measured | run |
|---|---|---|---|
| composite samples per cycle, sustained run | at least 1.0 | 1.0 | bench `workload` |
| latency at zero delay, identical for all four sources | at most 24 cycles | 23, all four equal | bench `latency` |
| phase between any two sources against the reference model | at most 0.5 mrad | 0.2588 mrad | bench `phase` |
| coverage, lines and branches | at least 90% | top 99.6% and 98.8%, partition 99.2% and 98.7% | signoff coverage |
| top mutants | 26 of 30, 14 of 20 | 26 of 30 (at the bar) and 19 of 20. The survivors 17, 20, 23, 30 and 101 are argued in the specification's test plan as mutants that no port can show; 20 (`screen_phase` never reset) is new with the cleared screen words. When the sign-off's equivalence analysis sets 17 aside, it draws 31 (a screen memory's third read tag never reset), which the test plan argues as well | signoff mutants, noumea_dle-route-6 |
| partition mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants, dle_source-route-6 with its ECO |
| partition setup at slow, 5% OCV | slack at least 0 | +0.636 ns | signoff slack, dle_source-route-6 with its ECO |
| partition hold, every mode and corner | slack at least 0 | +0.144 ns (func, fast) | signoff slack, dle_source-route-6 with its ECO |
| partition clock | slew at most 150 ps at typical | 25.8 ps; skew 0.154 ns, port register skew 0.051 ns at slow | signoff clocks, dle_source-route-6 with its ECO |
| top setup at slow, on the partition's derated views | slack at least 0 | +0.108 ns, the register bridge's read select to its response register (-0.386 ns before the ECO) | signoff slack, noumea_dle-route-6 |
| top hold, every mode and corner | slack at least 0 | +0.019 ns (shift, fast; -0.036 ns before the ECO), func +0.049 ns (fast) | signoff slack, noumea_dle-route-6 |
| flat setup and hold, slow and fast, both modes, on the sign-off's RC corners | slack at least 0 | func: setup +0.108 ns (slow), hold +0.049 ns (fast); shift: hold +0.145 ns (slow), +0.016 ns (fast) | `make flat-timing`, noumea_dle-route-6 |
| clock insertion to every flop and SRAM, flat | at most 5.1 ns | 3.680 ns slow, 1.662 ns fast | `make flat-timing`, noumea_dle-route-6 |
| clock skew, flat, earliest early to latest late arrival | within 0.7 ns | 0.624 ns slow, 0.308 ns fast; the partition alone 0.396 ns at slow | `make flat-timing`, noumea_dle-route-6 |
| partition static drop at the workload | 0.35% | 0.19% | signoff ir, dle_source-route-6 with its ECO |
| top static drop at the workload, from the ten pads | 1.25% | 0.91% VDD, 0.77% VSS | signoff ir, noumea_dle-route-6 |
| static drop at 1.25 times, flat, both levels added | 2.0% | 1.242% VDD, 1.120% VSS; top 1.112% / 0.961% (1.5625%), partition 0.273% / 0.295% (0.4375%) | `make ir-maps`, noumea_dle-route-6 |
| supply current density at 1.25 times, flat | under 70% of the DC limits | at most 64% of that allowance (the partition's Metal5 on VSS); the top's own layers at most 60% (Metal1 on VSS) | `make ir-maps`, noumea_dle-route-6 |
| pad current at 1.25 times, busiest pad | | 119.7 mA (VSS_N50); the pads carry 386.5 mA (VDD) and 386.5 mA (VSS) of the 386.7 mA that the analysis' 464.0 mW draws | `make handoff-pad-currents`, noumea_dle-route-6 |
| DRC and LVS, partition | clean | clean | signoff drc, lvs, dle_source-route-6 with its ECO |
| DRC and LVS, top | clean | clean (DRC: no marker; density is not checked) | signoff drc, lvs, noumea_dle-route-6 |
| antennas, strict deck on the top's GDS | no gate above ratio 220 | 4 markers at 200.4 to 200.9, none above 220 | `make antenna-strict`, noumea_dle-route-6 |
| outline | 2:1, die area goals | 4,880.64 x 2,440.32 um (11.91 mm2 of 11.92), partition 1,200.00 x 1,799.28 um (2.159 mm2 of 2.160) | `make check-floorplan-top`, signoff goals |
| partition utilization at the start | 53% | 53.1% | `make check-floorplan-source` |
| channels between partitions | at most 25 um | 20.16 um | `make check-floorplan-top` |
| scan chains, shift simulation on the final netlists | every chain shifts | 21 chains at the top, 4 in the partition, all pass | `make scan-shift`, on both ECOs' netlists |
| control outputs after reset, four-state simulation | none unknown | 24 at the top and 6 in the partition, all known after reset | `make four-state`, on both ECOs' netlists |
| power at the sustained workload | | partition 101.92 mW each, top 463.83 mW (56.16 mW of its own cells and SRAMs and 4 x 101.92 mW) with its partitions | signoff power |
| cells | 81,000 planned | 37,055 placed in the top and 45,445 in each partition (169,516 logic cells over all levels) | signoff placement |

`PSI_COUNT` is 2, the value whose top cell count came nearest the planned 13,000. The plan's cell counts were first estimates, and the specification records the counts and the choice.

## Release 1.6

Release 1.6 is tagged `v1.6` on the commit that records it. It changes the specification's screen slope table, its tool and nothing else; the layout, sign-off and own-check figures are release 1.5's, from commit 56d4cfa. Both levels sign off and every own check passes.

- The table's bounds hold at the worst start position and slot phase, for `PLASMA_WEIGHT` from 0 to 1.0 and `PSI_COUNT` of 2, 3 or 4, with the step that the specification gives; a smooth screen is defined by its change of slope from one entry to the next. `make screen-bound` derives them from the cycle model's timing with the largest rounding of the interpolators and the rotator added in full, runs every bound on the cycle model (at most 0.428 mrad between two sources) and shows that a slope of 72 at 2^15, which the earlier table allowed for any screen, gives 0.882 mrad there. The figures come from `make screen-bound` in a clean clone of 967b5f3 (excerpt runs/screen_bound.txt).

## Release 1.5

Release 1.5 is tagged `v1.5` (commit 135f369); its figures come from commit 56d4cfa. Its note, in short: a core reset alone clears each source's stored screen words and the screen SRAMs read in the first slot after the release (bench run `reset_words`); the partition's timing views carry their derated input margins; the flat runs read each level's sign-off SPEF of the corner being timed (flat skew 0.624 ns at slow); both levels signed off in one `make signoff` in a clean clone (`--release` 30 and 31 passed). Its screen slope table came from one alignment of the sources for each entry, missed worse ones, and was replaced in release 1.6.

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

- Specification, interface, review table (rows R1 to R13, C1 to C5, D1 to D4 and G1 to G5) and reference model; RTL of both levels at full size, frozen at be5154e with listed changes after it, the last of them the screen memories' reset (3366567).
- The specification's screen slope table: bounds that hold at every start position and slot phase, for `PLASMA_WEIGHT` from 0 to 1.0 and any `PSI_COUNT`, derived by `make screen-bound` (runs/screen_bound.txt).
- The power grid: full-width north bars of both nets with Metal5 bridges, south bars to the channels, `u_source2` mirrored so that both south taps lie over SRAM columns. Flat maps at 1.25 times meet every drop share and current limit on the routed top.
- The partition signs off (SIGNOFF PASS), with its leaves fed past the SRAMs (worst clock slew 25.8 ps at typical), diodes and antenna figures at its inputs, chains ending on registers that reset clears, timing views that match its routed clock arrival within 1 ps and carry its derated input margins, each written with its corner alone, and a scripted ECO stage that repairs the routed partition's last slew, capacitance and hold misses on sign-off's extraction and puts a diode at each SRAM input that the strict antenna deck would mark (records runs/dle_source-route-6.rst and runs/noumea_dle-route-5.rst).
- The top signs off (SIGNOFF PASS). Its scripted timing ECO, on sign-off's own extraction, balances the clock tree across the hierarchy, repairs setup and hold in the func mode, puts a delay cell in front of each shift-mode hold miss that the func mode does not time, and a diode on each net from a partition to top gates, in rounds until no timing is worse than before it (records runs/noumea_dle-eco-2.rst, runs/noumea_dle-eco-3.rst, runs/noumea_dle-route-4.rst and runs/noumea_dle-route-6.rst).
- Screen words from before a core reset: cleared, with the first slot after the release read, and held by the bench run `reset_words` (runs/noumea_dle-route-6.rst).
- Flat timing in both modes at slow and fast on the sign-off's maximum and minimum RC: setup, hold, insertion (3.680 ns) and skew (0.624 ns at slow against 0.7 ns); the pad currents, which add up to the analysis' total.
- Scan shift and four-state simulation at both levels, on both ECOs' netlists.
- The strict antenna count on the top's GDS: no gate above 220.
- `make signoff` from an empty build/ (clean clone of 33eee14, release 1.4's layout): 10,492 s, exit 0, SIGNOFF PASS at both levels and every own check passing (record runs/noumea_dle-route-5.rst). The layout of this release was built from an empty build folder in steps and then signed off by one `make signoff` in a clean clone, as the status says.
- `make signoff` and `make handoff` start no flow and no partition ECO whose inputs are unchanged, and rewrite no GDS that sign-off has judged. The top's ECO runs again in every `make signoff` (13 minutes) and gives the same figures.

## Open

Every sign-off check passes at both levels, so signoff/pending has no row. The own-check misses and weaknesses are these.

- The top's mutant score is at its bar: 26 of 30. Every survivor is argued in the specification's test plan as a mutant that no port can show, so a draw that adds one more such mutant would fail the sign-off.
- With `PSI_COUNT` = 2, the cleared screen words never reach a port: the fixed RTL without their reset still passes every bench run, so only the read in the first slot after the release is held by a test. `reset_words` still relies on the bench's fixed clock phases for the slot that its cut plasma write takes (its failure on the RTL before the change does not), and that an access one `pclk` cycle before edge r+12 is refused was shown only in a scratch run.
- The top's worst setup path, the register bridge's read select to its response register, has 0.108 ns of margin at slow, and the shift-mode hold at fast 0.019 ns. The epoch control's shadow-write gating net still crosses the band; registering it beside each bank remains an RTL change not made.
- The strict deck still marks four gates at ratios of 200.4 to 200.9, above the kit's limit of 200 and within the 220 that the project allows; the partition ECO's SRAM-input figure is an estimate (OpenROAD's antenna check plus the SRAM LEF's pin figures), and other gates rest on OpenROAD's check and the strict count.
- The screen slope bounds are derived, not searched over every screen: the worst shape of each class is taken from the argument in tests/screen_bound.py, the geometric part is measured on the cycle model (which the bench compares with the RTL, not on the RTL itself), and the rotator's share is for a DC input of I = 30,000 and Q = 0 only. They add every rounding in full and use the whole phase limit, so the polynomials must fit beside them.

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
| `make scan-shift`, `make four-state`, `make flat-timing`, `make ir-maps`, `make antenna-strict`, `make handoff-pad-currents` | the own checks on the final netlists and databases, each with a `-selftest` target that shows it failing on a bad input; the flat timing reads each level's sign-off parasitics, so it runs after the levels' sign-off |
| `make grid-rebuild` | the grid alone rebuilt on a routed top, to judge a grid change with `make ir-maps-flat` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff, each read back |
| `make cases`, `make cases-check` | regenerate tests/cases from the models, or compare |
| `make screen-bound` | the largest screen slope at each pierce rate that keeps the phase limit at every start position and slot phase (the specification's table), derived from the cycle model's timing with the rounding added in full, each bound then run on the cycle model, and a run above the bound that must fail; in build/screen_bound.txt (30 s at 14 threads) |
