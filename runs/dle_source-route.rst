dle_source clock tree and routing
=================================

The partition was taken from its placed database (dle_source-place-3) through
clock tree, global and detailed routing, fill and GDS, then through sign-off
by groups. Commands: ``make dle_source-final`` and
``signoff run signoff/dle_source.toml --only timing,layout,logic`` and
``--only decks``. The bench, mutants, gate simulation, lock and project groups
were left out of this run.

==============================  ===================  =====================  =======
stage                           setup WNS, slow      hold, fast             time
==============================  ===================  =====================  =======
clock tree, before repair       +0.621 ns            -0.393 ns (SRAM B_ADDR) 55 s
clock tree, after repair        +0.621 ns            +0.080 ns              (same)
global route                    +0.229 ns            +0.085 ns              3 min
detailed route                                                              22 min
final, extracted                +0.311 ns            +0.080 ns              2 min
==============================  ===================  =====================  =======

Global routing had no overflow, detailed routing ended with no markers after
one antenna pass, and the tree has 1,135 clock buffers and inverters. At the
slow corner the flops' clock arrives between 1.889 and 2.431 ns and the SRAMs'
at 1.91 ns, so the SRAMs are not clocked early: the tree matched them to
their capture flops with 12 delay buffers.

Sign-off lines::

  FAIL  electrical   9 of 19 items passed, 130 s
  PASS  slack        30 of 30 items passed, 130 s
  FAIL  clocks       8 of 10 items passed, 216 s
  PASS  ir           2 of 2 items passed, 399 s
  figures: ... power_mw=98.23 period_ns=8.5106 setup_slack_ns=0.2504 hold_slack_ns=0.016214 ...
  SIGNOFF FAIL dle_source (not signed off): 18 passed; failed: clocks, electrical; ...

The decks run passed DRC (3 of 3 items) and LVS (10 of 10, SRAMs as black
boxes). Static drop at the workload's power was 0.17% on VDD and 0.34% on VSS
against the partition's 0.5%; the 1.25 times margin is not yet applied.

Cause of the two failures
-------------------------

Both sit on the SRAM interface nets in the pin channels. Repair sized them
with estimated wires, and with extracted parasitics 32 pins exceed their slew
limit (worst ``u_ring.read_addr[23]``, 3.40 ns against 2.51) and 17 their
capacitance limit (worst 431 fF against 300). Six clock pins of the
read-address registers exceed 150 ps at typical (worst 213.6 ps). The next run
repairs those nets with a slew and capacitance margin after the tree and at
global route, buffers each read-data pin beside its SRAM, and limits the
clock leaf wiring. Hold in the shift mode is thin (+0.016 ns).
