Release 2.0 re-layout
=====================

Runs ``quad-relayout-1`` to ``quad-relayout-4``, ``quad-signoff-7``, ``top-relayout-1`` to
``top-relayout-3`` and ``top-spares-1`` to ``top-spares-3``. Both levels were laid out again from the RTL
with release 1.1's function, the hold repair of ``runs/hold_buffers.rst`` and spare groups placed before
global placement (*Cattail-MIC specification*, Spare cells). Limits, outlines, the H-tree and port budgets
are release 1.0's.

.. image:: mic_quad_relayout.png
   :width: 600

.. image:: cattail_mic_relayout.png
   :width: 600

The spare groups are magenta in both pictures (``make quad-image top-image``).

Quadrant
--------

The first count came from the plan's formula on ``quad-hold-3``, which had no spares. Spares change the
placement around them, and repair's area moved with them by more than the 5 um2 margin:

.. list-table::
   :header-rows: 1

   * - Run
     - Groups, grid (um)
     - Other cells (um2)
     - Utilization
     - Setup, hold in the flow (ps)
     - SLVT
   * - ``quad-relayout-1``
     - 88, 11.34 x 9.18
     - 4,983.4
     - 63.01%, over
     - +3.0, +3.3
     - 8.3%
   * - ``quad-relayout-2``
     - 83, 10.80 x 8.64
     - 4,999.1
     - 63.05%, over
     - +3.0, +1.8
     - 14.8%
   * - ``quad-relayout-3``
     - 77, 11.34 x 9.72
     - 4,962.1
     - 62.67%
     - +3.0, +3.5
     - 7.5%

The count now takes the largest of these areas: floor((7,966.0 - 2,809.0 - 4,999.1 - 5) / 1.983) = 77,
which the 11.34 x 9.72 um grid holds exactly. ``quad-relayout-4`` is ``quad-relayout-3`` with the tie
nets renamed, and gives the same figures.

The first sign-off reads of that layout stopped in structure, crossings and equiv: each tie net had the
name of its tie cell (``spare_g00_tie0``), and sign-off's netlist reader refused the cell ("a signal with
the same name was already created"). The nets are now ``spare_gNN_low0`` and ``low1``.

Whole sign-off of ``quad-relayout-4`` (``quad-signoff-7``, ``make signoff-quad SIGNOFF_JOBS=8``, 25 min)::

  SIGNOFF PASS mic_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: setup_slack_ns=0.005064 hold_slack_ns=0.0022 power_mw=60.316 ir_drop_pct=0.738
           cell_area_um2=5114.8 placed_cells=35292 drc_violations=0 router_violations=0

Structure, equiv and rtl pass with the spares in the netlist; structure lists no spare, since nothing
reads their open outputs and their inputs are on tie cells. Crossings and clocks see no spare flop, since
their clocks are tied low.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``release-1``)
     - ``quad-relayout-4``
   * - Cells, cell area
     - 35,971, 5,140.5 um2
     - 35,292, 5,114.8 um2 (1,232 spare cells, 152.7 um2)
   * - Utilization (cells and SRAMs over the core)
     - 62.87%
     - 62.67%
   * - Hold buffers
     - 3,470, 270.4 um2 (5.26%)
     - 1,612, 130.5 um2 (2.55%)
   * - SLVT
     - 8.2%
     - 7.5% (no spare is SLVT)
   * - Flow setup, hold (``ret_rdata`` margin)
     - +0.04 ps, +1.4 ps
     - +3.0 ps, +3.5 ps
   * - Sign-off setup at SS, hold at FF
     - +5.6 ps, +5.3 ps
     - +5.1 ps, +2.2 ps
   * - Power, IR drop
     - 60.6 mW, 0.63%
     - 60.3 mW, 0.74%

Top
---

The top was first laid out without spares, on the views of ``quad-hold-3`` (``top-hold-1``): flow setup
+44.9 ps, hold +3.6 ps, no router marker, 1,007 hold buffers of 82.1 um2 (0.89% of the cell area, against
1.42% in release 1.0), and the H-tree's taps within 2.2 ps at global route. The tap balance stepped the
west pair up twice (10.6 ps, then 6.0 ps apart) and now keeps the sizes of the smallest gap.

Holding the edge stations' 1,088 registers in the west column (``top-edge-1``, the optional region
``edge_column``) crowded the spine's west end: 279 tracks of overflow at (28.5, 86.6) um and -28.9 ps at
global route, against none and +27.9 ps without the region. The placer's choice stays, with about a third
of those registers in the spine.

With spares the top took one of two paths in its placement repair:

.. list-table::
   :header-rows: 1

   * - Run
     - Spares
     - Cells after placement, clock stage, global route
     - Global route setup, hold (ps)
     - Outcome
   * - ``top-spares-0``
     - 47, 27 um, on ``quad-hold-3``'s views
     - 64,151; 59,368; 59,564
     - +16.4, +10.0
     - stopped at global route
   * - ``top-relayout-1``
     - 47, 27 um
     - 61,659; 62,830; 62,979
     - +27.3, +0.9
     - detailed route 43 min (45,363 violations in the first pass against 21,421 in ``top-hold-1``),
       -38.2 ps; the repair on the routed database stopped on 4 extraction faults
   * - ``top-relayout-2``
     - 47, 27 um, density 0.62
     - 61,481; 62,845; 63,035
     - +17.6, +0.8
     - stopped at global route
   * - ``top-spares-1``
     - 45, 27 x 28 um
     - 64,145; 59,343; 59,584
     - +28.2, -0.0
     - final: +37.1 ps, +6.3 ps, no router marker
   * - ``top-spares-2``
     - 47, 28 x 27 um
     - 61,552; 59,871; 60,028
     - +30.4, +0.9
     - final: +41.5 ps, +3.9 ps, no router marker

In ``top-relayout-1`` the clock stage's setup repair resized 28,573 cells (9,654 up) and added cells,
where in ``top-spares-0`` and ``-1`` it took out about 4,800 of the placement's buffers. The spares are not its cause by
themselves, since ``top-spares-0`` has them too; the cause inside the repair was not traced. The committed
settings are those of ``top-spares-1``: 45 groups on a 27 x 28 um grid (89.2 um2, 720 cells). Its layout:
59,585 cells of 9,260.8 um2, hold buffers 84.0 um2 (0.91%), SLVT 8.8% (no spare), taps 196.4 to 203.1 ps
at SS (6.7 ps), and the spare check passing after placement, each repair and fill with all 45 groups
free.

The top's whole sign-off on that layout (``top-signoff-10``, ``signoff run signoff/cattail_mic.toml -j 8
--record -D layout=build/exp/topT1/final``, 14:11 to 16:42, 2 h 31 min beside CI and the own checks)::

  SIGNOFF PASS cattail_mic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: setup_slack_ns=0.044201 hold_slack_ns=0.007202 power_mw=271.39 ir_drop_pct=1.365
           placed_cells=59585 cell_area_um2=9260.8 drc_violations=0 router_violations=0

The drc check ran the deck on 176 of the die's 880 windows. Its worst
slacks::

  func  SS setup +44.2 ps   hold +22.7 ps      shift SS setup +233.9 ps  hold +22.7 ps
  func  TT setup +162.1 ps  hold +14.0 ps      shift TT setup +398.7 ps  hold +14.0 ps
  func  FF setup +208.1 ps  hold  +7.2 ps      shift FF setup +487.7 ps  hold  +7.2 ps

A clean clone's build of the committed scripts gave the same final DEF, byte for byte (``ci-lanes-6``),
so the layout that sign-off reads is the one that ``make`` builds.

Checks on the final layouts
---------------------------

::

  spare-checks   PASS: 0 of the spare checks failed on build/mic_quad/final.def (77 of 77 groups free)
                 PASS: 0 of the spare checks failed on build/cattail_mic/final.def (45 of 45 groups free)
  digest-check   PASS  mic_quad: components 292377, sha256 e54a1a9f...
                 PASS  cattail_mic: components 1474798, sha256 92fef65e...
  scan-check     PASS mic_quad chains 4 flops 6476 spare_flops 154 longest 1619
                 PASS cattail_mic chains 19 flops 36946 spare_flops 706 longest 4522
  reset-x-check  PASS cattail_mic
  own-slvt       mic_quad 7.5%, cattail_mic 8.8%; spares 0 SLVT of 1232 and of 720
  own-hold       mic_quad 2.55% (130.5 um2), cattail_mic 0.91% (84.0 um2); spares on their own line
  own-quad-layout  utilization 0.627 within 0.5 to 0.63; spares 1.21% of the core
  own-top-layout PASS

``make port-groups`` on the flow's extraction of both final layouts: every group has positive slack on both
sides except the quadrant's ``scan_out`` in the shift mode at FF, -3.09 ps of hold at ``scan_out[0]``
(from ``g_bank[7].u_bank.bank_tag[11]``). The quadrant's sign-off, on its own extraction, reads +2.2 ps of
hold at FF for every path of both modes, and it is the judge; the difference was not looked into. The
quadrant's ``ret_`` inputs now have +10.8 ps of setup at SS in the flow's timing, where release 1.0 had
+0.09 ps.

The own checks that read the sign-off runs (``quad-signoff-7`` and ``top-signoff-10``'s netlists and
parasitics)::

  own-timing       FAIL hold func FF: WNS -6.2 ps, TNS -28.0 ps; hold shift FF the same
                   setup +23.7 ps at SS, hold +9.7 ps at SS, over 200,789 cells flat
  own-clock        PASS array_clk at SS: 34,989 registers, insertion 490.5 ps, skew 85.5 ps (FF 311.8, 53.7)
  own-taps         spread 8.2 ps (198.4 to 206.7 ps at SS) on sign-off's extraction
  own-reset-paths  PASS each raw reset reaches the other domain only at a synchronizer's first stage

Flat timing misses hold at FF on 10 ends, all behind input pins: nine ``g_edge[N].u_edge.quad_wdata``
registers (-5.0 ps at worst), which take ``slot_wdata``, and ``u_dma.u_engine.aw_next_q[0]/SI`` (-6.2 ps),
the first flop of chain 17 behind ``scan_in[17]``. The top's own sign-off times them with +7.2 ps or more.
Flat timing counts the input budgets from a quadrant register near the mean of all levels
(``u_quad3/...step[0][6]``, clocked at 237.8 ps at FF), while the spine's west registers that capture these
pins are clocked at 302.0 to 303.0 ps, behind the four delay buffers that balance the spine to the
quadrants at SS::

  scan_in[17] (in)          238.85   input external delay from the quadrant register
  hold30220/Y (HB2xp67)     312.68
  aw_next_q[0]/CLK          303.03   + 8.00 uncertainty + 7.88 hold = 318.91 required
                            -6.20    slack (VIOLATED)

The flow holds the slot inputs 15 ps beyond the specification's budget to cover this difference, a margin
set from release 1.0's layout, and gives ``scan_in`` none. The fix, a larger slot margin and one on
``scan_in``, and a new layout of the top or a scripted ECO on the routed top, was not made in this session.

A trial in a scratch clone (``top-margin-1``, not committed) raised the slot hold margin to 25 ps and gave
``scan_in`` a margin of 20 ps: the flow's final timing read +48.2 ps setup and +6.7 ps hold, and flat timing
at FF on the flow's own extraction read +3.5 ps of hold, against -2.9 ps for ``top-spares-1`` on the same
extraction (-6.2 ps on sign-off's). That leaves little in hand, so the next layout should take more.

``own-ir`` on both runs passes: 2.10% at most for a copy's cells over both levels (VSS at ``u_quad2``),
and the spares' worst drop 0.37% (``spare_g65_flop0`` in the quadrant, VDD). Not run here: the hand-off views and the release run.
