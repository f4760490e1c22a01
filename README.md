# Noumea-DLE

Noumea-DLE is the delay and phase emulator block of a deep-space network test set. It presents a station receiver with up to four spacecraft in one antenna beam: each of four 32-bit sample streams (16-bit I and Q, one sample per cycle) gets its own residual differential delay of 0 to 16 us and its own carrier phase, both following cubic polynomials stepped every sample, and the four are summed into one composite stream. It is built in IHP SG13G2 at 117.5 MHz as four hardened `dle_source` partitions (ring buffer over four two-port SRAMs, delay and phase accumulators, cubic Farrow interpolator, phase rotator) under the top level `noumea_dle` (shadow registers with an epoch commit, two phase-screen SRAMs and their interpolators, the combiner and an APB4 register file).

![noumea_dle placed, partitions along the south edge and the band along the north](runs/noumea_dle_placed.png)

The documents are in doc/: the specification (doc/specification.rst), the ports and registers (doc/interface.rst), the design review table (doc/design_review.rst) and integration notes (doc/integration.rst). The runs that decided something are recorded in runs/.

## Status

The design is not signed off. Both levels are placed at full size and the partition is routed to GDS; the top is not routed. Figures below come from commit e59df08 and the runs it names, except where a row names another commit. Figures before routing rest on placement parasitics and an ideal clock, and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| composite samples per cycle, sustained run | at least 1.0 | 1.0 | bench `workload`, e59df08 |
| latency at zero delay, identical for all four sources | at most 24 cycles | 23, all four equal | bench `latency`, e59df08 |
| phase between any two sources against the reference model | at most 0.5 mrad | 0.2588 mrad (conservative bound) | bench `phase`, e59df08 |
| top mutants | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | `make mutants`, efe4134 |
| partition mutants | 26 of 30, 14 of 20 | pass | `make mutants-source`, e611ae4 |
| partition setup at slow, 5% OCV, routed | slack at least 0 | +0.250 ns | signoff timing, dle_source-route-1 |
| partition hold at fast, routed | slack at least 0 | +0.067 ns (func), +0.016 ns (shift) | signoff timing, dle_source-route-1 |
| top setup at slow, placed | within 5% of the period (-0.43 ns) | -0.412 ns, TNS -7.96 ns (estimate) | noumea_dle-place-5, 66f7ed5 |
| partition setup at slow, placed | within 5% of the period | +0.735 ns (estimate) | dle_source-place-3, 3f1ea1e |
| clock insertion to every flop and SRAM | at most 5.1 ns flat | partition alone 1.905 ns mean at slow; flat not measured | dle_source-route-1 |
| clock skew | within 0.7 ns | partition alone 0.356 ns; flat not measured | dle_source-route-1 |
| static IR drop per rail at 1.25 times peak | 2% (0.5% partition, 1.1% top) | partition 0.34% VSS, 0.17% VDD at the workload's power (not yet at 1.25 times); top not run | signoff ir, dle_source-route-1 |
| supply current density | under 70% of the DC limits | not run | |
| DRC and LVS, partition | clean | clean (density rules not checked) | signoff decks, dle_source-route-1 |
| outline | 2:1 | 4,527.36 x 2,263.68 um | noumea_dle-place-5 |
| partition utilization at the start | 53% | 54.4% | dle_source-place-3 |
| channels between partitions | at most 25 um | 20.16 um | noumea_dle-place-5 |
| top global-route overflow | 0 | 191,975 edges | noumea_dle-place-5, `make noumea_dle-review` |
| placed cells | 81,000 planned | 4 x 42,499 + 35,240 = 205,236 | dle_source-place-3, noumea_dle-place-5 |

The planned cell counts were first estimates: the partition places at 42,499 cells (4,251 of them tie cells) and the top at 35,240 with `PSI_COUNT` = 2, the value nearest its planned 13,000. The specification records the counts and the choice.

## Closed

- Specification, interface, review table and reference model; RTL of both levels at full size, bit-exact with the cycle models.
- The testbench's ten runs pass on both levels, with the three figures inside their limits, and the mutants pass on both levels. Four top survivors change no port: a pierce-delay register and a screen tag without reset (both cleared within two edges of any reset), a clock gate on the inverted clock (a timing-only fault) and a product bit below the rounding carry.
- Both levels placed with the designed floorplan, macro and pin placement, power grids and scan chains; placed slack within 5% of the period at both levels.
- The partition routed to GDS with no overflow, no router markers, clean DRC and LVS.

## Open

Each miss of a sign-off check stands in signoff/pending with its figure.

- Partition `electrical` and `clocks`: slew and capacitance on the SRAM interface nets, and six clock pins over 150 ps at typical.
- The placed top does not route: global routing of noumea_dle-place-5 ends with 191,975 overflowed edges (Metal3 at 101%), because every wire between the top and the partitions (about 470 a partition, 384 of them coefficient bits) runs through the 347 um band. The band's height and the coefficient path's width are the next changes (runs/noumea_dle-place.rst).
- The top is not taken through clock tree or routing, so flat insertion delay and skew, the top's IR drop and current density at 1.25 times peak, and the top's DRC and LVS are not measured. The own scripts for flat timing, scan shift simulation, four-state simulation, IR and current-density maps are not written yet.
- The partition die was derived from an earlier netlist, so utilization starts at 54.4% rather than 53%.
- Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of the top are not built by the Makefile yet; the partition's abstract and Liberty views are (`make dle_source-views`, `make dle_source-final-views`).
- Coverage is not yet checked; it joins CI at RTL freeze, which is not declared.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ihp-sg13g2 platform, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, OpenROAD, Verilator and Python 3. The build folder is build/.

| command | result |
|---|---|
| `bash .ci/run` | the CI: bench and mutants on both levels, the partition through placement, the placed-design gate and the floorplan and scan check (each also on a broken input), early sign-off on both levels, the top's synthesis |
| `make bench`, `make bench-source` | `signoff run --only lock,design,bench` on each level |
| `make cases` | regenerate tests/cases from the models (`make cases-check` compares) |
| `make dle_source-place`, `make dle_source-route`, `make dle_source-final` | the partition flow by stage |
| `make dle_source-views` | the partition's abstract LEF and Liberty (slow, typ, fast), one corner a session |
| `make noumea_dle-place`, `make noumea_dle-review` | the top through placement, with the partition's abstract |
| `signoff run signoff/dle_source.toml` | the whole sign-off of the partition |
