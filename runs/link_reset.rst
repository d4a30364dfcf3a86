Link resets
===========

Runs ``reset-paths-1`` (before) and ``reset-paths-2`` (after) of the own check ``own-reset-paths``, the
bench runs of ``tests-9``, the DMA and AHB unit benches, ``top-final-8`` (the top's flow on the first form
of the change, 4 threads) and ``top-final-9`` (the change as it stands).

Cause
-----

``mic_reset`` cleared the array side's link synchronizer with the AND of both raw resets. On a fabric
reset alone, ``array_link_reset_n`` therefore fell at an arbitrary point of the array clock period, while
the DMA engine, the array sides of the crossing FIFOs and the configuration handshake take it as a
synchronous reset. Some of those registers could take it one cycle before others, or go metastable, and a
DMA word with a half-reset address or write flag could reach a live quadrant before ``dma_cancel`` rose.
``fabric_link_reset_n`` did the same to the fabric side on an array reset alone.

The check
---------

``flow/signoff/reset_paths.tcl`` times, with ideal clocks and no exceptions, every path from one raw reset
into a register of the other clock domain, through logic and through the flops' clear and preset pins.
Paths into the first stage of a synchronizer are left out. ``scripts/own_reset_paths.py`` fails on any
path found, and on a report that is incomplete or that it cannot read. A small netlist with the fault
(``tests/cases/reset_paths/fault.v``) fails it with 3 paths (``make own-reset-paths-bad``).

On the frozen design it lists 630 paths, for example::

  reset fabric_rst_n clock array_clk data_pins 30926 first_stages_left_out 60 paths 510
  reset array_rst_n clock fabric_clk data_pins 6060 first_stages_left_out 63 paths 120
  path fabric_rst_n -> u_dma.u_engine.g_lane[0].u_lane.done_q[2]$_SDFF_PP0_/D through u_reset.u_array_link_sync.stage[1]$_DFF_PN0_/RESETN
  path fabric_rst_n -> u_dma.u_w_fifo.wr_binary_seen_q[0]$_SDFF_PP0_/D through u_reset.u_array_link_sync.stage[1]$_DFF_PN0_/RESETN,u_dma.u_w_fifo.u_wr_gray_sync.stage[1][3]$_DFF_PN0_/RESETN
  path array_rst_n -> u_ahb.u_fabric.ahb_hrdata[24]$_SDFFE_PP0P_/D through u_reset.u_fabric_link_sync.stage[1]$_DFF_PN0_/RESETN,u_ahb.u_fabric.u_acknowledge_sync.stage[1]$_DFF_PN0_/RESETN

Of the 510 paths from ``fabric_rst_n``, 352 end in the engine's lanes, and the rest in its queues, the
FIFOs' array sides and the configuration handshake.

Fix
---

Each raw reset now reaches the other domain only at the first stage of a synchronizer, and the link goes
down in steps that each side takes on its own clock (*Cattail-MIC interface*, Resets):

* The array side holds the engine and the configuration sequence (``array_link_hold_n``) when its
  synchronizer shows a fabric reset, or on the third edge of an array reset. The engine drops its
  link-ready flag and raises ``dma_cancel``.
* The fabric side clears its half of the FIFOs and of the AHB-Lite handshake (``fabric_link_reset_n``)
  when its synchronizer shows the flag low. Its front ends are closed before that, by their own reset or by
  an array reset seen through a synchronizer (``fabric_link_up``).
* The array side clears its own half (``array_link_reset_n``) when its synchronizer shows the fabric side
  cleared, and lets the engine run again once both resets are released.

Neither side clears its pointers or toggles while the other still reads them. The fabric side's
synchronizer of the flag has no clear, so it follows the engine through a fabric reset too. Synchronizer
stages stay plain flops, off the scan chains. The front end lost its own synchronizer of the link reset,
which is now a fabric-clock signal. The DMA unit bench then measured ``dma_cancel`` high for only 11 cycles
after a fabric reset of the minimum length, against the specification's 12, so the engine's clearing
period grew from 6 to 7 cycles.

Three more steps followed from checks that failed on the first form of the change:

* Equivalence of the routed top (``eqcheck-top`` on ``top-final-8``) ended without an answer (exit 2, no
  relation between the registers found within 600 s), with the resets held 2 and then 8 ticks. The array
  side then cleared its half of the link only after the array reset's release, so the array side's FIFO
  pointers were still unset when the reset ended. The array side now clears its half as soon as its
  synchronizer shows the fabric side cleared, also while an array reset is held, and the equivalence job
  holds the resets for 16 ticks. The synthesized netlist then passed in under a minute.
* The new reset cases of the ``fabric_reset`` run found words of a burst, held in banks that slots kept
  busy, written after a fabric reset. The bench leaves the slots idle in the cycle in which it asserts the
  reset, and the array side now takes a fabric reset three or four edges later, so a held word whose bank
  is idle in that cycle is written. The interface now says so, and that case allows old or new data. The
  DMA unit bench keeps every bank busy through the reset and still checks that ``dma_cancel`` drops them.
* The AHB unit bench judged a transfer cut by the link from ``fabric_link_reset_n``, while the subordinate
  now ends it on ``fabric_link_up``, which falls first on an array reset. It now reads ``fabric_link_up``.

On the changed netlist the global router took the H-tree's west branch partly down to M4, and the west
pair of quadrants was clocked 16 ps after the east pair (limit 15 ps). The global route stage now steps
the later pair's tap buffers up until the pairs lie within 5 ps (``top-final-9``: BUFx8 to BUFx16f on the
west pair, 15.8, 11.8 and 6.1 ps after each step, then 10.7 ps after the last, which the loop keeps).

Result
------

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen RTL
     - Changed RTL
   * - ``own-reset-paths``, synthesized netlist
     - 630 paths (510 and 120)
     - 0
   * - ``own-reset-paths``, routed netlist
     - 630 paths (``top-final-7``)
     - 0 (``top-final-8``, ``top-final-9``)
   * - Bench, all runs (``tests-9``)
     - pass
     - pass, 10 runs with ``dma_rate`` and the reset cases in every DMA phase
   * - DMA unit bench, resets in every phase of a transfer
     - pass
     - fails with 6 clearing cycles (``dma_cancel`` high 11 cycles), passes with 7
   * - AHB unit bench, 30 reset runs
     - pass
     - pass, with the link judged from ``fabric_link_up``
   * - Four-state reset check
     - pass
     - pass, control outputs known 2.142 ns after both resets
   * - Equivalence of the routed top
     - pass, RTL against layout
     - pass in two steps, 5,052 and 27,130 points (``tools/README.rst``)
   * - Top flow: setup, hold, router markers
     - +33.9 ps, +10.3 ps, 0 (``top-final-7``)
     - +28.7 ps, +9.1 ps, 0 (``top-final-9``)
   * - Top cells, cell area, SLVT share
     - 59,287, 9,220.3 um2, 10.1%
     - 60,748, 9,319.2 um2, 9.2%
   * - H-tree tap spread at SS, final report
     - 3.8 ps
     - 0.3 ps, west taps BUFx16f
   * - Scan shift, 19 chains
     - pass
     - pass, 36,779 flops, longest chain 4,438 (``top-final-8`` and ``top-final-9``)

The whole sign-off of the changed design is run ``clean-signoff-1`` (``clean_signoff.rst``), from a fresh
clone with an empty build folder: both levels end in SIGNOFF PASS, and its top layout is ``top-final-9``
byte for byte. Runs ``top-signoff-7`` (frozen RTL, finer grid) and ``top-signoff-8`` (``top-final-8``) were
stopped once the RTL under them had changed, after 11 and 12 checks had passed and none had failed.
``top-signoff-9`` (``top-final-9``) had passed 13 checks when the machine it ran on was shut down.
