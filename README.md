# Noumea-DLE

Noumea-DLE is the delay and phase emulator block of a deep-space network test set. It presents a station receiver with up to four spacecraft in one antenna beam: each of four 32-bit sample streams (16-bit I and Q, one sample per cycle) gets its own residual differential delay of 0 to 16 us and its own carrier phase, both following cubic polynomials stepped every sample, and the four are summed into one composite stream. It is built in IHP SG13G2 at 117.5 MHz as four hardened `dle_source` partitions (ring buffer over four two-port SRAMs, delay and phase accumulators, cubic Farrow interpolator, phase rotator) under the top level `noumea_dle` (shadow registers with an epoch commit, two phase-screen SRAMs and their interpolators, the combiner and an APB4 register file).

![noumea_dle routed: four partitions along the south edge, the band with the screen SRAMs along the north](runs/noumea_dle_routed.png)

The documents are in doc/: the specification (doc/specification.rst), the ports and registers (doc/interface.rst), the design review table (doc/design_review.rst) and integration notes (doc/integration.rst). The runs that decided something are recorded in runs/.

## Status

The design is not signed off. The partition signs off: dle_source-route-5 ends SIGNOFF PASS in a whole `signoff run` and in `signoff run --release`. The top, noumea_dle-route-3 with its timing ECO, ends SIGNOFF FAIL in its whole run, on three checks (ir, drc, levels) that failed only because the pending rows read at its start still listed items that this run passes, and OPEN on slack for a shift-mode hold miss of 0.053 ns at three scan flops. With the rows renewed, `--only ir,levels` passes; the whole run was not repeated. The partition was built and signed off at commit dbf0a21; the top was built at dbf0a21 and its ECO and whole sign-off run at 2cdd603, whose later commits change only documents, pending rows, own-check targets and records. The top is timed with the partition's Liberty views; the flat rows come from `make flat-timing`, which links the partition's netlist and parasitics under each instance.

| target | limit | measured | run |
|---|---|---|---|
| composite samples per cycle, sustained run | at least 1.0 | 1.0 | bench `workload` |
| latency at zero delay, identical for all four sources | at most 24 cycles | 23, all four equal | bench `latency` |
| phase between any two sources against the reference model | at most 0.5 mrad | 0.2588 mrad | bench `phase` |
| coverage, lines and branches | at least 90% | top 99.6% and 98.7%, partition 99.2% and 98.7% | signoff coverage |
| top mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20; the four survivors are argued in the specification's test plan | signoff mutants |
| partition mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants, dle_source-route-5 |
| partition setup at slow, 5% OCV | slack at least 0 | +0.576 ns | signoff slack, dle_source-route-5 |
| partition hold, every mode and corner | slack at least 0 | +0.134 ns (func, fast) | signoff slack, dle_source-route-5 |
| top setup at slow, on the partition's views | slack at least 0 | +0.015 ns after the ECO (-1.059 ns before it) | whole sign-off of noumea_dle-route-3 with its ECO |
| top hold, every mode and corner | slack at least 0 | -0.053 ns at fast in shift, 3 scan flops from `scan_in[19]` (pending); func +0.051 ns | whole sign-off of noumea_dle-route-3 with its ECO |
| flat setup and hold, slow and fast, both modes | slack at least 0 | func: setup +0.408 ns (slow), hold +0.055 ns (fast); shift: hold -0.168 ns (slow) and -0.075 ns (fast) at scan inputs (pending) | `make flat-timing` |
| clock insertion to every flop and SRAM, flat | at most 5.1 ns | 3.693 ns slow, 1.697 ns fast | `make flat-timing` |
| clock skew, flat | within 0.7 ns | 1.063 ns slow, from the screen SRAMs (3.69 ns late) to the earliest partition flop (2.63 ns early); 0.411 ns fast (pending) | `make flat-timing` |
| partition static drop at the workload | 0.35% | 0.19% | signoff ir, dle_source-route-5 |
| top static drop at the workload, from the ten pads | 1.25% | 0.90% VDD, 0.76% VSS | signoff `--only ir,levels` on noumea_dle-route-3 with its ECO |
| static drop at 1.25 times, flat, both levels added | 2.0% | 1.230% VDD, 1.112% VSS; top 1.101% / 0.953% (1.5625%), partition 0.270% / 0.296% (0.4375%) | `make ir-maps`, noumea_dle-route-3 |
| supply current density at 1.25 times, flat | under 70% of the DC limits | at most 63% of that allowance (partition Metal5), Metal1 at most 56% | `make ir-maps`, noumea_dle-route-3 |
| DRC and LVS, partition | clean | clean | signoff drc, lvs, dle_source-route-5 |
| DRC and LVS, top | clean | LVS clean; DRC no marker (density not checked); the run reads FAIL on a stale pending row | whole sign-off of noumea_dle-route-3 with its ECO |
| antennas, strict deck on the top's GDS | no gate above ratio 220 | 10 gates above 220 (worst 728.9) at the north pins' inputs in the band's top row (pending); partition alone: 6 gates at 200.7 to 209.0 | `make antenna-strict` |
| outline | 2:1, die area goals | 4,880.64 x 2,440.32 um (11.91 mm2 of 11.92), partition 1,200.00 x 1,799.28 um (2.159 mm2 of 2.160) | `make check-floorplan-top`, signoff goals |
| partition utilization at the start | 53% | 53.1% | `make check-floorplan-source` |
| channels between partitions | at most 25 um | 20.16 um | `make check-floorplan-top` |
| scan chains, shift simulation on the final netlists | every chain shifts | 21 chains at the top, 4 in the partition, all pass | `make scan-shift` |
| control outputs after reset, four-state simulation | none unknown | 24 at the top and 6 in the partition, all known after reset | `make four-state` |
| power at the sustained workload | | partition 100.95 mW each, top 458.81 mW (55.00 mW of its own cells and SRAMs and 4 x 100.95 mW) with its partitions | signoff power |
| cells | 81,000 planned | 37,199 placed in the top and 45,400 in each partition (169,511 logic cells over all levels) | signoff placement |

`PSI_COUNT` is 2, the value whose top cell count came nearest the planned 13,000. The plan's cell counts were first estimates, and the specification records the counts and the choice.

## Release 1.0

Release 1.0 is tagged `v1.0` on the commit that records it, with the design not signed off.

- dle_source: `signoff run --release` gives SIGNOFF PASS (30 passed).
- noumea_dle: `signoff run --release` was not run. It cannot pass while `noumea_dle:slack` stays in signoff/pending, since the release bars allow nothing open.
- Own scripts: scan shift and four-state pass at both levels (the top's on noumea_dle-route-3 before its ECO added ten cells; not rerun on the ECO's netlist); the flat IR and current-density maps pass; the floorplan check passes at both levels; flat timing misses shift-mode hold and the skew target; the strict antenna count marks ten gates above ratio 220.
- `make handoff` builds and reads back every view of both levels from the final databases (23 checks pass, build/handoff with its manifest).
- Not run for this release: `make signoff` end to end from an empty build/ (each stage was run in turn in one build/), and a second whole sign-off of the top with the renewed pending rows.

## Closed

- Specification, interface, review table (rows R1 to R13, C1 to C5, D1, D2 and G1 to G5) and reference model; RTL of both levels at full size, frozen at be5154e with two listed changes after it.
- The power grid: full-width north bars of both nets with Metal5 bridges, south bars to the channels, `u_source2` mirrored so that both south taps lie over SRAM columns. Flat maps at 1.25 times meet every drop share and current limit on the routed top.
- The partition signs off (SIGNOFF PASS), with its clock slew fixed in its tree, diodes and antenna figures at its inputs, chains ending on registers that reset clears, and timing views that match its routed clock arrival within 1 ps.
- The top's setup, after the scripted timing ECO on sign-off's own extraction.
- Scan shift and four-state simulation at both levels.

## Open

Each miss of a sign-off check stands in signoff/pending with its figure, and each own-check miss below.

- Top hold in the shift mode: -0.053 ns at fast and -0.009 ns at typical at three scan flops of the top's chain 19 fed from `scan_in[19]` (pending `noumea_dle:slack`). The ECO repairs against the func constraints only; the fix is an ECO pass with the shift constraints.
- Flat skew 1.063 ns at slow against 0.7 ns: the tree builder put the screen SRAMs' clocks at 3.69 ns (late), and the earliest partition flop is at 2.63 ns (early). Taking the SRAMs' clocks from an earlier point of the trunk needs a new tree. Flat timing also misses shift-mode hold at scan inputs (-0.168 ns slow, -0.075 ns fast) and counts 21 chain-head scan inputs as unconstrained in the func mode (pending `flat-timing`).
- Strict antenna count on the top's GDS: ten gates above ratio 220 (worst 728.9) at the north pins' inputs in the band's top row, whose Metal4 wires cross the rows removed under the north bars; they need diodes (pending `antenna-strict`).
- The top's whole sign-off verdict was taken with stale pending rows (above); a whole rerun with the renewed rows, and `signoff run --release` at the top, are not run.
- The top's sign-off drop analysis puts 299 mA a net through the pads at 1.25 times, short of the 478 mA that its 458.81 mW implies; the cause is not found, so the integration notes size the pads from the first grid's 118 mA. The flat maps, which read the instance power directly, are not affected.
- The setup margin after the ECO is 15 ps at slow; the epoch control's shadow-write gating net, which the ECO buffered, crosses the band and would be better registered beside each bank.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ihp-sg13g2 platform, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick and Python 3. The build folder is build/.

| command | result |
|---|---|
| `bash .ci/run` | the CI: cases, bench, coverage and mutants on both levels, the partition through placement, the placed-design gate and the floorplan and scan check (each also on a broken input), early sign-off on both levels, the top's synthesis |
| `make signoff` | both levels from a clean checkout to GDS, the top's timing ECO, the whole sign-off of each, and every own check |
| `make bench`, `make coverage`, `make mutants` (and `-source`) | `signoff run --only` on each level |
| `make dle_source-final`, `make noumea_dle-final`, `make noumea_dle-eco` | each level's flow to GDS, and the timing ECO on the routed top |
| `make dle_source-final-views` | the partition's abstract LEF with antenna areas and Liberty (slow, typ, fast) on sign-off's parasitics, one corner a session, with the latency and abstract checks |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make ir-maps`, `make antenna-strict` | the own checks on the final netlists and databases |
| `make grid-rebuild` | the grid alone rebuilt on a routed top, to judge a grid change with `make ir-maps-flat` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff, each read back |
| `make cases`, `make cases-check` | regenerate tests/cases from the models, or compare |
