# Noumea-DLE

Noumea-DLE is the delay and phase emulator block of a deep-space network test set. It presents a station receiver with up to four spacecraft in one antenna beam: each of four 32-bit sample streams (16-bit I and Q, one sample per cycle) gets its own residual differential delay of 0 to 16 us and its own carrier phase, both following cubic polynomials stepped every sample, and the four are summed into one composite stream. It is built in IHP SG13G2 at 117.5 MHz as four hardened `dle_source` partitions (ring buffer over four two-port SRAMs, delay and phase accumulators, cubic Farrow interpolator, phase rotator) under the top level `noumea_dle` (shadow registers with an epoch commit, two phase-screen SRAMs and their interpolators, the combiner and an APB4 register file).

![noumea_dle-route-3 as routed, before its ECOs: four partitions along the south edge, the band with the screen SRAMs along the north](runs/noumea_dle_routed.png)

The documents are in doc/: the specification (doc/specification.rst), the ports and registers (doc/interface.rst), the design review table (doc/design_review.rst) and integration notes (doc/integration.rst). The runs that decided something are recorded in runs/.

## Status

Both levels sign off. The partition, dle_source-route-5, ends SIGNOFF PASS in a whole `signoff run` and in `signoff run --release` (built and signed off at commit dbf0a21). The top, noumea_dle-route-3 (built at dbf0a21) with its third timing ECO (`make noumea_dle-eco`, the stage of commit 8354beb, which balances the clock tree across the hierarchy), ends SIGNOFF PASS in `signoff run --release` (31 passed) and in its whole run with `--record`. One own check still fails: the flat clock skew at slow, 0.849 ns against 0.7 after three attempts (below, and signoff/pending). The top is timed with the partition's Liberty views; the flat rows come from `make flat-timing`, which links the partition's netlist and parasitics under each instance. Unless a row says otherwise, the top's figures are those of ECO 3 (record runs/noumea_dle-eco-3.rst).

| target | limit | measured | run |
|---|---|---|---|
| composite samples per cycle, sustained run | at least 1.0 | 1.0 | bench `workload` |
| latency at zero delay, identical for all four sources | at most 24 cycles | 23, all four equal | bench `latency` |
| phase between any two sources against the reference model | at most 0.5 mrad | 0.2588 mrad | bench `phase` |
| coverage, lines and branches | at least 90% | top 99.6% and 98.7%, partition 99.2% and 98.7% | signoff coverage |
| top mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20; the four survivors are argued in the specification's test plan | signoff mutants, noumea_dle-route-3 with ECO 3 |
| partition mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants, dle_source-route-5 |
| partition setup at slow, 5% OCV | slack at least 0 | +0.576 ns | signoff slack, dle_source-route-5 |
| partition hold, every mode and corner | slack at least 0 | +0.134 ns (func, fast) | signoff slack, dle_source-route-5 |
| top setup at slow, on the partition's views | slack at least 0 | +0.173 ns (-1.059 ns before the ECO, +0.015 ns with ECO 2) | signoff slack, noumea_dle-route-3 with ECO 3 |
| top hold, every mode and corner | slack at least 0 | +0.022 ns (func and shift, fast; -0.053 ns before the ECO) | signoff slack, noumea_dle-route-3 with ECO 3 |
| flat setup and hold, slow and fast, both modes | slack at least 0 | func: setup +0.614 ns (slow), hold +0.009 ns (fast); shift: hold +0.084 ns (slow), +0.009 ns (fast) | `make flat-timing`, noumea_dle-route-3 with ECO 3 |
| clock insertion to every flop and SRAM, flat | at most 5.1 ns | 3.760 ns slow, 1.851 ns fast | `make flat-timing` |
| clock skew, flat, earliest early to latest late arrival | within 0.7 ns | 0.849 ns slow (pending; 1.063 ns with ECO 2), 0.494 ns fast | `make flat-timing` |
| partition static drop at the workload | 0.35% | 0.19% | signoff ir, dle_source-route-5 |
| top static drop at the workload, from the ten pads | 1.25% | 0.90% VDD, 0.76% VSS | signoff ir, noumea_dle-route-3 with ECO 3 |
| static drop at 1.25 times, flat, both levels added | 2.0% | 1.233% VDD, 1.112% VSS; top 1.103% / 0.954% (1.5625%), partition 0.270% / 0.296% (0.4375%) | `make ir-maps`, noumea_dle-route-3 with ECO 3 |
| supply current density at 1.25 times, flat | under 70% of the DC limits | at most 63% of that allowance (partition Metal5), Metal1 at most 56% | `make ir-maps`, noumea_dle-route-3 with ECO 3 |
| pad current at 1.25 times, busiest pad | | 118.7 mA (VSS_N50); each net's pads carry 383.1 of 383.3 mA at the workload | `make handoff-pad-currents`, noumea_dle-route-3 with ECO 3 |
| DRC and LVS, partition | clean | clean | signoff drc, lvs, dle_source-route-5 |
| DRC and LVS, top | clean | clean (DRC: no marker; density is not checked) | signoff drc, lvs, noumea_dle-route-3 with ECO 3 |
| antennas, strict deck on the top's GDS | no gate above ratio 220 | 10 markers at 200.7 to 215.8, none above 220 | `make antenna-strict`, noumea_dle-route-3 with ECO 3 |
| outline | 2:1, die area goals | 4,880.64 x 2,440.32 um (11.91 mm2 of 11.92), partition 1,200.00 x 1,799.28 um (2.159 mm2 of 2.160) | `make check-floorplan-top`, signoff goals |
| partition utilization at the start | 53% | 53.1% | `make check-floorplan-source` |
| channels between partitions | at most 25 um | 20.16 um | `make check-floorplan-top` |
| scan chains, shift simulation on the final netlists | every chain shifts | 21 chains at the top, 4 in the partition, all pass | `make scan-shift`, the top's on ECO 3's netlist |
| control outputs after reset, four-state simulation | none unknown | 24 at the top and 6 in the partition, all known after reset | `make four-state`, the top's on ECO 3's netlist |
| power at the sustained workload | | partition 100.95 mW each, top 459.71 mW (55.91 mW of its own cells and SRAMs and 4 x 100.95 mW) with its partitions | signoff power |
| cells | 81,000 planned | 37,468 placed in the top and 45,400 in each partition (169,511 logic cells over all levels) | signoff placement |

`PSI_COUNT` is 2, the value whose top cell count came nearest the planned 13,000. The plan's cell counts were first estimates, and the specification records the counts and the choice.

## Release 1.2

Release 1.2 is tagged `v1.2` on the commit that records it. Both levels sign off; one own check (flat clock skew at slow) fails and is listed below.

- dle_source: `signoff run --release` gives SIGNOFF PASS (30 passed), dle_source-route-5 at dbf0a21; the partition has not changed since.
- noumea_dle: noumea_dle-route-3 with ECO 3 (the ECO stage of 8354beb): `signoff run --release` gives SIGNOFF PASS (31 passed), and the whole run with `--record` gives SIGNOFF PASS (30 passed; `record` is not applicable in a run that records); runs/signoff.csv holds its figures.
- Own scripts on the same databases: scan shift and four-state pass at both levels; the floorplan check passes at both levels; the flat IR and current-density maps pass; the strict antenna count passes (none above 220); the pad currents add up to the analysis' total; `make handoff` reads back every view (23 checks); flat timing passes setup, hold and insertion in both modes at slow and fast and fails skew at slow (0.849 ns against 0.7).
- Each level's flow now runs only when the content of its inputs changes (stamps in build/LEVEL/stamps), so `make handoff` and the own checks no longer call the flow and no longer rewrite a signed-off GDS. A new user's run of this change, a clean clone of 46c1ac7 (before ECO 3, so its top is ECO 2's) outside the project's folder: `bash .ci/run` passed (651 s); `make signoff` from an empty build/ ran each level's flow once, gave SIGNOFF PASS for dle_source (28 passed) and noumea_dle (29 passed; the lock check is not applicable outside the project's folder), and its own checks then reported every flow and the partition's views kept; inside it `make handoff` read back 23 of 23 views, both sign-off input checks among them, and floorplan, scan shift, four-state, IR maps, pad currents and the self-tests passed, with flat skew failing at slow (1.063 ns, ECO 2's figure). Its strict antenna count and a separate `make handoff` after it had not ended when this note was written (4 h 17 min after the start of `make signoff`).

## Release 1.1

Release 1.1 is tagged `v1.1` (commit f54661e). Its note, in short: both levels signed off, the top with ECO 2 (`--release` SIGNOFF PASS, 31 passed); flat skew 1.063 ns at slow; a new user's run from a clean clone of 803a14e passed CI (696 s) and gave SIGNOFF PASS at both levels in `make signoff` (12,058 s), but its `make handoff` failed 2 of 23 read-back checks because the flow's make rewrote the partition's GDS after sign-off (fixed in release 1.2).

## Release 1.0

Release 1.0 is tagged `v1.0` (commit 0d49ca0). Its note, as it stood: the partition signed off (`--release` SIGNOFF PASS, 30 passed); the top's `--release` was not run, since its shift-mode hold (-0.053 ns at fast) stood in signoff/pending; flat timing missed shift-mode hold and the skew target; the strict antenna count marked ten gates above 220; `make handoff` read back every view (23 checks); `make signoff` had not been run end to end from an empty build/. Release 1.1 closed all of these but the flat skew.

## Closed

- Specification, interface, review table (rows R1 to R13, C1 to C5, D1, D2 and G1 to G5) and reference model; RTL of both levels at full size, frozen at be5154e with two listed changes after it.
- The power grid: full-width north bars of both nets with Metal5 bridges, south bars to the channels, `u_source2` mirrored so that both south taps lie over SRAM columns. Flat maps at 1.25 times meet every drop share and current limit on the routed top.
- The partition signs off (SIGNOFF PASS), with its clock slew fixed in its tree, diodes and antenna figures at its inputs, chains ending on registers that reset clears, and timing views that match its routed clock arrival within 1 ps.
- The top signs off (SIGNOFF PASS). Its scripted timing ECO, on sign-off's own extraction, balances the clock tree across the hierarchy, repairs setup and hold in the func mode, puts a delay cell in front of each shift-mode hold miss that the func mode does not time, and a diode on each net from a partition to top gates (records runs/noumea_dle-eco-2.rst and runs/noumea_dle-eco-3.rst). The setup margin at slow is now 0.173 ns (15 ps with ECO 2).
- Flat setup, hold and insertion in both modes at slow and fast; the strict antenna count; the pad currents, which now add up to the analysis' total.
- Scan shift and four-state simulation at both levels, the top's on ECO 3's netlist.
- `make signoff` and `make handoff` no longer start a flow whose inputs are unchanged, and no longer rewrite a GDS that sign-off has judged.

## Open

Each miss of a sign-off check stands in signoff/pending with its figure, and each own-check miss below.

- Flat clock skew 0.849 ns at slow against 0.7 ns (pending `flat-timing`), after three attempts (route-2 0.784 ns, route-3 with ECO 2 1.063 ns, ECO 3 0.849 ns). The earliest early arrival is at a partition flop (2.911 ns), the latest late arrival at a screen interpolator flop (3.760 ns). The top's ECO now brings every branch of its tree within one buffer of the latest sink; what is left is each partition's own tree (0.38 ns nominal) and the two 5% derates on about 3.5 ns of insertion (about 0.35 ns). A trial partition tree (runs/dle_source-tree-trial.rst) brings the partition's own spread from 0.42 to 0.19 ns and would give about 0.67 ns with ECO 3's balance, an estimate; the trial missed the partition's sign-off by 3.6 ps of hold and 11 ps of slew at two SRAM inputs, and the partition has no ECO stage yet to repair such misses on the routed database. At fast the skew is 0.494 ns.
- The epoch control's shadow-write gating net still crosses the band; it now has 0.173 ns of setup margin at slow, and registering it beside each bank remains an RTL change not made.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ihp-sg13g2 platform, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick and Python 3. The build folder is build/.

| command | result |
|---|---|
| `bash .ci/run` | the CI: cases, bench, coverage and mutants on both levels, the partition through placement, the placed-design gate and the floorplan and scan check (each also on a broken input), early sign-off on both levels, the top's synthesis |
| `make signoff` | both levels from a clean checkout to GDS, the top's timing ECO, the whole sign-off of each, and every own check |
| `make bench`, `make coverage`, `make mutants` (and `-source`) | `signoff run --only` on each level |
| `make dle_source-final`, `make noumea_dle-final`, `make noumea_dle-eco` | each level's flow to GDS, and the timing ECO on the routed top; a level's flow runs only when the content of its inputs differs from the stamp in build/LEVEL/stamps that its last complete run left, and then from an empty level folder |
| `make dle_source-final-views` | the partition's abstract LEF with antenna areas and Liberty (slow, typ, fast) on sign-off's parasitics, one corner a session, with the latency and abstract checks; the hand-off reads them through `dle_source-final-views-current`, which makes them only when their inputs changed |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make ir-maps`, `make antenna-strict`, `make handoff-pad-currents` | the own checks on the final netlists and databases, each with a `-selftest` target that shows it failing on a bad input |
| `make grid-rebuild` | the grid alone rebuilt on a routed top, to judge a grid change with `make ir-maps-flat` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff, each read back |
| `make cases`, `make cases-check` | regenerate tests/cases from the models, or compare |
