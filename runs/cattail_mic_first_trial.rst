First top-level trial to global route
=====================================

.. image:: cattail_mic_first_groute.png
   :width: 800

The block top was synthesized with the real spine and the four quadrants as black boxes on the
quadrant's abstract from its placement, then floorplanned, placed, given its H-tree and the spine's
trees, and globally routed. Every figure here rests on that abstract and is an estimate. The quadrant's
views came from its placement stage, before its clock tree, so its Liberty carries no inner insertion and
the top's timing across the quadrant pins is optimistic on the launch side by the quadrant's tree.

Floorplan
---------

The placed quadrant is 171.45 x 71.28 um (2.41:1), smaller than the plan's 207 x 83 um. With the 70 um
spine and a 16 um column the block would have come out at 1.74:1, below the 1.8 floor, so the floorplan
widens the column until the block is 1.82:1. The column is then 35.9 um wide.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 391.55 x 214.92 um (1.822:1)
   * - Spine
     - 70.2 um, y 72.36 to 142.56 um
   * - West column
     - 35.86 um
   * - Channel between the pairs
     - 10.42 um
   * - Utilization (cells, taps and quadrants over the core)
     - 71.6%

Trial 1: the quadrant's clock pin
---------------------------------

The clock stage came out 2 ns short on setup and hold::

   setup_wns_ps      -2042.9
   hold_wns_ps       -1883.2
   ...  2331.12 clock network delay (propagated)
   6377.35    0.00 2331.12 ^ u_quad1/clk (mic_quad)

The abstract gives the quadrant's ``clk`` pin 1,745 fF, the load of all its flops before the quadrant's
tree is built, so each H-tree tap buffer drove 1.7 pF with a 6.4 ns slew. The quadrant's views must be
written from its clock stage, where ``clk`` drives only the root of its tree. For the rest of this trial a
copy of the abstract was used with ``clk`` at 4 fF; nothing else was changed.

The global route of this run also stopped the stage on purpose: the router reported one overflow, and the
region count read no marker from its congestion file, whose format the script had not parsed. The overflow
sat on the south-west tap net at the quadrant's clock pin, where the trunk's double-width rule left no room
beside the pin. The rule now covers only the trunk and the two branches.

Trial 2: overflow and crossing demand
-------------------------------------

The first global route has no overflow anywhere, in the spine or in the column::

   Total          8120919       2114448           26.04%             0 /  0 /  0
   Tightest area (36.5, 74.1) (38.8, 76.4) um: 119% of what detailed routing can fill;
   8.7% of the die is above 100%.

The crossing counts are the nets whose route guides cut the spine's middle line (between the pairs) on
each east-west layer, and the column's two cut lines at mid-height of the west quadrants on the
north-south layers.

.. list-table::
   :header-rows: 1

   * - Region
     - Overflow
     - Nets crossing
     - Tracks
     - Use
   * - Spine, M2
     - 0
     - 1,192
     - 1,821
     - 65.5%
   * - Spine, M4
     - 0
     - 1,175
     - 1,462
     - 80.4%
   * - Spine, M6
     - 0
     - 738
     - 1,097
     - 67.3%
   * - Spine, all
     - 0
     - 3,105
     - 4,380
     - 70.9%
   * - Column, north cut
     - 0
     - 237
     - 2,304
     - 10.3%
   * - Column, south cut
     - 0
     - 414
     - 2,304
     - 18.0%

The spine carries about 3,100 crossings against the plan's 2,090. Repeaters split the long nets, and the
crossbar's request bits reach all four quadrants, so one bit can cross twice. M4 takes the most. The M2
track count includes the track under each follow-pin rail, so M2's real use is about a sixth higher. The
tightest spot is at the south-west corner of the column, where the slot pins meet the spine. The column is
wide for its wires because it was widened for the aspect ratio.

Trial 2: placed timing by path group
------------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - WNS first route (ps)
     - TNS first route (ps)
     - WNS after one repair (ps)
   * - Slot ports
     - -2.6
     - -2.6
     - +56.7
   * - Edge station to quadrant (E1 to E2)
     - -48.4
     - -116.7
     - +78.5
   * - Quadrant to edge station (E9 to E10)
     - +23.3
     - 0
     - +104.6
   * - Request crossing (E3 to E4)
     - -31.2
     - -87.2
     - +84.0
   * - Return select A (E7 to E8)
     - +59.1
     - 0
     - +82.2
   * - Return select B (E8 to E9)
     - -35.7
     - -53.6
     - +54.3
   * - DMA
     - +115.4
     - 0
     - +115.4
   * - AHB
     - +71.5
     - 0
     - +81.8
   * - Quadrant reset
     - +9.2
     - 0
     - +30.2
   * - Crossings (bounded at 714 ps)
     - -22.6
     - -22.6
     - +93.5
   * - All
     - -48.4
     - -351.3
     - +30.2

The first route misses the -36 ps goal by 12 ps on the E1 to E2 paths, which run from the edge stations in
the column to the far quadrant's ``slot_`` pins. One setup repair on the routed estimate clears every group.
Hold is -72.9 ps, on short paths from a quadrant's outputs into spine registers that the spine's trees
clock about 150 ps after the quadrant pins; with views that carry the quadrant's inner insertion this skew
reverses, so hold is left until those views exist.

H-tree
------

The four tap arrivals on the routed estimate::

   u_quad0    late    182.3 ps  early    159.0 ps
   u_quad1    late    180.3 ps  early    157.1 ps
   u_quad2    late    182.3 ps  early    159.0 ps
   u_quad3    late    180.4 ps  early    157.2 ps
   spread_ps       2.1  (limit 15.0)

Before the trunk and branches had a double-width, double-spacing rule, a development run on a stand-in
abstract of the quadrant (made from its port list) showed 8.1 to 9.0 ps of spread: the west branch ran
beside the crowded west end of the spine and was loaded with 24.7 fF against 20.6 fF on the east. With the
rule the two branches read 24.4 and 24.9 fF and the spread fell to 3.6 ps. The report fails on a bad input:
with one tap buffer moved 60 um from its pin it read a spread of 39.9 ps and stopped with an error.

Cells and run times
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Buffers
     - Flops
     - SLVT
     - Wall time
   * - Synthesis
     - 49,383
     - 39
     - 11,741
     - 1.7%
     - 66 s
   * - Global route, after repair
     - 72,830
     - 29,229
     - 10,915
     - 10.5%
     - about 5 min from floorplan

Placement adds about 29,000 buffers, nearly all repeaters on the long wires between the column, the spine
and the far quadrants. The placed count stays under the 110,000 cells that sign-off fits.

Early sign-off
--------------

``signoff run --early`` on the routed estimate passes lock, placement (taps), exceptions and constrained.
The first run failed the tap rule on the channel rows, whose taps had been removed (3.1% of rows over
30 um from a tap); the channels now lose their rows too. It also failed port budgets for the scan ports and
for every port in scan shift, which the configuration now gives. What still fails is the derate on the four
quadrants, because the early run was given the quadrant's one SS view for all three corners. The same
result stands on the later layout with the reset regions (5 min 49 s)::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  sdc          21 of 23 items passed
           fail derate/func: u_quad0, u_quad1, u_quad2 and 1 more: derated 5%, with a typical view only

The crossing search on that layout first listed 2,525 crossings with no entry. With the synchronized
pointers and toggles and the qualified FIFO words and AHB words listed, it passes (6 of 6 items).

Not yet done or checked
-----------------------

* The quadrant's views from its clock stage, with a typical and a fast view. Until they exist, the top's
  timing across its pins, hold above all, is not meaningful.
* Balancing the spine's trees to the quadrant's inner insertion, and the mean register insertion that the
  slot budgets count from (target 450 ps).
* The plan's placement rules for the E8 crossing registers, the DMA and configuration registers and the
  reset pipeline copies are not yet applied as regions; placement found its own places.
* Detailed routing, extraction and every sign-off check beyond the early ones.
