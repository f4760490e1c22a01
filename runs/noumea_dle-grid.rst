noumea_dle grid rebuild
=======================

The first routed top missed its drop share and its current limits because only
the TopMetal1 straps that a 600 um landing bar reached were fed from a pad.
The revised grid was judged first on a copy of noumea_dle-route-2 with only the
grid rebuilt (``make grid-rebuild``, then ``make ir-maps-flat`` on the copy),
before any layout run. The rebuild moves the screen SRAMs below the north bars,
mirrors ``u_source2``, removes the rows under the bars and squeezes the band's
cells into the rows left. Power is the sign-off's instance power of
noumea_dle-route-1, in which 10,968 of route-2's top cells had no entry and took
their cell's mean, so every figure here is an estimate.

Structures tried
----------------

Each structure was run through the maps in turn. The first two were read
with the top-level maps, which stop at the partition's Metal5 pins, and the
last two flat.

=====  ==============================================  =============================
step   structure                                       result at 1.25 times
=====  ==============================================  =============================
1      full-width north bars of two strips (56 um),    top drop 1.34% / 1.17% (VDD,
       10 um straps, screen SRAMs left in place        VSS)
2      three strips (86 um), 12 um straps, SRAMs       top drop 1.13% / 0.94%
       below the bars
3      as 2, flat, south bars ending within 600 um     VSS Metal1 107% of the
                                                       allowance in ``u_source2`` at
                                                       the 70% tap, over logic
4      as 3, ``u_source2`` mirrored, south bars to     every figure within its limit
       the next channel
=====  ==============================================  =============================

The bars of step 1 drop about 13 mV between two north taps, most of the top's
share, and widening them to three strips took it to 8.5 mV. The flat maps then
showed what the top-level maps could not: at the 70% tap the VSS bar starts
over ``u_source2``'s logic, and the partition's Metal1 rails carried the step
to the VSS straps west of the tap, which only the north bar feeds::

  ir_maps: FAIL density/VSS,Metal1,partition (0.747 mA/um against 70% of 1.00, 107% of the allowance, at 3470.9350 460.6150)

Mirrored, ``u_source2`` has its SRAM column under the tap, and with every south
bar ending in a channel no rail spans a bar's end.

Figures
-------

Flat maps of step 4 (``make ir-maps-flat`` on the rebuilt copy)::

  ir_maps: pass drop/VDD,top (13.22 mV, 1.102% against 1.5625%, at the feed of u_source0 at 1000.0800 461.7100)
  ir_maps: pass drop/VSS,partition (4.86 mV, 0.405% against 0.4375%, at u_source2/u_ring.taps\[126\]$_SDFF_PN0_ at 2905.9760 483.5370, fed at 5.93 mV from 2900.0800 482.5000)
  ir_maps: pass density/VSS,Metal1,partition (0.462 mA/um against 70% of 1.00, 66% of the allowance, at 2920.1550 778.6800)

.. list-table:: Worst figures at 1.25 times, before (route-1's grid, flat) and after (step 4)
   :header-rows: 1

   * - figure
     - before
     - after
     - limit
   * - drop, VDD / VSS, whole
     - 1.976% / 1.839%
     - 1.248% / 1.215%
     - 2.0%
   * - drop in the top
     - 1.860% / 1.654%
     - 1.102% / 0.955%
     - 1.5625%
   * - drop in a partition
     - 0.477% / 0.508%
     - 0.300% / 0.405%
     - 0.4375%
   * - Metal1, share of the allowance
     - 205% (partition)
     - 66% (partition)
     - 100%
   * - Metal5
     - 141% (top)
     - 63% (partition)
     - 100%
   * - TopVia1
     - 33%
     - 23%
     - 100%

The before column is the flat analysis of route-1's routed top. The
top-level maps of that run had read 134% on the band's rails and 366% on the
partitions' southern Metal5; flat, the partitions' Metal4 and Metal1 share that
current, and the rails are the worst.

Not checked here
----------------

The rebuild places no cell, so the routed revision's own maps replace these
figures. The partition share of VSS leaves 7% of margin.
