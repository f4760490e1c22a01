dle_source placement
====================

The partition was taken from synthesis through detailed placement three
times. Commands: ``make dle_source-place`` and ``make dle_source-review``,
which writes build/dle_source/review/.

SRAM column and channel routing (run 1)
---------------------------------------

The first placement stacked the four SRAMs in one column of two facing pairs
against the south edge, flush with the west core edge. Global routing of the
placed database overflowed on 2,453 edges. The overflow sat north of the
upper pair: nets from the lower channel to the logic could only leave the
column eastwards, because Metal1 to Metal4 are blocked over the SRAMs and
Metal5 runs horizontally, and the placer had filled both channels with
Farrow logic.

Two changes followed. A 40 um corridor without cells now runs west of the
column, so that nets of the lower channel can pass the SRAMs on both sides,
and global placement holds each channel at 30% density so that it takes the
SRAM interface registers rather than the Farrow. The density limit is dropped
before legalisation. Overflow fell to 0.

Placed timing (runs 2 and 3)
----------------------------

Run 2 placed the first complete RTL. Run 3 placed the RTL with exact
forward-difference alignment (64-bit accumulators), the registered partition
reset and the supply connection of repair buffers.

=====================================  ==========  ==========
figure                                 run 2       run 3
=====================================  ==========  ==========
cells (ties, buffers)                  39,446      42,499 (4,251, 3,037)
standard-cell area (um2)               521,399     552,254
utilization at the floorplan           53.0%       54.4%
utilization placed                     54.1%       55.6%
worst setup slack, slow (ns)           +0.757      +0.735
total negative slack (ns)              0.00        0.00
global-route overflow                  0           0
Metal5 use in global route             4.1%        4.2%
=====================================  ==========  ==========

The worst endpoints of run 3 are all SRAM capture flops::

  u_ring.bank_data_q[112]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.89    7.16    0.74 (MET)
  u_ring.bank_data_q[110]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.89    7.16    0.74 (MET)
  u_ring.bank_data_q[103]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.89    7.05    0.84 (MET)

They are set by the SRAM's 6.57 ns read access at the slow corner and the
distance from the DOUT pins to the capture flops. The 48-bit and 64-bit
accumulator loops have more than 1.5 ns of slack.

Not met or not checked
----------------------

- Utilization at the floorplan is 54.4% against the 53% start, because the
  die was derived from the run 2 netlist and the accumulators grew by about
  6%. The die is to be derived again from the current netlist.
- One SRAM output (u_ring.g_bank[3].u_ram.u_ram/B_DOUT[7]) loads 0.07 pF
  against its 0.06 pF limit.
- Hold was read only in run 2, at the fast corner with an ideal clock
  (-0.088 ns at SRAM read addresses); it is repaired after the clock tree.
- 4,251 of the cells are tie cells, 3,346 of which hold the reset pin of a
  flop written without a reset high, since every flop of the kit has one.
