Release 1.1 ECO: conflict time stamp (``eco-held-1`` to ``eco-cells-4``)
=========================================================================

Release 1.1 adds ``CYCLE``, ``CONFLICTCYCLE`` and ``CONFLICTFIRST`` to the spine's configuration unit
(*Cattail-MIC interface*, Conflict time stamp) as an ECO on release 1.0's routed top. This record covers
the patch, the ECO's stages and the routing attempts. The quadrant and release 1.0's files are untouched,
and ``make`` still rebuilds release 1.0 byte for byte: in ``ci-lanes-4``, from a clean clone of commit
a62ba12 with an empty build folder, the final DEFs of the top and the quadrant hash to ``54c4086a...`` and
``6815f150...``, as in ``release-1``.

The ECO flow changed once after ``eco-route-4`` (commit 3a8ff04): the patched RTL is synthesized without
the DMA engine's paths, and the repair puts back any held cell that it shifted. Its layout is
``eco-cells-4`` (section *Goals*); the whole sign-off of that commit from a fresh clone is the release run,
recorded in ``release_1_1.rst``. The sections up to *Sign-off of eco-route-4* describe the flow of commit
115b9a7, whose figures differ where that section says.

The patch
---------

``eco/rtl.patch`` changes ``mic_ahb_config`` only. In its first form (commit d3e1421) the counter was a
32-bit incrementer and the stamp took the counter less 7. Synthesis with the top's own script relaxes the
array clock to the DMA paths that miss it by 170 ps in synthesis, and made both 18 to 19 gates deep, so
that once placed they missed setup at SS by 510 and 574 ps (``eco-route-e``). The counter now steps byte
by byte, with each byte's carry registered a cycle ahead, and the stamp takes a second counter that runs 7
behind the first, so no carry or subtractor runs through a whole word in one cycle (commit 543d102). The
behaviour at the ports is the same, and the bench, the unit bench and the mutants were run again on it.

Synthesis of the patched RTL gives 41,274 cells (release 1.0: 40,871) and 11,126 flops (10,959).
``scripts/eco_cones.py`` compares the two synthesized netlists by register name:

.. code-block:: text

   eco cones: 167 registers added, 32 changed, 0 removed, 538 gates in their cones

The 167 registers are the two counters with their carries (70), the arrival register (32), the stamp
(32), the first-conflict word (32) and the armed flag. The 32 changed registers are ``spine_read``, whose data cone takes three
more words and the arrival register in place of the quadrants' pins. Synthesis maps the whole design
afresh, so 9,196 registers have cones of another structure in the new netlist. They are left as they
are in the layout, and equivalence of the ECO's netlist with the patched RTL is the proof that no changed
register was missed. The first step of that proof, the patched RTL against its synthesis, passes
(``eqcheck-eco``: 5,052 points, 13 s).

On the RTL of commit 543d102 the patched bench passes ``signoff run --only lock,design,bench`` (11 runs,
65 s), coverage (3 of 3) and mutants (2 of 2 items, 687 s; the two survivors are release 1.0's, listed in
``tb/README.rst``), and the model's 47 unit tests pass. The unit bench of the counter's wrap passes 73
checks, and fails 16 of them with the stamp's offset set to 6 (``make eco-stamp-unit``,
``eco-stamp-unit-bad``). The bench's 40 mutants of the new logic, drawn by hand while it was written, were
all caught. Two of them (``access_write`` or ``hit_conflict`` of the arm condition stuck at 1) are caught
only by a clearing write cut by a fabric reset, where the specification allows the stamp to arm or not
and the bench relies on the outcome that the RTL gives; this is listed as a weakness of the bench.

Insertion
---------

The insert stage copies the 705 cells of the cones into release 1.0's final database, sweeps 110 cells of
the old read word and its address compares once nothing reads them, hangs the new flops on 18 leaves of
the spine's array-clock tree (at most 16 new loads a leaf and a scan-enable net) and stitches the 167 new
scan flops into the chain of the configuration register nearest to them, before anything is routed
(finding E1).

.. code-block:: text

   eco: 705 cells added, 110 swept
   eco: cells placed 9.0 um from their first places on average, 28.4 um at most
   eco: new flops on 18 clock leaves
   eco: 167 flops stitched after u_ahb.u_config.cfg_write\[1\]$_SDFFE_PP0P_, before u_return_west.ret_rdata\[245\]$_DFF_P_

Routing decided where the cells go
----------------------------------

The spine over the configuration unit is only about 35% full of cells, but its wires are the densest of
the block (3,000 to 4,000 um of M2 to M7 wire in each 10 x 5 um bin, against 1,500 to 2,000 north of the
unit). Every attempt below routes the same 832 changed nets of the insert stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement of the new cells
     - Route
     - Result
   * - ``eco-held-1``
     - legalizer, beside the configuration unit
     - every other net held as fixed wiring, changed nets routed in a session of their own
     - 739 shorts before routing (flops draw on M2 under existing wires); the global route of that
       session did not see the held wires; 18,670 router violations, and the router stopped after its
       first iteration
   * - ``eco-held-2``
     - as above
     - held, with the global routes of the main session
     - 18,846 violations after the first iteration
   * - ``eco-held-3``
     - every new cell in sites free of M1 and M2 wires (35 um from its first place on average)
     - held
     - the held layout checks clean apart from the 834 open nets, but the router left 62,141
       violations, 49,245 of them between changed nets: with every neighbour fixed there are not enough
       tracks for them
   * - ``eco-route-1``
     - legalizer, beside the configuration unit
     - changed nets routed, the router free to move neighbours
     - 19,511 violations after the first iteration, 10,831 when the router stopped
   * - ``eco-route-2``
     - flops in sites free of M2 wires, gates anywhere free (10.7 um on average)
     - as above, up to 40 minutes
     - 5,231 violations left; 6,014 nets that the ECO did not touch were routed anew
   * - ``eco-route-b``
     - as above, first places drawn into a window north of the unit (215 to 265 by 100 to 128 um)
     - as above, three calls
     - 135, 14 and 10 violations left, all within 3 um of x = 217 um
   * - ``eco-route-d``
     - window 222 to 272 by 100 to 128 um
     - as above, four calls
     - 44, 31, 31 and 31 violations left; stopped
   * - ``eco-route-e``
     - window 280 to 320 by 95 to 130 um, east of the unit, where the spine carries a third to a half of
       the wire over the unit (4 threads)
     - as above
     - closed in the first call (0 violations, 9 min 23 s), but setup -574 ps at SS: the counter's
       incrementer and the stamp's subtractor were 18 and 19 gates deep, and the new flops' scan enable,
       shared with one configuration register's, rose in 460 ps against the 320 ps limit
   * - ``eco-route-3``
     - RTL of commit 543d102 (705 cells), the same window, at most 16 new loads on a clock leaf or a scan
       enable net (18 leaves)
     - as above
     - closed in the first call (0 violations, 31 min); setup -479.7 ps and hold +5.5 ps at SS in the
       flow's timing

Holding every untouched net's wiring (finding E4) failed in three attempts of different kinds: the
changed nets need tracks that only moving some neighbours frees. The ECO route therefore lets the router
move neighbours, and the frozen check's ``nets_rerouted`` counts them. Where the new cells go decides
whether the route closes: beside the configuration unit it did not in four placements, in the window east
of it it did twice.

Timing
------

In ``eco-route-3`` every failing end is in the new logic. The worst is the stamp's counter, an 8-bit
step of 12 gates at 60 to 115 ps each: synthesis maps the new logic for area, since the top's array clock is
relaxed by the DMA paths that miss it in synthesis, and the copied cells are x1 cells of RVT on wires of up
to 30 um.

.. code-block:: text

   Startpoint: u_ahb.u_config.stamp_count[8]$_SDFF_PP1_
   Endpoint: u_ahb.u_config.stamp_count[14]$_SDFF_PP1_
        4   12.85  204.68  179.39  605.86 ^ u_ahb.u_config.stamp_count[8]$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_R)
        ...  12 gates ...
                   121.95    4.15 1544.40 ^ u_ahb.u_config.stamp_count[14]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_R)
                                 -479.67   slack (VIOLATED)

The repair stage then repaired 188 failing ends on the routed layout (``eco-repair-1``, and
``eco-repair-2`` without cell moves, re-placement or clock-tree changes, which gave the same counts): it
added 2,149 buffers and 6 hold buffers across the whole die, not only beside the new logic, and resized
355 cells, so that 639 of release 1.0's cells changed and 4,703 nets would have been routed again. Setup
came to -84.1 ps on the global routes. That is far from a frozen top, so the repaired layout was not
routed. The first places were also clamped into the window cell by cell, which lined the gates up on its
west edge; the insert stage now shifts and scales them into the window as a whole.

The flow of commit 115b9a7 (``eco-route-4``)
--------------------------------------------

``make eco-final eco-gds`` at commit 115b9a7 (its one later change to ``insert.tcl`` is a comment) ran
every stage in 12 min on 4 threads. The new cells now sit in one cluster in the window, and the repair
holds every release 1.0 cell as it is (``setDoNotTouch``), so that it sizes and buffers only the new logic
and the nets that feed it.

.. code-block:: text

   eco: 705 cells added, 110 swept
   eco: cells placed 1.6 um from their first places on average, 7.0 um at most
   eco: new flops on 13 clock leaves
   eco: wires of 5 of 932 changed nets taken up
   eco: route call 1 leaves 0 violations                      (89 s)
   eco repair: 64376 cells of release 1.0 held
   eco repair: 602 cells added, 777 cells changed, 1130 nets to route
   eco: route call 1 leaves 0 violations                      (18 s)
   eco fill: 110 release 1.0 cells removed, 0 changed
   eco fill: 1307 cells new or changed, 1396081 fillers restored, 11391 removed

.. list-table::
   :header-rows: 1

   * - Figure, flow's timing at SS
     - Release 1.0 (``release-1``)
     - ECO, routed (``eco-route-4``)
     - ECO, repaired and routed
   * - Setup WNS
     - +28.7 ps
     - -309.2 ps (``spine_read`` from ``access_word``)
     - -1.6 ps (``access_word[7]`` into ``cfg_wdata[52]``, release 1.0's path)
   * - Hold WNS
     - +9.1 ps
     - +9.1 ps
     - +9.1 ps
   * - Router markers
     - 0
     - 0
     - 0
   * - Tap arrivals (late, SS)
     - 200.9 to 201.2 ps, spread 0.3 ps
     -
     - 201.0 to 202.9 ps, spread 1.8 ps (limit 15 ps)
   * - Cells (without fill and taps)
     - 60,748
     -
     - 61,945 (+705 cones, +602 repair, -110 swept)

The last miss is on one of release 1.0's paths: ``access_word[7]`` now also feeds the new read mux 60 um
east, and the repair may buffer that net but not resize release 1.0's driver. The east taps arrive 1 to
1.7 ps later than before, since the spine's branch of the H-tree took 167 more sinks. The frozen table
(``signoff/cattail_mic_eco.frozen.toml``) lists the 110 swept cells, among them release 1.0's hold
buffers on the old read word, and the new flops as clock sinks. It listed the 11,391 fillers that the new
cells displaced as well, until ``eco-signoff-1`` showed that the frozen check does not count fillers.
With them taken out, sign-off's frozen check passes on ``eco-route-4`` (``eco-frozen-2``: 7 of 7 items;
ports, pins, pin order, outline, placement and clock tree kept) and gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco-route-4``
     - Goal
   * - ``cells_added``
     - 1,307 (705 of the cones, 602 of the repair)
     - at most 776: missed, the repair added 85% of the cones' size where 10% was allowed
   * - ``cells_removed``
     - 110
     - none set
   * - ``cells_resized``, ``cells_moved``
     - 0 and 0
     - at most 100 moved: met
   * - ``nets_rerouted``
     - 2,761, where the two routes listed 932 and 1,130 changed nets
     - none set; finding E4 wanted the changed nets alone

``eqcheck-eco`` proves the patched RTL equal to its synthesis (5,052 points, 9 s) and that synthesis equal to the ECO's routed
netlist (27,464 points, 8 s), so no changed register was left out. ``make eco-scan-check`` shifts through
every chain of the ECO's layout (19 chains, 36,946 flops, the longest 4,605, 23 s; release 1.0 had
36,779), and ``make eco-reset-x-check`` passes on the patched RTL.

The ``cfg_`` port group at the top (finding E3), from ``make port-groups`` on release 1.0's layouts and
``make eco-port-groups`` on ``eco-route-4``, in the flow's timing:

.. list-table::
   :header-rows: 1

   * - ``cfg_`` at the top
     - Release 1.0
     - ECO
   * - Inputs of the quadrants (``cfg_valid``, ``cfg_addr``, ``cfg_wdata``), setup at SS
     - +122.89 ps
     - +95.65 ps
   * - Outputs of the quadrants (``cfg_rdata``, ``cfg_conflict``), setup at SS
     - +28.70 ps (``u_quad3/cfg_rdata[14]`` into ``response_rdata[14]``)
     - +23.13 ps (the same path)
   * - Inputs, hold at FF
     - +64.79 ps
     - +65.41 ps
   * - Outputs, hold at FF
     - +64.11 ps
     - +77.94 ps

No quadrant pin reaches the read mux any more. The worst output path is the same as in release 1.0 and
has 5.6 ps less slack; the cause was not traced.

Sign-off of ``eco-route-4`` (``eco-signoff-1``)
-----------------------------------------------

``signoff run signoff/cattail_mic_eco.toml -j 8`` on the ECO's layout at commit 115b9a7, from 02:42 UTC,
beside ``ci-lanes-4`` at the lowest priority. It was stopped after 2 h 8 min, during a one-thread
timing audit of the functional mode at SS that had run for 32 min. Its lines up to then:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  size         2 of 2 items passed, 87 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  bench        15 of 15 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 186 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  crossings    6 of 6 items passed, 426 s
   PASS  rtl          6 of 6 items passed, 451 s
   FAIL  frozen       6 of 7 items passed, 561 s
   PASS  placement    4 of 4 items passed, 614 s
   PASS  gatesim      22 of 22 items passed, 690 s
   PASS  mutants      2 of 2 items passed, 944 s
   PASS  grid         7 of 7 items passed, 2802 s
   PASS  parasitics   3 of 3 items passed, 3284 s
   PASS  electrical   13 of 13 items passed, 3286 s
   PASS  slack        48 of 48 items passed, 3289 s
   PASS  macros       7 of 7 items passed, 3291 s
   PASS  corners      11 of 11 items passed, 3292 s
   PASS  lvs          7 of 7 items passed, 3844 s
   PASS  drc          3 of 3 items passed, 6176 s

The frozen check failed only on the 11,391 filler names of the table's first form, which match no
change; the table without them passes (``eco-frozen-2`` above). Slack passes at every mode and corner
although the flow's own timing read -1.6 ps. The checks routing, power, ir, clocks, sdc, constrained,
exceptions, levels, goals, faults and record had not answered when the run was stopped, so they are
not passed, and the goal on ``cells_added`` is known to fail (``signoff/pending``).

Own checks on ``eco-route-4``
-----------------------------

``make eco-own-checks`` on the ECO's layout and the parasitics and netlist of ``eco-signoff-1``, against
release 1.0's figures of ``release-1``:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - ECO
   * - ``own-timing``, flat over both levels: setup at SS, hold at FF (func)
     - +23.2 ps, +7.4 ps
     - +3.5 ps, +7.4 ps (shift: +253.4 ps and +7.4 ps)
   * - ``own-clock``, array clock at SS: registers, insertion, skew
     - 34,822, 475.9 ps, 63.3 ps
     - 34,989, 476.0 ps, 59.7 ps (FF: 303.1 and 40.1 ps)
   * - ``own-taps``, spread on sign-off's extraction
     - 1.9 ps
     - 3.3 ps (201.6 to 205.0 ps late at SS)
   * - ``own-slvt``, top
     - 9.2%
     - 9.8%
   * - ``own-hold``, top
     - 1.66%
     - 1.63%
   * - ``own-top-layout``, ``own-quad-layout``, ``own-reset-paths``
     - pass
     - pass
   * - ``own-ir``
     - 2.00% at most over both levels
     - could not run: it reads the whole run's ``report.json``, which the sign-off run had not written yet

Goals (``eco-cells-1`` to ``eco-cells-4``)
-------------------------------------------

The ECO's own targets stand as goals in ``signoff/cattail_mic_eco.toml``, derived from the patch's
synthesized size:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - ``cells_added``
     - at most 707
     - the 643 cells of the new and changed registers' cones, and 10% more for repair
   * - ``cells_removed``
     - at most 110
     - the cells of release 1.0's read word and address compares that only the changed registers' old cones
       used, which the insert stage sweeps
   * - ``cells_moved``
     - 0
     - every release 1.0 cell is held
   * - ``nets_rerouted``
     - at most 1,746
     - the nets that the ECO's cells connect to: 868 changed by the insert stage and 878 by the repair
       (finding E4 wants only these rerouted)

In ``eco-route-4`` the repair added 602 cells to the 705 of the cones. Its worst path at the start of the
repair runs from ``access_word`` (a release 1.0 register beside the unit, x = 214 to 226 um) through the
new read mux in the window (x = 280 to 320 um) back to ``spine_read`` (release 1.0's registers, x = 210
to 246 um), and its wires load x1 cells with 21 to 23 fF. Three attempts to add fewer cells followed, each
through fill on 4 threads in 6 to 8 minutes:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added (cones + repair)
     - Flow timing at SS
     - Result
   * - ``eco-route-4``
     - window east of the unit (280 to 320 by 95 to 130 um)
     - 1,307 (705 + 602)
     - -1.6 ps, hold +9.1 ps
     - the committed flow of 115b9a7
   * - ``eco-cells-1``
     - window nearer the unit (250 to 290 by 90 to 125 um), to shorten the buffered wires
     - 1,473 (705 + 768)
     - -13.0 ps
     - more buffers: the cells, less clustered (5.9 um from their first places on average, 42 um at
       most), started at -474 ps; the repair shifted 20 release 1.0 cells
   * - ``eco-cells-2``
     - window over the unit's north edge (235 to 275 by 100 to 130 um)
     - 1,355 (705 + 650)
     - +3.1 ps
     - more buffers, and 25 release 1.0 cells shifted
   * - ``eco-cells-3``
     - the window of ``eco-route-4``; the patched RTL synthesized without the DMA engine's paths, which
       miss by up to 146 ps in synthesis and relax the array clock for the whole design
       (``constraints/cattail_mic_eco.synth.sdc``)
     - 1,108 (643 + 465)
     - +0.6 ps
     - fewer cells; the repair's legalizing shifted one release 1.0 buffer (``load_slew24930``) by a site
   * - ``eco-cells-4``
     - ``eco-cells-3`` with every held cell put back where it was after the repair (commit 3a8ff04)
     - 1,108 (643 + 465)
     - +0.9 ps, hold +9.1 ps
     - the committed flow: no release 1.0 cell moved or resized

Synthesis for delay made the cones 62 cells smaller and shallower in gates, but the worst path at the
start of the repair got worse (-462.7 ps against -309.2 ps): it is the same path from ``access_word`` to
``spine_read``, and its delay is in the wires, 21 fF on ``access_word[5]`` and 22 fF on the last inverter.
The repair sized 66 cells and then buffered 460 nets in one step. The goal on added cells is missed by
401 cells in the best attempt; placements beside the unit that would shorten those wires did not route
(``eco-route-1``, ``eco-route-b``, ``eco-route-d``). It stays in ``signoff/pending`` with this figure.

``make eco-final eco-gds`` at commit 3a8ff04 (``eco-cells-4``) gave, on 4 threads:

.. code-block:: text

   eco cones: 167 registers added, 32 changed, 0 removed, 476 gates in their cones
   eco: 643 cells added, 110 swept
   eco: cells placed 1.7 um from their first places on average, 6.2 um at most
   eco: new flops on 13 clock leaves
   eco: 167 flops stitched after u_ahb.u_config.cfg_valid\[1\]$_SDFF_PP0_, before u_return_east.ret_rdata\[212\]$_DFF_P_
   eco: wires of 3 of 868 changed nets taken up
   eco: route call 1 leaves 0 violations
   eco repair: 64376 cells of release 1.0 held
   eco repair: 1 release 1.0 cells put back where they were
   eco repair: 465 cells added, 560 cells changed, 878 nets to route
   eco: route call 1 leaves 0 violations
   eco fill: 110 release 1.0 cells removed, 0 changed
   eco fill: 1108 cells new or changed, 1396919 fillers restored, 10553 removed

   u_quad0    late    201.1 ps  early    120.1 ps
   u_quad1    late    202.5 ps  early    119.7 ps
   u_quad2    late    201.0 ps  early    120.0 ps
   u_quad3    late    203.2 ps  early    120.4 ps
   spread_ps       2.2  (limit 15.0)

Flow timing at SS: setup +0.9 ps, hold +9.1 ps, no router marker; 61,746 cells (release 1.0: 60,748),
9,461.0 um2, SLVT 9.5%. Run twice, in two build folders, it gave the same ``final.def`` byte for byte
(sha256 51b25d8d...). Sign-off's frozen check on it passes 7 of 7 items (``eco-frozen-3``) and gives
``cells_added`` 1,108, ``cells_removed`` 110, ``cells_moved`` 0 and ``nets_rerouted`` 2,567: the goals on
removed and moved cells are met, and those on added cells and rerouted nets are missed and listed in
``signoff/pending``. The frozen table is the same as for ``eco-route-4``: the same 110 cells swept and the
same 167 new clock sinks. ``make eqcheck-eco`` on it passes both steps: the patched RTL against the new
synthesis (5,052 points, 13 s) and that synthesis against the routed netlist (27,464 points, 5 s).

.. image:: cattail_mic_eco_route.png
   :width: 420

The ECO's window in the final layout of ``eco-cells-4`` (``make eco-image``, ``scripts/layout_picture.py eco``
on ``final.def``), 61 x 42 um: the 643 cells of the cones, flops red and gates orange, among release 1.0's
cells (blue) and wires (grey). The repair's 465 buffers are not marked.

The release run (``release-1.1``)
---------------------------------

The whole sign-off of the committed ECO (commit fbf4679, layout ``eco-cells-4`` rebuilt byte for byte from
a fresh clone) is run ``release-1.1`` (``release_1_1.rst``)::

  SIGNOFF OPEN cattail_mic_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Every check answered. frozen (7 of 7), slack (48 of 48, +7.6 ps at SS on ``access_word[7]`` into
``cfg_wdata[52]``), electrical, drc, lvs, routing, power, ir, clocks, sdc, constrained, exceptions and
levels pass; goals fails only on ``cells_added`` (1,108, goal 707) and ``nets_rerouted`` (2,567, goal
1,746), both listed in ``signoff/pending``. The ECO's own checks all pass there, ``own-ir`` among them
(2.000% at most over both levels, as in release 1.0), and ``release_1_1.rst`` gives the before-and-after
table of both tops, the ``cfg_`` port group and the tap report on sign-off's extraction (3.7 ps).

