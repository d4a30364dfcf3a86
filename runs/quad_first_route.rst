Quadrant to GDS
===============

Runs ``quad-final-7``, ``quad-signoff-1``, ``quad-expA``, ``quad-expB`` and ``quad-final-9``, from commit
28a1173 on. These take the quadrant from its clock tree through global route, detailed route, a repair on
the routed database and fill to a streamed GDS, and give it its first whole sign-off run.

Both corners in one session
---------------------------

Up to the clock stage the flow loaded the slow corner only, so hold was repaired at SS while sign-off times
hold at FF as well. From ``quad-final-7`` on, every stage loads SS and FF as two corners: setup repair works
at SS and hold repair at both. The timer also needs the extraction through a SPEF: the first routed report
(without it) had no wires in it and showed -18.4 ps where the extracted figure was -21.4 ps.

SRAM clocks
-----------

The first routed quadrant had 4,757 hold buffers. Of those, 2,470 sat on nets inside the quadrant, most of
them on SRAM inputs. The kit's SRAM model wants 50 ps of hold at every corner, and the tree builder had
clocked the SRAMs like the flops. The clock stage now takes the SRAMs' clock pins off the tree and clocks
each pair from its own buffer, fed by one root buffer beside the ``clk`` pin, so that the SRAMs see the
clock about 100 ps (FF) to 200 ps (SS) before the flops that launch into them. Setup into the SRAMs had
398 ps to spare, so that shift costs nothing.

The root buffer was first named like its net (``sram_clk_root``). The netlist readers of sign-off stopped on
that (``Cannot add cell `\sram_clk_root' because a signal with the same name was already created``), which
made rtl, structure, crossings, equiv, gatesim, power and ir fail to run in ``quad-signoff-1``, and the
extractor left the net without parasitics. The buffer is now ``sram_clk_root_buf``.

First whole sign-off (``quad-signoff-1``)
-----------------------------------------

On the layout of ``quad-final-7``: lock, size, design, lvs, grid, placement, coverage, macros, corners,
bench, routing, drc (16,695 markers only in the 11 rules that stock blocks break too), mutants, exceptions,
clocks, constrained and sdc passed. Besides the checks stopped by the name above, it failed:

::

  FAIL  electrical   fail port_buffers: 150 ports meet logic with no buffer or pad between: cfg_valid,
                     dma_cancel, req_in_bank[12], ...
  FAIL  slack        fail setup/func/SS: -0.001718 ns, req_in_bank[16] to req_bank_e4[16]$_DFF_P_/D
                     fail hold/func/SS: -0.012586 ns, req_in_wdata[404] to req_wdata_e4[404]$_DFF_P_/D
                     fail hold/shift/SS: -0.047583 ns, scan_in[0] to u_cfg.cfg_rdata[27]$_SDFFE_PP0P_/SI;
                       724 of 13320 endpoints miss
  ERROR record       runs/signoff.csv has no row for mic_quad

The fixes that followed: ``buffer_ports`` after global placement; ``scan_en`` left free in the flow's
constraints, so that repair sees the shift paths into SI, which the functional mode's case analysis hides;
and ``--record`` on the whole run.

A try at shift hold in a stage of its own, with the shift mode's constraints loaded, broke setup badly
(-61 to -127 ps after it): with a 4 ns shift clock the repair saw no setup cost in buffers that the
functional paths share. It was dropped for the free ``scan_en`` above.

Skew bound and port buffers
---------------------------

The hold misses at SS sat on the ``req_in_`` capture registers, which the tree clocked 44 ps after the mean
arrival that the port budgets count from. The layout tool's tree builder spends skew on setup unless it is
bounded. Two runs to detailed route, both with port buffers:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Setup WNS at route (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - ``quad-expA``
     - as built
     - -11.0
     - -186.2
     - -5.2
   * - ``quad-expB``
     - skew bounded to 40 ps
     - -22.3
     - -1330.3
     - -1.1

The bound was left out. A third run (``quad-expC``) with LVT ``BUFx4`` port buffers in place of the default
reached -13.2 ps and -2689 ps at route, and was dropped too.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
     - Utilization
   * - ``quad-final-7``
     - final, before port buffers
     - -0.7
     - -3.5
     - -15.7 (SS)
     - 35,222
     - 5,078.2
     - 62.3%
   * - ``quad-final-9``
     - final
     - -5.9
     - -24.1
     - -1.3
     - 35,890
     - 5,105.2
     - 62.5%

In ``quad-final-9`` the router left no marker after the repair on the routed database, hold buffers are
3,121 cells and 4.91% of the cell area, SLVT is 6.3% of the cells and the four scan chains hold 1,619 flops
each. The setup misses are port paths of the tight quadrant budgets: ``req_in_`` into E4 (-5.9 ps),
``req_out_wdata`` (-2.9 ps), ``bank_rdata`` (-1.3 ps) and ``slot_rdata`` (-0.8 ps), each with its port
buffer now. Mean register insertion is 250.1 ps at SS (late) and 121.7 ps at FF (early), the figure that
the top balances its spine registers to.

.. image:: mic_quad_final.png
