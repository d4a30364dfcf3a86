Full size with four streams a slot
==================================

Runs ``quad-place-2``, ``quad-clock-2`` and ``top-groute-3``, at commit 861c03d. These are the first runs
of both levels with ``STREAMS_PER_SLOT = 4`` and with the quadrant's views written from its clock stage.

Sizing
------

The quadrant was synthesized with each value of the parameter (scratch copies of the package) and placed
once at 3. The top's count is its own cells without the quadrants.

.. list-table::
   :header-rows: 1

   * - ``STREAMS_PER_SLOT``
     - Quadrant, synthesized
     - Quadrant, placed
     - All levels, placed
   * - 1
     - 15,003
     - 16,741
     - about 143,500
   * - 2
     - 19,442
     - 21,284
     - about 161,700
   * - 3
     - 23,543
     - 25,718
     - about 179,400
   * - 4
     - 28,157
     - 30,566
     - 191,431

At 4 the placed count over all levels is 4 x 30,566 in the quadrants plus 69,167 in the top, 191,431 in
all, and 194,798 after the clock stages and global route. That is the value nearest 300,000 within the
accepted range, so the parameter was set to 4 once. The design stays about 105,000 cells short of the
requirement's figure: the plan's estimate of 67,000 cells a quadrant was about twice what the RTL needs, and
no logic was added to close the gap. Each level is far under the 110,000 synthesized cells that sign-off
fits (quadrant 28,157, top 39,240).

Quadrant
--------

.. image:: mic_quad_clock_streams4.png

The core is 171.5 x 68.8 um at 2.49:1. Placed, utilization is 58.8%; after the clock stage it is 60.3%,
which leaves the routing repair its share of the 63% target.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - placement
     - 30,566
     - -3.9
     - -6.6
     - -7.4 (ideal clock)
   * - clock tree, setup and hold repair
     - 32,256
     - +0.4
     - 0
     - -28.5

The placed miss is the stream's next address (E2-E3)::

  g_slot[2].u_slot.g_stream[0].u_stream.addr[14]  required 669.93  actual 673.81  slack -3.88

It is a chain of full-adder carry cells behind the step select, and the clock stage's repair takes it back.
The quadrant's tree runs from 193.7 to 255.4 ps (skew 61.8 ps). Hold after repair still misses on
``ret_rdata`` into the E9 registers and on ``req_in_`` into the E4 registers:

::

  Startpoint: ret_rdata[121] (input port clocked by clk)
  Endpoint: g_slot[3].u_slot.rdata[25]
   -28.52   slack (VIOLATED)

Both endpoints have almost no setup slack (2.8 and 0.4 ps), so repair stops with RSZ-0064. The first
clock run (``quad-clock-1``) missed by 42.8 ps on all 720 ``req_in_`` bits with a min delay of 0, and the
specification's budget for ``req_in_`` now takes the 30 ps that the far quadrant's ``req_out_`` holds.

Top
---

.. image:: cattail_mic_groute_streams4.png

The die is 399.1 x 219.2 um (1.82:1), with a 10.6 um channel between the pairs, a 70.2 um spine and a
27.6 um west column. Global route has no overflow anywhere, and the spine's middle is crossed on 59% of
its east-west tracks (M2 52%, M4 70%, M6 57%). The H-tree's four taps arrive within 1.7 ps of each other
(222.3 to 224.0 ps, late) against the limit of 15 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - placement (ideal clocks)
     - 69,167
     - -180.6
     - -28,232
     - -6.1
   * - clock trees
     - 69,167 and the tree
     - -34.9
     - -655
     - -77.8
   * - global route, one setup repair
     - 65,774
     - -7.0
     - -14.6
     - -76.2

With the views from the quadrant's clock stage, the quadrants' outputs now carry their inner insertion
(``bank_rdata`` leaves 273 ps after ``clk`` at SS), so return select A (E7-E8) is the worst group at
-7.0 ps. The quadrant's earlier views, from placement, had shown it at +93.7 ps. Hold is not repaired at
the top yet: the spine's registers hang off the pair taps without the quadrants' inner insertion.

Not run
-------

Detailed routing, extraction, the fast corner, IR drop and the scan flush were not run at either level.
