Placement regions at the top
============================

The plan asks for four placements in the top: the E8 registers of the words bound for the other half's
slots at the spine's centre, the DMA and configuration registers that drive the quadrants' ``dma_`` and
``cfg_`` pins there too, each quadrant's reset copy beside its ``rst_n`` pin, and the fabric-clock front
ends at the spine's west end. ``flow/cattail_mic/regions.tcl`` builds them as inclusive regions found by
query, and ``TOP_REGIONS`` picks which are used. All four runs below start from one synthesized netlist
(40,650 cells, 10,955 flops) and the quadrant's placement abstract with its clock pin at 4 fF, so every
figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Regions
     - Cells in regions
     - Overflow (tracks)
     - Overflowing gcells, spine / column
     - WNS first route (ps)
     - WNS after one repair (ps)
     - Hold (ps)
   * - All four
     - 876 centre, 4 reset, 2,041 fabric
     - 53,727
     - 5,283 / 894
     - -392.4
     - -152.8
     - not read
   * - Centre and reset
     - 876, 4
     - 1,509
     - 444 / 0
     - -193.1
     - +4.9
     - -88.6
   * - None
     - 0
     - 0
     - 0 / 0
     - -259.8
     - +42.1
     - -76.5
   * - Reset copies only
     - 4
     - 0
     - 0 / 0
     - -49.6
     - +19.3
     - -83.3

The fabric region put about 2,000 registers and their logic into the column's south half, where the wires
of slots 8 to 15 already run, and the column's south cut rose from 18% to 70% of its tracks. The centre
region packed 876 registers and the AND-OR cones behind them into a 50 um slice of the spine, right where
the 3,100 crossing wires pass, and the spine overflowed. Without the centre region the return paths close
anyway: E8 to E9 read +2.5 ps at the first route and +77 ps after repair, because the placed quadrant is
171 um wide rather than the planned 207 um and the east half's words travel about 70 um less.

The single bad path of the run without regions (-259.8 ps, E9 to E10) cleared in repair, and the spread of
first-route figures between runs of the same inputs is wide, so the regions are judged by overflow and by
the repaired slack. We keep the reset copies in their regions, since they cost nothing, and leave the other
three off. The plan's placement rules for the crossing words, DMA, configuration and front ends should be
revisited with the quadrant's final size.

Not checked: detailed routing, hold repair, and all of this with quadrant views from its clock stage.
