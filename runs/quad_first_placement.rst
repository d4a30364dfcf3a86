First quadrant synthesis and placement
======================================

.. image:: quad_first_placement.png
   :width: 700

This is the first run of ``mic_quad`` at full size through placement, with ``STREAMS_PER_SLOT = 3``. The
quadrant RTL was taken from the working tree shortly before it was committed, and the committed files
are the same, byte for byte (SHA-256 prefixes below), so the make flow finds nothing to rebuild on them.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 12 digits)
   * - ``rtl/mic_pkg.sv``
     - 85fb8053ff33
   * - ``rtl/mic_stream.sv``
     - e08617bd45a5
   * - ``rtl/mic_slot.sv``
     - 18b84bc4b5ca
   * - ``rtl/mic_bank.sv``
     - f3ade4be2534
   * - ``rtl/mic_quad_cfg.sv``
     - d45454be3318
   * - ``rtl/mic_quad.sv``
     - 1a98f08a6bfb

Timing is at SS with 5% OCV on cells and nets, 10% on the SRAM, 20 ps setup and 8 ps hold uncertainty,
ideal clocks and wires estimated from placement. Figures that pass through the SRAM rest on its
typical-only model and are estimates.

Cell counts
-----------

Cells are standard cells without taps. Synthesis maps every flop to the LVT ``DFFHQNx*``, and the
floorplan swaps each for its scan twin ``SDFHx*``. The placed count includes repair buffers and the scan
flops, but no clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - Cells
     - 23,543
     - 25,718
   * - Flops (scan flops)
     - 5,660
     - 5,660 (5,660)
   * - Clock gates
     - 24
     - 24
   * - Buffers
     - 4
     - 907
   * - Inverters
     - 5,405
     - 6,677
   * - RVT / LVT / SLVT cells
     - 13,020 / 9,203 / 1,320
     - 12,128 / 11,730 / 1,860
   * - SLVT share
     - 5.6%
     - 7.2%
   * - Cell area (um2)
     - 3,421.7
     - 3,966.8
   * - SRAM area (um2)
     - 2,809.0
     - 2,809.0

The quadrant is about a third of the plan's estimate of 67,000 cells. Many inverters come from the
flops, which have only QN, since synthesis keeps every register's stored value as the RTL writes it.

Sizing parameter
----------------

Each value was built from a scratch copy of ``mic_pkg`` in the build folder, through the same synthesis
and placement. The top's counts are those of its own first trial at 3 streams (44,366 synthesized,
76,570 placed), which change little with the parameter.

.. list-table::
   :header-rows: 1

   * - ``STREAMS_PER_SLOT``
     - Quadrant synthesized
     - Quadrant placed
     - Placed WNS (ps)
     - All levels placed (4 quadrants and top)
   * - 1
     - 15,003
     - 16,741
     - +1.9
     - about 143,500
   * - 2
     - 19,442
     - 21,284
     - +1.4
     - about 161,700
   * - 3
     - 23,543
     - 25,718
     - -4.6
     - about 179,400
   * - 4
     - 28,157
     - 30,566
     - -3.9
     - about 198,800

No value in the accepted range reaches 300,000 placed cells. The nearest is 4, at about 199,000, and
every level stays far under 110,000 synthesized cells (quadrant 28,157, top 44,366). We propose
``STREAMS_PER_SLOT = 4``.

Floorplan
---------

The core is sized from the cell area after the scan swap (3,834 um2), times 1.15 for the clock tree,
repair and hold buffers, plus the SRAMs, over 63%. At the specification's 2.5:1 this gives
169.29 x 69.12 um once the width is on the site grid and the height on the 2.16 um step that puts the
SRAMs' M4 pins on M4 tracks. The die adds four rows on each side.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 171.45 x 71.28 um
   * - Core
     - 169.29 x 69.12 um, aspect 2.449
   * - Utilization at placement (cells and SRAMs over the core)
     - 57.9%
   * - SRAM row
     - four facing pairs on the north edge, left one MY, channel 8.64 um, halo 1.08 um
   * - Pins
     - 1,882 on the south edge on M3 and M5, 592 west of ``clk``, 1,289 east of it
   * - Power grid
     - M1 and M2 rails, M5 and M6 straps at 5.4 um, M4 to M5 vias on the SRAMs, pins on M6

The layout check passes on the placed DEF (``make quad-check``). To see that it can fail, we moved
``bank_tag[5]`` to the north edge in a copy of the DEF, and dropped the ``scan`` line from a copy of
the counts report::

   FAIL  every pin on the south edge (1 off it: bank_tag[5])
   FAIL: 1 of the layout checks failed
   FAIL  check could not run: LayoutError('figure scan missing from .../no_scan.counts.rpt')

A narrowed aspect range (2.5 to 2.53) also failed, with ``FAIL  aspect 2.449``.

Timing by edge
--------------

Worst setup slack of each edge of the load pipeline after placement and design repair. Levels count
the cells of the worst path, the launching flop included.

.. list-table::
   :header-rows: 1

   * - Edge
     - Slack (ps)
     - Levels
     - Worst path
   * - E1-E2
     - +124.6
     - 1
     - ``slot_stream[0]`` to ``g_slot[0].u_slot.stream_q[0]``
   * - E2-E3
     - -4.6
     - 18
     - ``u_stream.at_last[1]`` to ``u_stream.addr[11]`` (slot 0, stream 2)
   * - E3-E4, out
     - +55.0
     - 2
     - ``g_slot[2].u_slot.req_write`` to ``req_out_write[2]``
   * - E3-E4, in
     - +12.6
     - 1
     - ``req_in_valid[1]`` to ``req_valid_e4[1]``
   * - E4-E5
     - +1.5
     - 13
     - ``req_bank_e4[2]`` to ``g_bank[7].u_bank.sram_addr[6]``
   * - E5-E6
     - +384.9
     - 2
     - ``g_bank[1].u_bank.sram_wdata[24]`` to its SRAM
   * - E6-E7
     - +302.9
     - 2
     - SRAM of bank 0 to ``g_bank[0].u_bank.dma_result[29]``
   * - E7-E8
     - +67.2
     - 2
     - ``g_bank[7].u_bank.bank_tag[15]`` to ``bank_tag[127]``
   * - E8-E9
     - +40.5
     - 5
     - ``ret_rdata[95]`` to ``g_slot[2].u_slot.rdata[27]``
   * - E9-E10
     - +96.4
     - 2
     - ``g_slot[0].u_slot.rvalid`` to ``slot_rvalid[0]``
   * - configuration
     - -1.3
     - 12
     - ``u_cfg.stream_read[0]`` to ``u_cfg.read_word[12]``

WNS is -4.6 ps and TNS -5.8 ps, against the goal of -36 ps. Hold with ideal clocks is -7.4 ps, the
uncertainty and hold time at the ports with a minimum delay of 0.

Two paths in the RTL are long. The stream's next address (E2-E3) runs from the level-wrap flags through
the step select into a 15-bit sum that synthesis built as a chain of seven ``FAx1`` carry cells::

   g_slot[0].u_slot.g_stream[2].u_stream.at_last[1]$_SDFF_PP1_/QN   70.21
   _24362_/Y (AND2x2_ASAP7_75t_L)                                  197.01
   _24385_/CON (FAx1_ASAP7_75t_L)                                  318.08
   _24447_/CON (FAx1_ASAP7_75t_L)                                  571.87
   g_slot[0].u_slot.g_stream[2].u_stream.addr[11]$_SDFFE_PP0P_/D   670.21
   slack (VIOLATED)                                                 -4.57

Choosing the step from registered wrap flags, or forming ``ADDR + STEPn`` for each level a cycle ahead,
would take the select out of the adder's path. The configuration read mux (``u_cfg.stream_read`` to
``u_cfg.read_word``, 12 levels) is the other. Both met after the clock stage's repair (E2-E3 +16.2 ps,
see ``quad_first_clock.rst``), so neither blocks the flow.

Flow settings decided here
--------------------------

* Synthesis maps to plain ``DFFHQNx*`` flops, and the floorplan swaps them for ``SDFHx*`` by database
  edits. Synthesis would otherwise be free to use a scan flop's SI and SE as a functional mux, and the
  chain order needs placement anyway. The core is sized after the swap.
* Repair first swapped most scan flops to RVT and brought in ``xp`` cells. The layout now bars flops
  other than the LVT ``SDFH`` and the kit's weak cells, as synthesis does.
* The four chains are stitched after global placement, each in a horizontal stripe, west along its lower
  half and back east along its upper half, so both ends lie near the scan pins at the east end of the
  spine edge. A chain inverts at each flop, because ``SDFH`` has only QN.
* In functional mode ``scan_en`` is held at 0 by case analysis, and paths from ``scan_in`` and to
  ``scan_out`` are false with their reason in the SDC. The shift mode times them at 4 ns.

Sign-off and run times
----------------------

``make quad-early`` (``signoff run --early`` on the placed DEF) gave SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passing in both modes::

   PASS  exceptions   3 of 3 items passed, 170 s
   PASS  constrained  19 of 19 items passed, 171 s
   PASS  sdc          20 of 20 items passed, 174 s
   figures: timed_endpoints=24944 exceptions=4 excepted_endpoints=8

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time, 8 threads
   * - Synthesis
     - 25 s
   * - Floorplan, scan swap, pins, power grid
     - 2 s
   * - Placement and repair
     - 16 s
   * - Abstract LEF and Liberty
     - 7 s
   * - Early sign-off
     - 3 min

Not checked here: routing, parasitics from extraction, the fast corner, IR drop and the chains in
simulation. The abstract views in ``build/mic_quad/abstract`` come from this placement, so their
Liberty has no clock insertion inside the quadrant.
