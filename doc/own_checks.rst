Cattail-MIC own sign-off checks
===============================

Cattail-MIC is signed off one level at a time: the quadrant ``mic_quad`` in its own run, then the top
``cattail_mic`` with the four copies ``u_quad0`` to ``u_quad3`` as macros timed by their Liberty views. Some
of the specification's targets span both levels or are not measured by sign-off at all, so the project
checks them with short scripts of its own. Each runs from ``mk/own.mk``, reads what the final layouts and
the two whole sign-off runs leave behind, and fails on anything it cannot read.

Release 1.1's ECO top is checked the same way: ``make eco-checks`` runs every check of ``own-checks`` with
the ECO's final layout and its whole sign-off run (``build/signoff/cattail_mic_eco``) in place of the top's,
writing to ``build/own_eco``, then the scan shift of the ECO's layout (``eco-scan-check``) and the reset
check on the patched RTL (``eco-reset-x-check``). ``make eco-port-groups`` gives the port-group table of
the ECO's top, for the ``cfg_`` group before and after.

.. list-table::
   :header-rows: 1

   * - Target
     - Measures
     - Limit
     - Source
   * - ``own-timing``
     - setup and hold WNS and TNS of the flat block, quadrant netlists inside, in both modes at SS and FF
     - no negative slack
     - *Cattail-MIC specification*, Timing budgets
   * - ``own-clock``
     - insertion and skew over the registers of all levels, for each clock, mode and corner; clock slew
       where the SDC limits it
     - 645 ps and 120 ps
     - *Cattail-MIC specification*, Clocks
   * - ``own-slvt``
     - share of SLVT cells (master ending in ``_SL``) among the standard cells of each level
     - at most 28%
     - *Cattail-MIC specification*, Threshold voltages
   * - ``own-hold``
     - area of the hold buffers against the standard-cell area of each level
     - under 7%
     - *Cattail-MIC specification*, Threshold voltages
   * - ``own-ir``
     - static drop seen by each quadrant copy: the top's drop at its supply pins plus the quadrant's own
     - top's share 2.0%, sum 3.0%
     - *Cattail-MIC specification*, Power, and the locked limits files
   * - ``own-quad-layout``, ``own-top-layout``, ``own-taps``
     - the layout scripts of both levels (utilization, aspect, SRAM row, pins, chains, channel, spine) and the
       H-tree's tap spread, on the final layouts
     - the quadrant's utilization at most 63%, the rest as in ``quad-check``, ``ci-checks`` and
       ``top-htree-report``
     - *Cattail-MIC specification*, Floorplan and Clocks

``make own-checks`` runs every one of them, goes on past a failure, and fails at the end if any failed. It
starts no sign-off run. ``make own-bad`` runs each check on its bad input (see `Seen to fail`_).

Inputs
------

Every path is a make variable whose default is where the final flow and the whole sign-off runs put their
results.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``OWN_LEVELS``
     - ``build/signoff``, holding ``mic_quad/`` and ``cattail_mic/``
   * - ``OWN_QUAD_NETLIST``, ``OWN_TOP_NETLIST``
     - ``$(OWN_LEVELS)/NAME/layout/final.v``
   * - parasitics
     - ``$(OWN_LEVELS)/NAME/parasitics/CORNER.spef``, corners ``OWN_SLOW_CORNER`` (SS) and ``OWN_FAST_CORNER`` (FF)
   * - ``OWN_QUAD_DEF``, ``OWN_TOP_DEF``
     - ``build/mic_quad/final.def``, ``build/cattail_mic/final.def``
   * - ``OWN_QUAD_COUNTS``
     - ``build/mic_quad/route.counts.rpt``
   * - ``OWN_TOP_DB``
     - ``build/cattail_mic/final.odb``
   * - ``OWN_HOLD_PATTERN``
     - ``^hold[0-9]+$``, the names that hold repair gives its buffers
   * - ``OWN_QUAD_LEF``
     - ``build/mic_quad/abstract/mic_quad.lef``

Flat timing
-----------

``flow/signoff/flat_timing.tcl`` runs in the layout tool, one session for each mode and corner (four
sessions of about ten seconds each at 202,000 cells). It reads the corner's cell libraries but not the
quadrant's timing model, links the top with the quadrant netlist inside, reads the quadrant's SPEF once for
each copy (``read_spef -path u_quadN``) and the top's SPEF, and then reads the mode's SDC with
``clock_tree_built`` set, as sign-off does. Parasitics join across the quadrant's pins: the reset copy that
drives ``u_quad1/rst_n`` sees 7.65 fF, which is the top's 1.85 fF of wire, the quadrant's 3.47 fF and the
input pin inside.

A loaded net without parasitics fails the check, since it would time optimistically. Tie cells, nets held
constant by case analysis and ports that drive nothing are left out of that count.

Insertion is the latest arrival at a register's clock pin after the clock edge at the block's port, so it
includes the SDC's driving cell on the clock port (about 12 ps at SS). Skew is the spread of those late
arrivals over every register of the clock, the quadrants' included; the OCV between launch and capture is
left to the slack figures. SRAMs are not counted as registers. Every corner is held to the same limits, and
the slow corner is the one that binds insertion.

Clock slew is measured only where the SDC sets ``set_max_transition`` on a clock or with ``-clock_path``.
The session notes each such limit as the SDC is read, then walks each limited clock from its port through
buffers, clock gates and the quadrants' clock pins, and compares the worst slew of every pin with the limit.
Neither mode's SDC sets one today, so ``own-clock`` says so for each session and does not measure slew.

Area, threshold and IR checks
-----------------------------

``scripts/own_slvt.py`` and ``scripts/own_hold_area.py`` read the components of each level's DEF. Standard
cells are the kit's cells without taps, fill and decap. The SRAMs and the quadrant macro are left out of
both the count and the cell area, and any other master stops the check. Cell areas come from the kit's LEF.

The spare cells for metal-only ECOs (instances ``spare_<group>_<cell>``, 16 a group) are standard cells of
their level, so they are counted in the SLVT share and in the cell area under the hold buffers. Each check
prints them on a line of their own for each level, with their count, groups and area, for example on the
routed quadrant:

.. code-block:: text

   pass mic_quad spares: 0 SLVT of 1232 spare cells in 77 groups, 152.7 um2, counted in the share above
   note mic_quad spares: 1232 spare cells in 77 groups, 152.7 um2 (2.99% of the cell area), counted in the cell area above

Every spare is placed as an RVT cell. The SLVT check therefore fails a level on any SLVT spare, since only a
swap that ignored the spares' ``dont_touch`` could make one.

``scripts/own_ir.py`` reads the ``ir_drop_pct`` and ``ir_drop_mv`` figures from each level's
``report.json`` (the ``ir`` check's figures, else the run's), works out the supply from the top's pair, and
finds the top's worst drop at each copy's supply pins in ``ir/NET.voltage.csv``: the rows that name the
instance, else nodes on the quadrant's supply-pin layer (M6) inside its placed outline. It adds the
quadrant's own worst drop and holds the sum to the sum of the two locked limits (1.0% and 2.0%). The top's
share at the pins is held to 2.0%. The quadrant's own figure alone is sign-off's to judge and is only shown.
A missing report, an ``ir`` check that was not run, an unread header or row, or a voltage outside 0 to the
supply stops the check with exit 2. ``VSS`` counts as ground, every other net as supply.

Sign-off's voltage files give a row for every instance, so the check also shows the worst drop over the
spare cells of each level and net, next to the worst node of that level. The top's spares are those of
``OWN_TOP_DEF`` and are looked up in the top's run, the quadrant's are those of ``OWN_QUAD_DEF`` and are
looked up in the quadrant's own ``ir/NET.voltage.csv``. These lines are shown and not judged, because the
worst cell of each level is judged already. A spare cell of the DEF that has no row in a voltage file
stops the check with exit 2, since its drop would otherwise be missed. Without ``--quad-def`` (the handmade
runs) the check says that it did not read the quadrant's spares.

``scripts/check_layout.py`` counts the quadrant's spare cells in the utilization and prints their count,
groups, area and share of the core on a line below it, with the utilization without them. The two spare
flops of each group are not scan flops of the chains: the scan count leaves them out, and a chain that
passes through one fails the check.

Slack by quadrant port group
----------------------------

``make port-groups`` reports the worst slack at each quadrant port group on both levels for the table in
*Cattail-MIC specification*, Quadrant port budgets. It is a report and judges no slack.
``flow/signoff/port_groups.tcl`` runs in the layout tool on 2 threads, one session for each level, mode and
corner, and takes setup at SS and hold at FF. The functional mode times every group but the chains, which
are timed in the shift mode. The eight sessions took 1 min 4 s in all with ``make -j 4`` (run
``port-groups-2``).

.. list-table::
   :header-rows: 1

   * - Level
     - Database and SPEF
     - Libraries
     - Paths of a group
   * - quadrant
     - ``PORT_QUAD_DB``, ``PORT_QUAD_SPEF``: ``build/mic_quad/final.odb`` and ``final.spef``
     - the kit's at the corner
     - from its input ports, to its output ports
   * - top, functional mode
     - ``PORT_TOP_DB``, ``PORT_TOP_SPEF``: ``build/cattail_mic/final.odb`` and ``final.spef``
     - the kit's and the quadrant's model (``mic_quad.lib`` at SS, ``mic_quad_ff.lib`` at FF)
     - to the copies' input pins, through their output pins
   * - top, shift mode (flat)
     - ``PORT_TOP_NETLIST`` and ``PORT_TOP_SPEF``, with ``PORT_QUAD_NETLIST`` and ``PORT_QUAD_SPEF`` under
       each copy: ``build/cattail_mic/final.v``, ``build/mic_quad/final.v`` and the two ``final.spef``
     - the kit's at the corner
     - through the copies' input and output pins

Each session reads the level's SDC of the mode as sign-off reads it, without the flow's margins and with
``scan_en`` held by the mode. It reads the SDC again once the SPEF is in, so that ``at_mean_arrival`` picks
its register from the extracted arrivals. ``scripts/port_groups.py`` then puts the eight reports into one
table in ``build/own/port_groups/port_groups.txt``, and each group's worst path is written to
``LEVEL_MODE_CORNER.paths.rpt`` beside it.

The quadrant's models are written from its functional SDC, which cuts the chains, so they hold no check at
``scan_in``, and with them no path of the shift mode ends at a copy's ``scan_in`` pin. The top's two shift
sessions are therefore flat: they link the quadrant's routed netlist under each copy with the quadrant's
SPEF, so that each chain is timed from register to register through the copy's pins, as the functional
groups are through the models.

A group that matches no pin, a missing database, netlist, SPEF or SDC, and a copy that holds no cells once
linked stop the session. The reader stops with exit 2 on a missing or cut report, a line it cannot read, a
loaded net without parasitics, a top whose pins of a group are not four times the quadrant's ports, and a
group with no timed path. ``PORT_UNTIMED`` can name a group and direction that is known to have no path
(``LEVEL:GROUP:DIRECTION``); it is empty, and should such a group gain a path, the reader stops as well.

These sessions run in the layout tool, whose timer is newer than the OpenROAD that sign-off runs, and the
two time an output's minimum delay differently when it counts from a reference register. The layout tool
takes the reference register's clock late, as for a capturing register, and gives back the common part
of the two clock paths. Sign-off's OpenROAD takes it at the same early delays as the launching register's
clock. At the quadrant's ``scan_out[0]`` in the shift mode at FF this is the whole difference (run
``port-groups-ref-1``). With sign-off's FF SPEF of ``quad-signoff-8`` and the reference register that
sign-off chose (``req_wdata_e4[226]``), the layout tool on the flow's database reads -2.61 ps of hold, and
the OpenROAD that sign-off runs, on sign-off's copy of the database (the layout tool cannot read its
format), reads +12.16 ps, sign-off's own figure for that port. Both put the data at 169.43 ps. The
reference clock arrives at 138.38 ps in the first and at 119.27 ps in the second, and the first gives back
4.34 ps of common path, 14.77 ps in all. On the flow's own extraction the layout tool picks
``req_wdata_e4[132]`` and reads -3.09 ps. Outputs whose budgets count from a reference register therefore
read up to about 15 ps less hold slack here than in sign-off. At the top the chains are timed flat from
register to register, where no reference register stands in.

Seen to fail
------------

Every check exits 1 when a figure misses and 2 when it cannot run. A bad-input target passes only when its
check exits 1 and prints the expected ``FAIL`` line.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Failure seen
   * - ``own-timing-bad``
     - tighter limit: least slack 5 ns (``--min-slack 5000``)
     - ``FAIL setup`` and ``FAIL hold`` in all four sessions
   * - ``own-clock-bad``
     - crafted SDC: the functional SDC plus ``set_max_transition -clock_path 20 [all_clocks]``, timed at FF;
       then limits of 100 ps insertion and 10 ps skew
     - ``FAIL clock slew`` on both clocks (25,459 of 38,534 tree pins of ``array_clk`` over 20 ps, worst
       102.5 ps at ``htree_mid_e/A``); ``FAIL insertion`` and ``FAIL skew`` in every session
   * - ``own-slvt-bad``
     - crafted DEF: the quadrant's with every RVT and LVT cell made SLVT, the spares included
     - ``FAIL mic_quad``, 100.0%, and ``FAIL mic_quad spares``, every spare SLVT
   * - ``own-hold-bad``
     - tighter limit: 0.5% of the quadrant's cell area
     - ``FAIL mic_quad``, 5.93%
   * - ``own-ir-bad``
     - handmade runs in ``tests/cases/own_ir/bad``: the top drops 2.4% at ``u_quad2``'s VDD pins, the
       quadrant 0.62% of its own
     - ``FAIL u_quad2 VDD`` for the top's share and for the sum (3.02%); the runs in
       ``tests/cases/own_ir/good`` pass
   * - ``own-quad-layout-bad``
     - crafted DEF: the quadrant's with its first scan flop renamed ``spare_g99_flop0``
     - ``FAIL  no spare flop in a chain`` (1 found) and the chains' count, 6,475 scan flops with 155 spare flops left out
       on the routed quadrant of 77 groups
   * - ``port-groups-bad``
     - a group ``spare`` of the ports ``spare_*``; a SPEF that does not exist; a flat shift session of the
       top whose quadrant netlist does not exist; the quadrant's SS report with its first group line cut
       after ``negative``
     - the session stops on ``port groups: spare matches no pin`` and twice on ``port groups: no file``
       (exit 1); the reader stops on ``unread line`` (exit 2)

``own-ir`` also fails today on the real locations, since no whole run has written a report yet. Missing
netlists, SPEFs, DEFs and databases stop the other targets in the same way.

The spare lines of ``own-ir`` have no target of their own, since the handmade runs hold no spare cell. Run
on the whole runs in ``build/signoff``, which were made before the spares, with the routed quadrant of 77
groups as ``OWN_QUAD_DEF``, the check stopped with exit 2 on ``no row names 1232 of the 1232 spare cells of
mic_quad``.

Development figures
-------------------

The whole runs do not exist yet, so ``make own-checks-dev`` stands the stage databases in for them:
``build/mic_quad/clock.odb`` (SHA-256 ``49c36f1b6147``, the clock stage rebuilt at 15:08) and
``build/cattail_mic/groute.odb`` (``aa83ee63f1b4``, run ``top-groute-3``). ``make own-dev`` writes their
netlists and estimated parasitics to ``build/own/dev`` with ``flow/signoff/dev_views.tcl``: the quadrant from
placement, the top from its global routes. Clocks are propagated and ``scan_en``'s case analysis is lifted
in that session, because the estimator skips ideal clock nets and constant nets. ASAP7 has one set of wire
values, so the SS and FF files hold the same estimate. These are development figures from a stage before
routing, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - func
     - SS
     - -17.6 / -28.2
     - -55.0 / -7,370.9
   * - func
     - FF
     - 180.3 / 0
     - -46.5 / -9,933.6
   * - shift
     - SS
     - 80.7 / 0
     - -55.0 / -7,370.9
   * - shift
     - FF
     - 418.9 / 0
     - -46.5 / -9,933.6

The setup misses end at a DMA lane's read word (``u_dma.u_engine.g_lane[1].u_lane.rdata_q[22]``) and at
return select A (``u_return_west.ret_rdata[487]``). The worst hold misses end at the edge stations'
``quad_wdata`` registers (``g_edge[3]``), whose clocks hang off the pair taps. Hold at the top has not been
repaired yet. The shift mode shows the same hold endpoints as the functional one, because the scan flops'
D hold checks stay timed with ``scan_en`` high.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers (in quadrants)
     - Insertion (ps)
     - Skew (ps)
   * - ``array_clk``
     - SS
     - 34,818 (25,904)
     - 474.3
     - 101.9
   * - ``array_clk``
     - FF
     - 34,818 (25,904)
     - 300.9
     - 60.7
   * - ``fabric_clk``
     - SS
     - 2,041 (0)
     - 209.6
     - 16.4
   * - ``fabric_clk``
     - FF
     - 2,041 (0)
     - 128.9
     - 14.8

Both modes give the same clock figures. The latest ``array_clk`` register is inside ``u_quad1``, the
earliest is a return-select register of the spine (372.3 ps at SS).

.. list-table::
   :header-rows: 1

   * - Check
     - Quadrant (``clock.def``)
     - Top (``groute.def``)
   * - SLVT share
     - 5.6% (1,913 of 34,156 cells)
     - 12.2% (8,013 of 65,774)
   * - Hold buffers
     - 5.93% (3,453 buffers, 296.4 of 5,000.9 um2)
     - 0.01% (12 buffers, 0.7 of 9,744.7 um2)
   * - Tap spread
     -
     - 2.1 ps (222.5 to 224.6 ps)
   * - Top layout script
     -
     - pass: aspect 1.820, channel 10.6 um, spine 70.2 um
   * - Quadrant layout script
     - fails to trace scan chain 1: after 1,327 flops the chain passes an inverter pair of repair
       (``rebuffer805``, ``INVx2``), and the script follows buffers only
     -

The cell counts and SLVT share of the quadrant agree with ``clock.counts.rpt``. On the quadrant's first
routed database (``build/mic_quad/final.def`` of 15:12, a run in progress), ``own_hold_area.py`` reads
7.86% (4,757 hold buffers, 403.2 of 5,133.4 um2), over the 7% limit, and the SLVT share is 6.3%.

Open points
-----------

* The layout of ``report.json`` and of ``ir/NET.voltage.csv`` was taken from an early run's report and from
  OpenROAD's voltage file (``Instance,Terminal,Layer,X location,Y location,Voltage``). The parser stops on
  any other header, so the first whole run will show whether it reads sign-off's files. Only the handmade
  runs have been through it.
* Flat timing has run only on estimated parasitics. The SPEF names of sign-off's extraction have not been
  tried with ``read_spef -path``, so the unannotated-net count is the guard there.
* With each level's own limit held by sign-off, the IR sum cannot pass 3.0% unless one of those fails too.
  The check gives the figure for each copy, which the integration notes need.
* The clock slew walk has run only on the crafted SDC.
* ``check_layout.py`` has not been run on a routed DEF with its wiring, and its chain trace stops at
  inverters (see above).
