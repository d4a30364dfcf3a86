Slot window and the top's clock balance
=======================================

Runs ``slot-window-1`` to ``slot-window-6``, ``quad-signoff-8`` and ``top-signoff-11``. The top's SDCs now
carry the slot budgets widened by the array flops' clock tolerance (*Cattail-MIC integration notes*, Slot
timing), with the RTL of the AHB-Lite and AXI4 reset mends, and the top was laid out once more. The quadrant's
layout is release 2.0's (``tools/base_layout/mic_quad.txt``, rebuilt byte for byte).

Budgets at -50 ps at every corner
---------------------------------

The first three runs timed the slot inputs and outputs with -50 ps minimum delays at every corner, as the
integration notes stated, and 300 and 335 ps maximum delays. Figures are the top's flow at global route
(slot paths, worst) and, for ``slot-window-3``, flat timing on the same global route with the quadrant's
final netlist and SPEF (``own-timing``'s scripts).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS
     - Hold at FF
   * - ``slot-window-1``
     - budgets widened, flow margin of 35 ps on slot input hold
     - -133.9 ps (slot_wdata into the edge stations)
     - +10.0 ps
   * - ``slot-window-2``
     - slot input hold margin 15 ps
     - -72.5 ps
     - +9.6 ps
   * - ``slot-window-3``
     - spine clock trees buffered at least every 40 um
     - -70.7 ps top, -26.6 ps flat
     - +8.9 ps top, -3.6 ps flat

Each slot input needs about 117 ps of delay at FF to meet -50 ps of hold against the reference register
(its early clock at 267.5 ps, the edge station's late clock at 320.7 ps, 8 ps of uncertainty and 6 ps of
hold time), and the same path has about 320 ps at SS before it misses setup at 300 ps. The hold cells cost
2.3 to 3.1 times their FF delay at SS (HB4xp67: 34.1 ps rising at FF, 104.1 ps falling at SS). Summing each
input's setup slack and 2.6 times its hold slack gave a worst window of +14.5 ps against the top's
reference, but -10.6 ps on 8 inputs against flat timing's, so no trade of hold cells meets -50 ps at FF in
both. The notes' own table allows the array's flops 35 ps at FF and 40 ps at TT, and the SDCs now widen
each corner by its own tolerance: -50, -40 and -35 ps minimum at SS, TT and FF.

Clock balance
-------------

``slot-window-4`` (budgets by corner) still missed flat timing by -8.9 ps of input hold at FF and -39.4 ps
of output setup at SS, and the skew over all levels was 96.4 ps at SS. Mean clock arrivals over register
groups in flat timing on that global route:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - SS (ps)
     - FF (ps)
   * - Quadrants
     - 25,936
     - 406.8
     - 248.4
   * - Spine, edge stations aside
     - 7,997
     - 451.8
     - 279.1
   * - Edge stations
     - 1,088
     - 466.0
     - 291.6

The spine is balanced to the quadrants' pin arrival plus their mean inner insertion, which the quadrant's
report measured with the quadrant SDC's BUFx2 driving its clk pin. In the top a tap's BUFx8 drives it. Measured
with the tap's cell and from the pin, the insertion is 225.9 ps late at SS, not 250.8 ps, so the spine had
been balanced 25 ps late, which is also why the skew grew from release 1.0 to release 2.0.
``slot-window-5`` balanced to the corrected figure (one delay buffer a spine tap, not two):

.. list-table::
   :header-rows: 1

   * - Group
     - SS (ps)
     - FF (ps)
   * - Quadrants
     - 421.9
     - 259.9
   * - Spine, edge stations aside
     - 432.1
     - 270.0
   * - Edge stations
     - 441.2
     - 277.5

Skew over all array-clock registers fell to 52.3 ps at SS and 40.2 ps at FF, and flat timing at global route
read -4.9 ps of setup (one slot input) and +3.5 ps of hold.

Layout and sign-off
-------------------

``slot-window-6`` is the committed flow (commits a91d540 to 8f3f4c8) run to the end, on 4 threads. The first
detailed route left two shorts among repair buffers at (206.8, 76.4) um in the spine's middle after 20
rounds (21 min), and the route stage now continues such a call once from its wires, which cleared them.
Repair and fill routed clean. The flow's own timing read +4.2 ps of setup and +4.5 ps of hold with its
margins, on 61,502 cells (9,510.0 um2).

.. image:: cattail_mic_slot_window.png
   :width: 600

``quad-signoff-8`` (``make signoff-quad SIGNOFF_JOBS=8``, 12 min) and ``top-signoff-11`` (``make
signoff-top SIGNOFF_JOBS=8``, 1 h 26 min, alone on the machine)::

  SIGNOFF PASS mic_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: setup_slack_ns=0.005064 hold_slack_ns=0.0022 power_mw=60.316
  SIGNOFF PASS cattail_mic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: synth_cells=41129 placed_cells=61502 cell_area_um2=9510 setup_slack_ns=0.006288
           hold_slack_ns=0.006794 power_mw=271.52 ir_drop_pct=1.365 router_violations=0
           drc_violations=0
  reference array_clk u_dma.u_engine.g_lane[3].u_lane.read_data_q[3][73]$_DFFE_PP_/CLK 0.254345 (FF)

Sign-off read the slot budgets of each corner (-50 ps at SS, -35 ps at FF in ``effective.sdc``) and passed
all 48 slack items. The bench's 15 items include the three new checks, on the RTL of 10a1cb8.

The project's own checks on both runs:

.. list-table::
   :header-rows: 1

   * - Check
     - ``release-2.0`` first layout (``top-signoff-10``)
     - This layout (``top-signoff-11``)
   * - Flat setup at SS, hold at FF
     - +23.7 ps, **-6.2 ps**
     - +8.8 ps, +2.2 ps (a quadrant path, as in the quadrant's own sign-off)
   * - Flat slot inputs, setup at SS and hold at FF
     - not separated
     - +8.8 ps, +5.9 ps
   * - Flat slot outputs, setup at SS and hold at FF
     - not separated
     - +43.5 ps, +6.0 ps
   * - Insertion and skew over 34,989 registers, SS
     - 490.5 ps, 85.5 ps
     - 444.6 ps, 43.0 ps (FF 283.8 ps, 27.5 ps)
   * - H-tree taps on sign-off's extraction
     - 8.2 ps
     - 1.3 ps (205.9 to 207.2 ps at SS)
   * - SLVT share, top
     - 8.8%
     - 11.4%
   * - Hold buffers, top
     - 0.91%
     - 1.32% (1,556 cells, 126.0 um2)
   * - IR over both levels, worst
     - 2.10%
     - 2.10% (VSS at ``u_quad2``)
   * - Scan shift, top
     - 19 chains, 36,946 flops
     - 19 chains, 36,941 flops (the five AXI4 handshake flops now clear asynchronously and are not
       scan flops)

``own-reset-paths``, ``reset-x-check``, the spare checks and both digests, ``own-quad-layout`` and
``own-top-layout`` pass. ``make slot-arrivals`` gave the arrivals in the integration notes' table: a mean of
398.4, 306.5 and 254.0 ps over the top's registers at SS, TT and FF, and 406.5, 313.5 and 260.4 ps over the
edge stations' 1,088 slot port registers. ``make port-groups`` still reads -3.09 ps of hold at the
quadrant's ``scan_out[0]`` in shift at FF on the flow's extraction, where the quadrant's sign-off reads
+2.2 ps.

``make handoff`` on these layouts (under 10 min) wrote 15 views a level and passed its GDS, read-back and model
checks; the models' arcs lie inside every allowance (*Cattail-MIC integration notes*, Views). The fabric
clock's mean arrival moved from 154.7 to 232.1 ps at SS with the buffered spine trees. Not run: a release
run from a clean clone.
