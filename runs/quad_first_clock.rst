First quadrant clock tree
=========================

The quadrant of ``quad_first_placement.rst`` was given its clock tree from ``clk`` (LVT buffers,
``BUFx12f`` at the root), its constraints were read again so that port delays count from the built
tree's mean register arrival, and setup and hold were repaired. Timing is at SS on placement wires, so
the figures are estimates until the quadrant is routed and extracted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Tree
     - 432 buffers (23 ``BUFx12f``, 151 ``BUFx8``, 258 ``BUFx4``), 5,668 sinks
   * - Latency, early to late with derates
     - 195.5 to 257.3 ps
   * - Setup WNS, TNS
     - +0.2 ps, 0
   * - Hold WNS, TNS
     - -42.8 ps, -11,526 ps
   * - Hold buffers
     - 1,285, 114.9 um2, 2.8% of cell area
   * - Cells, cell area, utilization
     - 27,334, 4,151.7 um2, 59.5%

Setup closes at every edge. The worst are E3-E4 at ``req_in_`` (+0.2 ps), E8-E9 (+2.0 ps) and E3-E4 at
``req_out_`` (+10.0 ps), all port paths whose budgets take most of the period.

Hold at the ``req_in_`` ports
-----------------------------

Exactly the 720 ``req_in_`` bits still miss hold after repair, by up to 42.8 ps::

   req_in_bank[39] (input port clocked by clk)
   197.46   clock network delay (propagated)     launch, mean register arrival, early
   235.54   clock network delay (propagated)     capture at req_bank_e4[39], late
     7.07   library hold time
   -42.82   slack (VIOLATED)

Repair put in hold buffers there and then took them back, because each one costs
setup that these paths do not have. The specification gives ``req_in_`` a maximum of 590 ps and a minimum
of 0 ps of outside delay. Inside the quadrant that leaves 714 - 590 - 20 - 8 ps less the flop's setup and
hold and the 5% derate on both clock branches, about 40 ps between the setup and hold limits, while the
E4 registers arrive about 38 ps after the mean with derates.

The fix is a budget change, not a tree change. The source quadrant holds ``req_out_`` for 30 ps past its
mean arrival (its -30 ps minimum), and the spine's wire adds to that, so ``req_in_`` can take a minimum of
30 ps or more. With that minimum most of the misses go away without setup cost. The change belongs in
*Cattail-MIC specification, Quadrant port budgets* and then in both SDCs and ``signoff/mic_quad.toml``.
Until then the quadrant's hold at ``req_in_`` stays open.

Not checked: the fast corner, where hold is worst, and the SRAMs' own clock arrival against their input
registers on routed wires.
