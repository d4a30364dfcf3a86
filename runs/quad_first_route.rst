Quadrant to GDS
===============

Runs ``quad-final-7``, ``quad-signoff-1``, ``quad-expA``, ``quad-expB``, ``quad-final-9``, ``quad-final-10``
and ``quad-signoff-3``, from commit 28a1173 on. These take the quadrant from its clock tree through global route, detailed route, a repair on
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
   * - ``quad-final-10``
     - final
     - -5.2
     - -33.9
     - -2.2
     - 35,970
     - 5,107.5
     - 62.5%

``quad-signoff-2`` ran on ``quad-final-9`` and was stopped once its main checks had answered: electrical
passed with the port buffers, and shift hold still missed at 724 endpoints. Those were the ``req_in_`` D
pins, whose minimum input delay the shift mode had at 0 against 30 ps in the functional mode, and the
first flop of each chain, whose hold from ``scan_in`` the flow did not time. ``quad-final-10`` takes the
functional minimum in shift too (the drivers are the same E3 registers of the other quadrants, over the same
wires) and times hold from ``scan_in`` in the flow.

In ``quad-final-10`` the router left no marker after the repair on the routed database, hold buffers are
3,206 cells and 4.97% of the cell area, SLVT is 7.0% of the cells and the four scan chains hold 1,619 flops
each. The setup misses are port paths of the tight quadrant budgets: ``req_in_`` into E4 (-5.2 ps),
``req_out_wdata`` (-2.1 ps) and ``bank_rdata`` (-0.9 ps), each with its port buffer now. Mean register
insertion is 250.6 ps at SS (late) and 122.1 ps at FF (early), the figure that the top balances its spine
registers to.

Whole sign-off on ``quad-final-10`` (``quad-signoff-3``)
--------------------------------------------------------

26 checks passed and one failed. Excerpt of the report:

::

  PASS  structure    7 of 7 items passed
  PASS  crossings    2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  parasitics, electrical, corners, routing, bench, coverage, macros, power, rtl, ir, gatesim
  PASS  drc          3 of 3 items passed
          note: 16631 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  exceptions, constrained, clocks, sdc, mutants
  FAIL  slack        33 of 36 items passed
          fail setup/func/SS: -0.004259 ns, req_in_valid[3] to req_valid_e4[3]$_SDFF_PP0_/D;
            6 of 13316 endpoints miss
          fail hold/func/SS: -0.001871 ns, req_in_wdata[493] to req_wdata_e4[493]$_DFF_P_/D;
            10 of 13316 endpoints miss
          fail hold/shift/SS: -0.001871 ns, the same endpoint
  SIGNOFF FAIL mic_quad (not signed off): 26 passed; failed: slack

Figures of the run: power 60.4 mW at TT (51.3 mW of it the SRAM model's), static IR drop 0.60% (4.2 mV),
clock latency 230 ps and skew 29 ps at SS, port skew 17 ps, clock slew 32 ps, utilisation 63.3% as
sign-off counts it (taps included; 62.5% without).

The remaining misses are the E4 capture of ``req_in_`` at SS. The setup miss on ``req_valid_e4[3]`` has
23 ps of hold slack, and its register is clocked 43 ps before the mean arrival, so a few ps of useful skew
on that register would close it. The hold misses have about 14 ps of setup slack, less than a hold buffer
costs at SS. Neither was tried in this pass; both stand in ``signoff/pending`` as ``mic_quad:slack``.

.. image:: mic_quad_final.png

The picture is the quadrant's final layout from the clean build of commit 6d3dd0e, drawn by ``make
quad-image``: the eight SRAMs over the routed wires, and the 1,882 pins of the spine edge coloured by name
group with each group's span below.
