Fixed outline
=============

Runs ``quad-outline-1`` and ``top-outline-1``, the floorplan stage of each level at commit 3ad4c5e. They
read the netlists and the quadrant's views built at commit b13cbeb: the quadrant's 27,711 cells, as signed
off in ``quad-signoff-6``, and the top's 39,052 cells. Only the floorplan stages ran (``make build/mic_quad/floorplan.def``
and ``make build/cattail_mic/floorplan.def`` with ``PNR_THREADS=3``). Synthesis did not run again, because
its content hash matched.

Cause and fix
-------------

Until now the quadrant's floorplan sized its core from the netlist on every run (cell area times 1.15 plus
the SRAMs, over 63%, at 2.5:1), and the top sized itself from the quadrant's LEF. Any change of synthesis
therefore moved the quadrant's LEF and the whole top, while the outline is one of the specification's
limits. The outlines are now plain numbers in ``flow/mic_quad/setup.tcl`` and
``flow/cattail_mic/floorplan.tcl``, derived once in *Cattail-MIC specification*, Floorplan, Fixed outline.
The quadrant's floorplan now checks the netlist against the fixed core, and the top's floorplan checks the
quadrant's LEF and its own figures.

::

  floorplan: cells 4450.5 um2, SRAMs 2809.0 um2, core 177.390 x 71.280 um, utilization 62.69% with growth 1.15
  [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 179.550 73.440 ) um
  floorplan: die 399.222 x 219.240 um, aspect 1.821, spine 74.52 to 144.720 um

Result
------

Both floorplans are the same as those built from the sized outlines at commit b13cbeb, byte for byte in
``floorplan.def`` and ``floorplan.odb``, so the die, the rows, the SRAM and quadrant placements, the pins
and the power grid are unchanged. The cell counts reports are also unchanged. The top's ``floorplan.rpt``
differs in one line. ``pair_mid_x_um`` was 213.408 um, the middle of a channel counted from the quadrant's
width rounded up to the 0.432 um step, and is now 213.327 um, the middle of the real channel, which is
where the H-tree puts its midpoint. No stage reads that figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sized from the netlist (b13cbeb)
     - Fixed (``quad-outline-1``, ``top-outline-1``)
   * - Quadrant die (um)
     - 179.550 x 73.440
     - 179.550 x 73.440
   * - Quadrant utilization with growth
     - 62.69%
     - 62.69%, limit 63%
   * - Block die (um)
     - 399.222 x 219.240
     - 399.222 x 219.240
   * - Column, channel, spine (um)
     - 27.216, 10.530, 70.200
     - 27.216, 10.530, 70.200
   * - ``floorplan.def`` SHA-256, quadrant
     - ``b8f7009d176a24d8``
     - ``b8f7009d176a24d8``
   * - ``floorplan.def`` SHA-256, top
     - ``af2f638d43dbb2d5``
     - ``af2f638d43dbb2d5``
   * - Top layout check on the top's ``floorplan.def``
     - not run
     - PASS (aspect 1.821, channel 10.530 um, spine 70.200 um)

Checks seen to fail
-------------------

Each new stop was run once on a bad input, outside the committed settings. Every run exited with status 1
and wrote no DEF.

* Quadrant, a scratch copy of the flow with a 60% limit::

    floorplan: cells 4450.5 um2 x 1.15 growth + SRAMs 2809.0 um2 fill 62.69% of the fixed core
    177.390 x 71.280 um (die 179.550 x 73.440 um), over the 60% limit

* Top, the committed flow with a scratch copy of the quadrant's LEF at 181.494 um wide::

    floorplan: the quadrant's LEF is 181.494 x 73.440 um, but the fixed quadrant die is 179.550 x 73.440 um

* Top, a scratch copy of the flow with west x 15.120, east x 207.800, south y 1.100, north y 140.400 and the
  core's east edge at 380.000 um::

    floorplan: the fixed outline of 399.222 x 219.240 um does not hold the quadrants as planned: column of
    13.824 um under 16 um, channel of 13.130 um outside 10 to 12 um, spine of 65.860 um under 70 um,
    quadrants over 15.120 1.100 387.350 213.840 um outside the core 1.296 1.080 380.000 218.160 um,
    quadrant x of 207.800 um off the 0.432 um step, quadrant y of 1.100 um off the rows

``scripts/check_top_layout.py`` now also holds the die, the quadrant's LEF size and the four quadrant
origins to the fixed figures. On the top's ``floorplan.def`` it failed with a settings copy at a 400.000 um
die width, with the wide LEF, with the scratch origins above (all four quadrants reported), and with a
settings copy that lacks ``north_y`` (``no fixed figure north_y``), and passed on the committed settings.

Not run
-------

No stage after the floorplan ran, so placement, routing and sign-off were not repeated on these scripts.
They read the same ``floorplan.odb`` as before. The lower bound of the channel check and the LEF height
comparison were not driven to fail on their own. The headroom at the quadrant is small: 33.8 um2 of cell
area (about 200 cells) before the 63% stop.
