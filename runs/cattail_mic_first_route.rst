Top to GDS
==========

Runs ``top-final-2`` and ``top-final-4``, and the whole sign-off runs ``top-signoff-1`` and ``top-signoff-2``,
from commit 6d02750 on.
These take the top from its placement through the clock trees, global and detailed route, a repair on the
routed database and fill to a GDS that holds the routed quadrant's own, with the quadrant's views written
from its routed layout one corner a session.

Spine registers balanced to the quadrants
-----------------------------------------

Up to ``top-groute-3`` the spine's array-clock registers hung off their pair taps at about 290 ps, while the
quadrants' registers see the tap arrival at their ``clk`` pin plus their own tree, about 450 ps. Paths from
the spine into a quadrant then missed hold by up to 76 ps, and paths back missed setup. The clock stage now
reads the quadrant's mean register insertion (written by the quadrant's final report, 250.6 ps late at SS in
``quad-final-10``), and puts a chain of equal buffers on each spine tap, one buffer a round on both, until
the mean arrival at the spine's 8,918 array-clock registers is within half a buffer of the quadrants'
(``balance.rpt``):

::

  quad_insertion_ps 250.6
  quad_target_ps 480.6
  spine_registers 8918
  spine_mean_ps 477.7
  delay_buffers_a_tap 3

With that, the top met setup and hold from its clock stage on, without a row in the open list. The target
of 480 ps is the block's mean register insertion at SS, which the integration notes ask the array's edge
flops to match (450 ps within 50 ps).

Detailed route
--------------

In ``top-final-2`` the router finished clean in a few minutes. In ``top-final-4``, with a buffer at every
port and hold timed from ``scan_in``, it started at 27,992 markers and took 19 rounds to reach 0, about 40
minutes on 4 threads. Global route had no overflow, but the layout tool's estimate put the tightest area in
the spine's middle at 121% of what detailed routing can fill, with 10.9% of the die above 100%. The spine
crossing is 63.6% of the tracks across the spine (M4 76.7%), against 59% at ``top-groute-3``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
     - Tap spread (ps)
   * - ``top-final-2``
     - final, views of ``quad-final-7``
     - +31.0
     - +10.9
     - not read
     - 9,385
     - 0.9
   * - ``top-final-4``
     - final, views of ``quad-final-10``
     - +6.3
     - +9.2
     - 63,758
     - 9,631
     - 4.2

In ``top-final-4`` the router left no marker after the repair on the routed database, hold buffers are
1,578 cells and 1.16% of the cell area, SLVT is 14.0% of the cells, and the H-tree taps arrive between
201.0 and 205.2 ps at SS.

.. image:: cattail_mic_final.png

The picture is the top's final layout from the clean build of commit 6d3dd0e, drawn by ``make top-image``,
and not ``top-final-4``.

Whole sign-off
--------------

``top-signoff-1`` on ``top-final-4`` failed lvs at once:

::

  FAIL  lvs    fail gds/cells: 4 cells differ between the GDS and the database: u_quad2 (mic_quad) is not
               at its place in the GDS, u_quad3 (mic_quad) is not at its place in the GDS, only the GDS has
               a mic_quad at 27.648 1.080 um, ...

The stream passed the quadrant's LEF by a relative path, which the reader takes from the DEF's folder. It
found no LEF for ``mic_quad`` (a warning only), made an empty macro of unknown size, and so placed the two
mirrored south quadrants one block height off. The stream now makes every path absolute and fails on a
missing input, and the run was stopped and started again on the new GDS as ``top-signoff-2``.

``top-signoff-2`` had answered these checks when this record was written (it had run for 90 minutes, much
of it beside the other runs of the day):

::

  PASS  size, design, structure, bench, equiv, coverage, placement, rtl, gatesim, crossings, mutants, grid
  FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 38 pins over; worst remap26440/A 0.5333 ns (at most 0.32),
            rebuffer1000/A 0.3869 ns (at most 0.32)
          fail slew/func/TT and FF: 3 pins over; worst remap26440/A 0.4864 and 0.4639 ns
  PASS  parasitics   3 of 3 items passed
  PASS  slack        48 of 48 items passed
          note: timed by the project's Liberty views as given, not flat: mic_quad
  PASS  macros, corners, power
  PASS  lvs          7 of 7 items passed
          note: traced to their pins, and not checked inside: mic_quad

Routing, ir, drc, clocks, sdc, constrained, exceptions, levels and record had not answered. The slew misses
come from the flow: the repair on the routed database runs timing repair only, and nothing repairs slew
after the first routing. The next pass runs design repair in that stage; it is listed as
``cattail_mic:electrical``.

Flat timing (``make own-timing own-clock``, both levels' netlists and extracted parasitics from
``quad-signoff-3`` and ``top-signoff-2``):

::

  mode   corner   cells  setup WNS   setup TNS   hold WNS    hold TNS  (ps)
  func   SS      207674      -23.2       -26.6       15.0         0.0
  func   FF      207674      112.0         0.0       -1.5        -1.5
  shift  SS      207674      143.4         0.0       15.0         0.0
  shift  FF      207674      427.6         0.0       -1.5        -1.5

  mode   corner clock       registers  quadrant insertion    skew earliest  (ps)
  func   SS     array_clk       34818     25904     469.9    51.2    418.7
  func   FF     array_clk       34818     25904     298.8    35.0    263.7

Insertion and skew over all levels pass (645 and 120 ps). The flat setup misses are three ``slot_rdata``
outputs (-23.2, -2.2 and -1.3 ps), and the hold miss is ``slot_wdata[445]`` into its edge station. With the
quadrants' 25,904 registers in the mean, the arrival that the slot budgets count from is about 18 ps
earlier than with the spine's registers alone, which sign-off uses at the top; the port paths lose that
much. It stands as ``own/flat-timing`` in the open list. SLVT, hold-buffer area, tap spread and the layout
checks of both levels pass on the final layouts.
