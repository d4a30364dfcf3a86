Hold buffers of the quadrant
============================

Runs ``quad-hold-1`` to ``quad-hold-3``, against the quadrant of run ``release-1``. Release 2.0 places spare
cells in the quadrant, and its fixed core had only 16.3 um2 left below 63% in release 1.0 (*Cattail-MIC
plan*, Spare cells). Hold buffers were the largest area that the flow decides, 3,470 cells of 270.4 um2, so
they were taken down at their cause before the spare count was set. Our target was at most 150 um2 of hold
buffers (3% of the cell area), with setup and hold in the flow no worse than release 1.0's.

Where the buffers were
----------------------

A script on release 1.0's final database followed each chain of ``hold<N>`` cells from its driver to its
loads. Two kinds of path held almost all of them:

.. list-table::
   :header-rows: 1

   * - Driver to load
     - Hold cells
   * - scan flop ``QN`` to the next flop's ``SI``
     - 1,250 (1,369 with the chains through an inverter or buffer)
   * - port buffer to a capture flop's ``D`` (``req_in_``, ``slot_``, ``dma_``, ``cfg_``)
     - 1,060
   * - logic to output ports (``bank_rdata``, ``slot_rdata``, ``req_out_``)
     - about 690
   * - the rest
     - about 350

The scan and port paths behind those buffers were not short of hold on the routed layout. They were far
over the margin, at both corners::

  SI ends behind hold buffers   1,245   hold slack 15 to 40 ps, median 24 ps
  D ends behind hold buffers      650   hold slack 5 to 35 ps, median 16 ps

The same ends already had that slack at the clock stage, right after the repair, so the extraction did
not add it later. The clock stage found 1,307 ends that missed hold, by 33.6 ps at worst and 7 ps on
average (TNS -9,222 ps), and put in 2,396 buffers for them::

  [INFO RSZ-0046] Found 1307 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -33.598 | -9222.169 | u_cfg.cfg_rdata\[23\]$_SDFFE_PP0P_/SI
      final |     253 |    2396 |            0 |    +2.4% |  -5.623 |   -15.940 | req_wdata_e4\[104\]$_DFF_P_/D

The cause is the repair's default. It also pads ends that meet hold narrowly and aims the failing ends
past the margin. On top of that, the quadrant repaired hold three times (clock tree, global route and the
routed database), and each pass added to the last, so one path typically got two or three buffers where one
would do.

Fix
---

Every hold repair now pads only the ends that miss its margin and aims no further (the settings hook in
``tools/hooks``). The quadrant repairs hold first at the global route, on routed estimates, and no longer
on placement estimates at the clock stage. Margins are as before: 5 ps at global route and 3 ps on the
routed database.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Hold-buffer area (um2)
     - Cell area (um2)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - ``release-1``
     - release 1.0
     - 3,470
     - 270.4 (5.26%)
     - 5,140.5
     - +0.04
     - +1.4
   * - ``quad-hold-1``
     - options in every stage
     - 1,716
     - 133.4 (2.68%)
     - 4,977.2
     - +3.0
     - +1.1
   * - ``quad-hold-2``
     - options, and no repair of hold at the clock stage (set from a hook)
     - 1,391
     - 116.1 (2.34%)
     - 4,971.2
     - +3.1
     - +1.0
   * - ``quad-hold-3``
     - the same as ``quad-hold-2``, as committed (d32fd22)
     - 1,404
     - 118.0 (2.37%)
     - 4,976.4
     - +3.3
     - +0.1

Setup and hold are the flow's own timing of the final layout at SS and FF. The router left no marker in any
of these runs. The SLVT share went from 8.2% to 7.2% in ``quad-hold-3``. The quadrant's cell area fell by
164 um2, of which 152 um2 were hold buffers, and that sets the number of spare groups (*Cattail-MIC plan*,
Spare cells).

What was not checked
--------------------

These runs were timed by the flow only. Sign-off timing of the quadrant without the extra padding comes
with the re-layout. The flow's hold margin at the end is 0.1 ps in ``quad-hold-3`` against 1.4 ps in
release 1.0, and sign-off read 3.9 ps more than the flow in release 1.0.
