Cattail-MIC integration notes
=============================

Cattail-MIC is placed once in each tile, on the west side of the PE array, so
that its sixteen slots face the array's edge flops. It needs two clocks, two
resets, the array's edge flops clocked as set out below, a NoC port for AXI4
and AHB-Lite, and power on M8. Every port and register is specified in
*Cattail-MIC interface*. These notes cover what the chip must provide and
what the block assumes of its neighbours.

Pin map
-------

Every signal pin sits on the west edge (x = 0), alternately on M4 and M6,
at the positions below (y in um from the south edge of the 399.222 x
219.240 um block, run ``release-1``). Slots follow the array's row
order with slot 0 at the north, each slot's 68 pins (``slot_fire``,
``slot_stream``, ``slot_wdata``, ``slot_rvalid``, ``slot_rdata``) together.
The supply pins are M8 stripes across the whole block.

.. list-table::
   :header-rows: 1

   * - Pins
     - y (um)
     - Layers
   * - Slots 0 to 7, 13.5 um a slot from the north
     - 109.7 to 218.7
     - M4, M6
   * - ``array_clk``, ``fabric_clk``, ``array_rst_n``, ``fabric_rst_n``
     - 109.3 to 109.6
     - M6, M4
   * - AXI4 write address, write data and strobes, write response
     - 90.5 to 109.2
     - M4, M6
   * - AXI4 read address and read data
     - 73.3 to 90.3
     - M4, M6
   * - AHB-Lite
     - 64.6 to 73.2
     - M4, M6
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 60.8 to 64.5
     - M4, M6
   * - Slots 8 to 15, 7.5 um a slot from 60.6 down
     - 0.5 to 60.6
     - M4, M6
   * - ``VDD``, ``VSS``
     - 20 stripes of each, 1.6 um wide, every 10.8 um, across the block
     - M8

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift
     - Notes
   * - ``array_clk``
     - 714 ps (1.4 GHz at SS)
     - 4 ns
     - enters at the west edge on the spine's centre line and drives the
       block's own H-tree
   * - ``fabric_clk``
     - 1000 ps, asynchronous to ``array_clk``
     - 4 ns
     - same clock as the NoC router's port

Both clocks must run while either reset is asserted, since each reset is
released through synchronizers in both domains. The block is timed with
20 ps of setup and 8 ps of hold uncertainty on each clock. Every path between
the clocks is bounded inside the block, so the chip needs no exception
between them beyond declaring the clocks asynchronous.

Resets
------

``array_rst_n`` and ``fabric_rst_n`` are active low, may be asserted
asynchronously and independently, and are released synchronously inside the
block. Either may be asserted alone while the other domain carries traffic.
What each does to transfers in flight, the minimum assertion length of each
in each mode, and the first access taken after each release are given in
*Cattail-MIC interface, Resets*. The chip's reset controller must meet those
lengths with both clocks running, and the array's schedule and the NoC must
not count on an access offered before the first legal one.

Note that an array reset alone clears the bank map and every stream register,
so software must configure the column again before the schedule restarts,
while SRAM contents are kept as that section describes.

Slot timing
-----------

The slot ports are timed against the array's edge flops beside the west edge:
250 ps for inputs and 285 ps for outputs, out of the 694 ps left after
uncertainty. These budgets only hold if the array's flops are clocked at the
same time as the block's own registers.

Inside the block ``array_clk`` runs through an H-tree of about 372 um to each
quadrant's tap and then through the quadrant's own tree, so the block's
registers are clocked well after the edge of the ``array_clk`` pin. Consider a
load leaving E10 if the array's flops were aligned to the pin. The trunk alone
takes about 340 ps at the plan's signal wire speed, the output then needs
340 + 285 = 625 ps of the 694 ps, and the 69 ps left is less than the flop's
own clock-to-Q (81 ps at SS). Loads would fail setup, and slot inputs, which
the array would launch hundreds of picoseconds before the block's registers
capture, would fail hold. An SDC that assumes matching latency on both sides
signs off clean and hides all of this, so the chip must build what it
assumes.

We therefore hand over the following as an integration requirement. The
array's flops that drive ``slot_fire``, ``slot_stream`` and ``slot_wdata`` and
that sample ``slot_rvalid`` and ``slot_rdata`` must see their clock edge later
than the edge at the ``array_clk`` pin by the block's mean register
insertion, within the tolerance below, at every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Array flop clock arrival after the ``array_clk`` pin (ps)
     - Tolerance (ps)
     - Target of the specification (ps)
   * - SS, 0.63 V, 100 C
     - 398.4
     - 50
     - 450
   * - TT
     - 306.5
     - 40
     - 365
   * - FF
     - 254.0
     - 35
     - 300

The arrivals are the mean clock arrival, midway between early and late, over
the top's own 9,089 array-clock registers, from which the block's SDC counts
the slot budgets (``at_mean_arrival``), with sign-off's extracted wires of run
``top-signoff-11`` (``make slot-arrivals``). The register that the SDC takes
for that mean is clocked within 3.5 ps of it at every corner. The edge
stations' 1,088 slot port registers lie at a mean of 406.5 ps at SS, 313.5 ps
at TT and 260.4 ps at FF. The chip's tree is balanced to the table, not to the
targets that *Cattail-MIC specification, Clocks* derived before the tree was
built.

Over all 34,989 array-clock registers of both levels, flat timing on the same
layouts (``own-clock``) gives 401.7 to 444.6 ps after the pin at SS and 256.3
to 283.8 ps at FF, a skew of 43.0 and 27.5 ps.

On the block's side, the slot budgets count from that mean arrival, not from
the pin. The edge stations, which hold the slot registers E1 and E10 beside
the pins, are clocked off the H-tree and balanced with the spine to the
quadrants' insertion, and sign-off holds every register on a port path within
35.7 ps of the mean (5% of the period). To let an array flop anywhere in the
window meet setup and hold, the block's SDC widens the slot budgets by each
corner's tolerance:

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs, max and min (ps)
     - Outputs, max and min (ps)
   * - SS
     - 300, -50
     - 335, -50
   * - TT
     - 290, -40
     - 325, -40
   * - FF
     - 285, -35
     - 320, -35

The top's sign-off meets these at every corner, and so does the project's
flat timing over both levels, which counts from the register nearest the mean
of all levels (+8.8 ps of setup at SS on the slot inputs, +5.9 ps of hold at
FF, +43.5 and +6.0 ps on the outputs). The minimum at FF is the FF tolerance,
not the 50 ps of SS: a slot input needs about 117 ps of delay at FF to meet
-50 ps, and its hold cells take 2.3 to 3 times that at SS, more than the input
has before it misses setup at 300 ps (``runs/slot_window.rst``). An array
flop clocked up to 50 ps early at FF is therefore outside what the block is
timed for.

Slot ports have no backpressure. The array samples a load at the edge 10
cycles after the edge that sampled its fire, for every slot and bank, and
``slot_rvalid`` is low in every other cycle.

AXI4
----

The AXI4 subordinate serves the tile's DMA engine on ``fabric_clk``, with
128-bit data, 4-bit IDs and 15-bit addresses. Its ports are timed with 500 ps
outside the block on both inputs and outputs, for a NoC router across the
tile, counted like the slot budgets from the mean clock arrival at the
block's fabric-clock registers: 232.1, 173.6 and 140.6 ps after the
``fabric_clk`` pin at SS, TT and FF in release 2.0 (``top-signoff-11``,
``make slot-arrivals``). The router's flops must be clocked at that arrival. The rules below are what the DMA engine's driver must respect. The full
behaviour is in *Cattail-MIC interface, AXI4 subordinate*.

* One write burst and one read burst are served at a time, each in order of
  acceptance. Responses return in the same order, and IDs are returned
  unchanged, so issuing several IDs gains nothing.
* Write data offered before its address waits: ``axi_wready`` is high only
  for beats of a burst whose address was accepted at an earlier edge.
* Only whole words are written. A beat lane with some but not all of its four
  strobes set is not written, and the burst ends with SLVERR. Narrow writes
  of bytes or halfwords therefore always fail.
* ``axi_bvalid`` rises only once every word of the burst is in its SRAM, so a
  read offered after a write's response sees the new data.
* An offered R beat or B response holds its payload until it is accepted,
  also across an array reset.
* A read result that the port has not delivered holds its bank, so writes to
  that bank wait for it: the manager must take R beats without waiting for a
  write response.
* A DMA word is performed only in a bank-cycle that the schedule leaves idle.
  A schedule that uses every bank in every cycle stalls the DMA, and the
  engine's throughput is set by the idle bank-cycles.

The order is free between a DMA access and schedule accesses to the same
word, and between a DMA read and a DMA write in flight to the same word. The
compiler must keep such accesses apart in time where it relies on an order.

AHB-Lite
--------

The AHB-Lite subordinate holds the configuration on ``fabric_clk``, timed
like AXI4. Only word transfers at word-aligned addresses are served, and
other sizes end with ERROR. Every served transfer is carried to the array
clock and back, so it inserts several wait states, and the host should not
expect zero-wait configuration writes. While either domain is in reset, and
until the first legal edge after a release (*Cattail-MIC interface*, Resets),
transfers end with ERROR and change nothing.

The bank map must only be written while the array is idle, because its
change is not ordered with accesses in flight. Idle means that no slot fires
from 14 ``array_clk`` cycles before the write's address phase until its data
phase ends, and that no DMA burst is outstanding. A write to a stream's
``CTRL`` restarts that stream, and fires around the write use the old or new
value as *Cattail-MIC interface, Where requests meet* describes.

Release 1.1 added three read-only registers at ``0x0034`` to ``0x003C``
(``CONFLICTCYCLE``, ``CONFLICTFIRST`` and ``CYCLE``, *Cattail-MIC
interface*, Conflict time stamp), which read as zero in release 1.0, and
``CONFLICT`` reads a conflict one cycle later than before. Release 2.0 has the
same registers in its RTL. Software tells release 1.0 from the later releases
by reading ``CYCLE`` twice, and cannot tell release 2.0 from release 1.1.

Release 2.0
-----------

Release 2.0 is a full re-layout of both levels with release 1.1's function
and spare cells for metal-only ECOs. For the chip nothing changes in the pins,
their order and layers, the outlines or the supplies: both floorplans are
fixed figures, and the layout checks hold the die and the quadrant origins to
them. The clock arrivals that the chip must give the array's flops and the
NoC's flops change to those of *Slot timing* and *AXI4* above. The registers and their addresses are release
1.1's. Every standard cell and wire inside the block is placed anew, so the
block's GDS, netlists, SPEF and timing models must be taken again from
release 2.0's hand-off.

Spare groups
~~~~~~~~~~~~

Each group holds two ``SDFHx1``, two each of ``INVx1``, ``BUFx2``,
``NAND2x1`` and ``NOR2x1``, one each of ``AOI22x1``, ``OAI22x1``, ``XOR2x2``
and ``AO22x1``, all RVT, and two ``TIELOx1`` that hold every input low. The
groups are named ``spare_gNN`` and their cells ``spare_gNN_CELL``.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Grid
     - Copies in the block
     - Groups in the block
   * - ``mic_quad``
     - 77 (``spare_g00`` to ``spare_g76``)
     - 11.34 x 9.72 um over the core, from (x, y) as ``check_spares.py``
       prints it, clear of the SRAMs' halos and pin edges and of the pins
     - 4, mirrored with ``u_quad0`` to ``u_quad3``
     - 308
   * - ``cattail_mic``
     - 45 (``spare_g00`` to ``spare_g44``)
     - 27 x 28 um over the spine and the column, clear of the quadrants, the
       pins and the H-tree's buffers
     - 1
     - 45

``python3 scripts/check_spares.py`` on a level's final DEF lists the free
groups, and ``eco/spares_used.txt`` lists the spare pins that ECOs have
connected (none in release 2.0).

Power
-----

The block's supply pins are on M8, with M7 and M8 straps at the top and M5
and M6 straps in each quadrant. Static IR drop is held to 3% per rail over
the block, shared as 1.0% inside a quadrant and 2.0% in the top. The chip's
grid must deliver the supply at the block's M8 pins with its own drop counted
outside this 3%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - SRAM power at full rate
     - 2.5 mW each, 80 mW for 32 (estimate)
     - the specification's figure, no characterized model
   * - Block power, sustained workload, TT
     - 270.9 mW, of which 60.55 mW in each quadrant (macro power of the four 242.2 mW)
     - run ``release-1``, sign-off power check
   * - Block power, sustained workload, SS
     - not run (sign-off reports TT)
     - 
   * - Leakage at TT
     - 1.11 mW a quadrant, 0.17 mW in the top's own cells
     - run ``release-1``
   * - Static IR drop, inside a quadrant
     - 0.63% on VDD, 0.58% on VSS (limit 1.0%)
     - run ``release-1``, quadrant
   * - Static IR drop, top, at the quadrant copies
     - 1.22% on VDD (``u_quad0``), 1.37% on VSS (``u_quad2``) (limit 2.0%)
     - run ``release-1``, top
   * - Static IR drop over both levels
     - 2.00% at most, on VSS at ``u_quad2`` (limit 3%)
     - ``own-ir`` in ``release-1``

Sign-off draws each quadrant copy's current at its own supply straps and
takes the supplies as ideal at the block's M8 pins, so the chip's grid must
hold its own drop to those pins outside the block's 3%.

Test
----

``scan_en`` selects shift in every scan flop and opens every clock gate.
Shift runs at 250 MHz on both clocks, through 19 chains numbered as in
*Cattail-MIC interface, Scan*. In functional mode the chip holds ``scan_en``
low. SRAMs, synchronizer flops and the five AXI4 handshake flops that the
fabric reset clears asynchronously are not in any chain.

Views
-----

``make handoff`` writes the views of the block and of the quadrant into
``build/handoff/cattail_mic/`` and ``build/handoff/mic_quad/``. They come from
each level's final database and routed DEF (``build/LEVEL/final.odb`` and
``final.def``) and from the parasitics of the level's whole sign-off run
(``build/signoff/LEVEL/parasitics``). No stage of the flow runs, so these
inputs must exist, and ``HANDOFF_SOURCE`` points the target at another build
folder. Release 1.0's views come from the signed-off layouts of run ``release-1``
(``runs/release.rst``).

The files and checks are those of the table below, and each ``MANIFEST`` names the commit and the
database it came from.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - For
   * - GDS
     - ``LEVEL.gds``
     - Chip assembly. The routed DEF streamed with the kit's cells. The
       block's file holds the quadrant's own GDS once, placed four times.
   * - LEF abstract
     - ``LEVEL.lef``
     - The chip's floorplan and routing: signal pins, the VDD and VSS pins
       (M8 on the block, M6 on the quadrant) and an obstruction over the
       whole outline on every layer that the level uses.
   * - Liberty
     - ``LEVEL_MODE_CORNER.lib``, for ``func`` and ``shift`` at ``ss``,
       ``tt`` and ``ff``
     - Chip timing with the level as one cell. Arcs count from the clock
       port, so they include the clock tree inside.
   * - Netlist
     - ``LEVEL.v``
     - Simulation, equivalence and chip timing with the SPEF. It leaves out
       the physical-only cells (tap, fill, decap).
   * - Netlist with physical-only cells
     - ``LEVEL.physical.v``
     - LVS and power connection at the chip.
   * - SPEF
     - ``LEVEL_CORNER.spef``
     - Chip timing with ``LEVEL.v``. The block's files hold the top's nets
       only, and each quadrant instance reads the quadrant's files under its
       own path.
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - The block's constraints of each mode, as sign-off reads them.
   * - Manifest
     - ``MANIFEST``
     - Every file with its sha256, purpose and source, and the notes below
       that apply to the level.

Every text view begins with comment lines that name the commit, the database
or file that it came from and that file's sha256. GDS and SPEF have no such
lines, so ``MANIFEST`` carries their sources.

Each timing model is written in a session of its own, one mode and one
corner, because with several corners loaded the fast model takes the slow
clock-to-output. The model is written from the SDC without its
``set_driving_cell`` lines, since the driver would otherwise be counted into
every arc from that input. The block's model links the quadrant's netlist under
each of the four instances with the quadrant's SPEF, so the arcs of the block's
ports run through the quadrants as routed. To read a slot arc against the
budgets of *Slot timing*, note that the model counts from the edge at the
``array_clk`` pin, while the array's flops are clocked the block's mean
insertion later.

``make handoff`` fails when an input is missing or empty, or when one of
these checks fails. When a level's inputs change, its old views are removed
first, so a failed run leaves none of them behind.

.. list-table::
   :header-rows: 1

   * - View
     - Check
   * - GDS
     - One top cell. Every referenced cell and every master of the DEF is
       defined exactly once, and no cell is empty but ``fakeram7_256x32``.
       The quadrant and each cell that it shares with the block are the same
       in the block's file as in the quadrant's.
   * - Liberty
     - A file for every corner of each mode, named for it, at the kit's
       voltage and temperature of that corner. One cell, whose pins are
       exactly the LEF's signal pins. Timing arcs in every port group of the
       mode.
   * - Read back
     - The layout tool reads every model of the level, and links the netlist
       with its physical-only cells against the kit's LEF and, at the block,
       the quadrant's hand-off LEF, so every master and every connected pin
       exists.
   * - All
     - Every view is present and not empty, the folder holds nothing else,
       and each SPEF equals the sign-off run's file.

The port groups are ``slot_``, ``axi_`` and ``ahb_`` for the block and
``slot_``, ``req_in_``, ``req_out_``, ``bank_``, ``ret_``, ``dma_``,
``cfg_`` and ``rst_n`` for the quadrant in functional mode, and ``scan_`` at
both levels in the shift mode. ``build/handoff/work/LEVEL/liberty.rpt``
counts the arcs of each group. ``make handoff-bad`` runs each check on a
broken copy (a GDS without a cell or with a cell twice, a model without the
``axi_`` pins or of the wrong corner, a missing corner, an empty view, a
netlist with an unknown cell, a folder without its GDS, a build folder
without inputs) and fails unless every one of them fails.

The block's models give these arcs in each port group, read against the
budgets of *Slot timing*, *AXI4* and *AHB-Lite*. Each figure is the largest
first table entry (smallest input slew and load) of its kind in the group,
from ``build/handoff/work/cattail_mic/liberty.rpt`` of run ``release-1``.
The allowed value takes the neighbour's flops at the block's mean clock
arrival of the first table above (``array_clk``) or of the fabric clock
(154.7, 113.8 and 90.7 ps at SS, TT and FF, same run), the clock's uncertainty
(20 ps setup, 8 ps hold) and the budget outside the block: a setup arc may be
at most the period less the uncertainty, the outside budget and the mean
arrival; a hold arc at most the mean arrival less 8 ps; a clock-to-output arc
at most the period plus the mean arrival, less the uncertainty and the
outside budget.

.. list-table::
   :header-rows: 1

   * - Group
     - Arc
     - SS: model, allowed (ps)
     - TT: model, allowed (ps)
     - FF: model, allowed (ps)
   * - ``slot_`` inputs (250 ps outside)
     - setup
     - -58.3, 23.5
     - -72.1, 121.7
     - -58.3, 177.9
   * - ``slot_`` inputs
     - hold
     - 338.3, 412.5
     - 259.9, 314.3
     - 221.4, 258.1
   * - ``slot_`` outputs (285 ps outside)
     - clock to output
     - 687.1, 829.5
     - 528.0, 731.3
     - 440.7, 675.1
   * - ``axi_`` inputs (500 ps outside)
     - setup
     - 232.4, 325.3
     - 166.5, 366.2
     - 138.2, 389.3
   * - ``axi_`` inputs
     - hold
     - 98.1, 146.7
     - 76.5, 105.8
     - 64.5, 82.7
   * - ``axi_`` outputs (500 ps outside)
     - clock to output
     - 453.7, 634.7
     - 309.2, 593.8
     - 236.8, 570.7
   * - ``ahb_`` inputs (500 ps outside)
     - setup
     - 222.7, 325.3
     - 130.3, 366.2
     - 95.8, 389.3
   * - ``ahb_`` inputs
     - hold
     - 76.3, 146.7
     - 59.0, 105.8
     - 49.6, 82.7
   * - ``ahb_`` outputs (500 ps outside)
     - clock to output
     - 472.5, 634.7
     - 345.9, 593.8
     - 275.9, 570.7
   * - ``scan_`` inputs, shift at 4 ns (250 ps outside)
     - setup
     - 430.1, 3,309.5
     - 284.2, 3,407.7
     - 204.8, 3,463.9
   * - ``scan_`` inputs
     - hold
     - 288.8, 412.5
     - 241.8, 314.3
     - 216.8, 258.1
   * - ``scan_`` outputs (285 ps outside)
     - clock to output
     - 1,105.9, 4,115.5
     - 793.3, 4,017.3
     - 621.8, 3,961.1

Every arc lies inside its allowance at every corner. The ``scan_`` rows use
the array clock's figures, which are the tighter ones for setup and output.
Chain 18 shifts on the fabric clock, and its own arcs (``scan_in[18]`` hold
-96.1 ps at SS against 146.7 ps, ``scan_out[18]`` 420.7 ps against 3,634.7 ps)
lie well inside the fabric clock's allowances. ``ahb_htrans[0]`` has no arc,
since the subordinate decodes only ``ahb_htrans[1]`` (nonsequential and
sequential transfers alike). The models do not give the smallest
clock-to-output delays, so hold at the neighbour's flops is judged by the
block's SDC in sign-off, not from this table.

Release 2.0's models (``make handoff`` on the layouts of ``top-signoff-11``,
first outside a release run and then in run ``release-2.0``, whose Liberty
reports are identical) give the arcs below, with the allowances taken as
above from that run's mean arrivals (``make slot-arrivals``: 398.4, 306.5
and 254.0 ps for ``array_clk`` and 232.1, 173.6 and 140.6 ps for
``fabric_clk`` at SS, TT and FF) and, for ``slot_``, the widened budgets of
*Slot timing*. Every arc lies inside its allowance.

.. list-table::
   :header-rows: 1

   * - Group
     - Arc
     - SS: model, allowed (ps)
     - TT: model, allowed (ps)
     - FF: model, allowed (ps)
   * - ``slot_`` inputs
     - setup
     - -37.4, -4.4
     - -70.5, 97.5
     - -68.0, 155.0
   * - ``slot_`` inputs
     - hold
     - 301.9, 340.4
     - 224.3, 258.5
     - 194.0, 211.0
   * - ``slot_`` outputs
     - clock to output
     - 647.2, 757.4
     - 504.5, 675.5
     - 422.6, 628.0
   * - ``axi_`` inputs
     - setup
     - 187.8, 247.9
     - 133.1, 306.4
     - 107.7, 339.4
   * - ``axi_`` inputs
     - hold
     - 171.8, 224.1
     - 134.2, 165.6
     - 112.5, 132.6
   * - ``axi_`` outputs
     - clock to output
     - 532.3, 712.1
     - 375.2, 653.6
     - 289.0, 620.6
   * - ``ahb_`` inputs
     - setup
     - 127.0, 247.9
     - 94.7, 306.4
     - 81.4, 339.4
   * - ``ahb_`` inputs
     - hold
     - 138.3, 224.1
     - 109.5, 165.6
     - 94.2, 132.6
   * - ``ahb_`` outputs
     - clock to output
     - 557.1, 712.1
     - 431.9, 653.6
     - 363.7, 620.6
   * - ``scan_`` inputs, shift at 4 ns
     - setup
     - 490.2, 3,331.6
     - 299.1, 3,423.5
     - 209.8, 3,476.0
   * - ``scan_`` inputs
     - hold
     - 204.9, 390.4
     - 184.2, 298.5
     - 171.0, 246.0
   * - ``scan_`` outputs
     - clock to output
     - 1,203.4, 4,093.4
     - 858.5, 4,001.5
     - 672.5, 3,949.0

Note the following before using the views:

* ``fakeram7_256x32`` is an abstract stub in the kit with no layout, so its
  cell in both GDS files is empty. The chip's GDS needs the memory's layout
  in its place.
* The kit gives the SRAM a typical view only. The models' SRAM arcs use it at
  every corner with the SDC's 10% derate, so they are estimates.
* ASAP7 has one set of extraction rules, so the three SPEF files of a level
  are the same and the corners differ only in the cells.
* The SDCs source sign-off's file ``/opt/signoff/sdc.tcl`` for
  ``at_mean_arrival``. A chip flow without it must give the port delays a
  reference of its own.
* Both modes hold ``scan_en`` constant, so no model has an arc on it.
* The model writer leaves out path exceptions with ``-to`` or ``-through``
  (the bounds between the clocks and the false paths to ``scan_out``), so the
  models can be tighter than the SDC there.
* Reading the quadrant's SPEF under an instance, the timer warns that it
  sums several entries for some of its nets, as it does in the flat timing
  of *Cattail-MIC own sign-off checks*. In the SPEF these are a node's
  ground and coupling capacitances, which the timer counts to ground in any
  case.
