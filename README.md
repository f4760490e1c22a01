# Noumea-DLE

Noumea-DLE is the delay and phase emulator block of a deep-space network test set. It presents a station receiver with up to four spacecraft in one antenna beam: each of four 32-bit sample streams (16-bit I and Q, one sample per cycle) gets its own residual differential delay of 0 to 16 us and its own carrier phase, both following cubic polynomials stepped every sample, and the four are summed into one composite stream. It is built in IHP SG13G2 at 117.5 MHz as four hardened `dle_source` partitions (ring buffer over four two-port SRAMs, delay and phase accumulators, cubic Farrow interpolator, phase rotator) under the top level `noumea_dle` (shadow registers with an epoch commit, two phase-screen SRAMs and their interpolators, the combiner and an APB4 register file).

![noumea_dle routed: four partitions along the south edge, the band with the screen SRAMs along the north](runs/noumea_dle_routed.png)

The documents are in doc/: the specification (doc/specification.rst), the ports and registers (doc/interface.rst), the design review table (doc/design_review.rst) and integration notes (doc/integration.rst). The runs that decided something are recorded in runs/.

## Status

The design is not signed off. Both levels are routed to GDS and have been through a whole `signoff run`: the partition ends SIGNOFF PASS (dle_source-route-5), the top SIGNOFF FAIL (slack, electrical, IR, DRC at the landing pads, levels, and three items answered since in the configuration). The RTL is frozen at be5154e (see the specification). Figures below come from the partition's run dle_source-route-4 and the top's run noumea_dle-route-1, both built from commit 63fb075, unless a row names another run; noumea_dle-route-2 was built from commit 33bcdd0, which holds the RTL change after the freeze. The top is timed with the partition's Liberty views; the flat rows come from `make flat-timing`, which links the partition's netlist and parasitics under each instance.

| target | limit | measured | run |
|---|---|---|---|
| composite samples per cycle, sustained run | at least 1.0 | 1.0 | bench `workload` |
| latency at zero delay, identical for all four sources | at most 24 cycles | 23, all four equal | bench `latency` |
| phase between any two sources against the reference model | at most 0.5 mrad | 0.2588 mrad | bench `phase` |
| coverage, lines and branches | at least 90% | top 99.5% and 98.7%, partition 99.2% and 98.7% | signoff coverage |
| top mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | signoff mutants, noumea_dle-route-1 |
| partition mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants, dle_source-route-4 |
| partition setup at slow, 5% OCV | slack at least 0 | +0.576 ns | signoff slack, dle_source-route-5 |
| partition hold, every mode and corner | slack at least 0 | +0.134 ns (func, fast) | signoff slack, dle_source-route-5 |
| top setup at slow, on the partition's views | slack at least 0 | -0.468 ns, 5 endpoints (pending); -2.165 ns over 1,471 in route-1 | signoff slack, noumea_dle-route-2 (33bcdd0) |
| top hold, every mode and corner | slack at least 0 | -0.127 ns at a screen SRAM's byte mask (pending) | signoff slack, noumea_dle-route-2 (33bcdd0) |
| flat setup and hold at slow and fast, both modes | slack at least 0 | setup -1.377 ns (func, slow), hold -0.161 ns (slow) | `make flat-timing`, noumea_dle-route-1 |
| clock insertion to every flop and SRAM, flat | at most 5.1 ns | 3.367 ns slow, 1.589 ns fast | `make flat-timing`, noumea_dle-route-1 |
| clock skew, flat | within 0.7 ns | 0.784 ns slow (pending), 0.392 ns fast | `make flat-timing`, noumea_dle-route-1 |
| partition static drop at the workload | 0.5% | 0.19% | signoff ir, dle_source-route-5 |
| top static drop at the workload, from the ten pads | 1.1% | 1.26% (pending) | signoff ir, noumea_dle-route-1 |
| static drop at 1.25 times the workload, two levels added | 2% | 1.75% VDD, 1.87% VSS; the top alone 1.57% against its 1.375% (pending) | `make ir-maps`, noumea_dle-route-1 |
| supply current density at 1.25 times | under 70% of the DC limits | partition at most 50% of that allowance; top 134% on the band's Metal1 rails and 366% on the partitions' southern Metal5 straps (pending) | `make ir-maps`, both runs |
| DRC and LVS, partition | clean | clean (density rules not checked) | signoff drc, lvs, dle_source-route-5 |
| DRC and LVS, top | clean | LVS clean; DRC 10 Slt.c.TM1 markers on the 60 um landing pads and bars (pending) | signoff drc, lvs, noumea_dle-route-1 |
| outline | 2:1 | 4,880.64 x 2,440.32 um | `make check-floorplan-top` |
| partition utilization at the start | 53% | 53.1% | `make check-floorplan-source` |
| channels between partitions | at most 25 um | 20.16 um | `make check-floorplan-top` |
| scan chains, shift simulation on the final netlists | every chain shifts | 21 chains at the top, 4 in the partition, all pass | `make scan-shift` |
| control outputs after reset, four-state simulation | none unknown | partition: none, every output known from 51 ns (dle_source-route-5); top not run since (pending) | `make four-state` |
| power at the sustained workload | | partition 101.0 mW each, top 456.9 mW with its partitions | signoff power, both runs |
| cells | 81,000 planned | 168,960 logic cells over all levels (the top and four partitions of 35,303); 36,883 placed in the top and 44,728 in each partition | signoff size and placement, both runs |

`PSI_COUNT` is 2, the value whose top cell count came nearest the planned 13,000. The plan's cell counts were first estimates, and the specification records the counts and the choice.

## Closed

- Specification, interface, review table (rows R1 to R13, C1 to C5, D1 and D2) and reference model; RTL of both levels at full size, bit-exact with the cycle models, frozen at be5154e.
- The testbench's ten runs pass on both levels, gate-level simulation passes from random starts and from all ones on both levels, coverage is above 98% and runs in CI.
- The partition is routed, with clean DRC and LVS, setup and hold met in both modes at every corner, and slew and capacitance within their limits.
- The top routes with no overflow and no router markers after the band was raised from 347 to 616 um.
- Scan shift simulation through every chain of both final netlists (4 in the partition, 21 at the top), four-state simulation, flat timing, IR and current-density maps, and the floorplan check run at both levels, each also seen to fail on a broken input.

## Open

Each miss of a sign-off check stands in signoff/pending with its figure, and each own-check miss below.

- Top setup -0.468 ns over 5 endpoints (noumea_dle-route-2): the epoch control's screen enables cross the band to the screen-phase hold registers. Route-1 had missed by 2.165 ns over 1,471 shadow-bank endpoints, because flat synthesis merged the four banks' local registers; the per-bank loads that fixed it are an RTL change after the freeze, listed in the specification with its report line.
- Top hold -0.127 ns at the screen SRAMs' inputs, since their clock is now delayed with the band's flops.
- Route-2 was checked for timing, electrical, structure, crossings and clocks only; its whole sign-off, IR and DRC are not run. The whole top verdict is route-1's.
- Top static drop 1.26% against the top's 1.1% share, worst at the partitions' centres, and current density over its allowance on the band's Metal1 rails and the partitions' southern Metal5 straps. The landing pads and bars, 60 um of TopMetal1, need slits (DRC Slt.c.TM1). The grid is the next work.
- Flat skew 0.784 ns at slow: the screen SRAMs' clocks arrive 3.37 ns, the earliest partition flops 2.58 ns.
- Four-state at the top: not run since the partition chains were made to end on registers that reset clears.
- The top has not been rebuilt against the partition's new views, whose clock tree path is 1.95 ns at slow (1.39 ns before), nor with its abstract's antenna areas.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ihp-sg13g2 platform, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and Python 3. The build folder is build/.

| command | result |
|---|---|
| `bash .ci/run` | the CI: cases, bench, coverage and mutants on both levels, the partition through placement, the placed-design gate and the floorplan and scan check (each also on a broken input), early sign-off on both levels, the top's synthesis |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of each, and every own check |
| `make bench`, `make coverage`, `make mutants` (and `-source`) | `signoff run --only` on each level |
| `make dle_source-final`, `make noumea_dle-final` | each level's flow to GDS |
| `make dle_source-final-views` | the partition's abstract LEF with antenna areas and Liberty (slow, typ, fast) on sign-off's parasitics, one corner a session, with the latency and abstract checks |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make ir-maps` | the own checks on the final netlists and databases |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |
| `make cases`, `make cases-check` | regenerate tests/cases from the models, or compare |
