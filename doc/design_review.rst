Cattail-MIC design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the
floorplan, budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. Every finding below comes with the case that
fails. The fixes are part of *Cattail-MIC specification* and *Cattail-MIC
interface*. Bench runs are named by their ``+test`` argument. Where no run covers a row
yet, the table says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The pins of slots 0 to 5 sit beside the north quadrants, about 400
       wires. Over a quadrant the top has only M7, running north-south, so
       they all reach the spine through the west column, and a 6 um column
       has 384 vertical tracks.
     - serious
     - The column is 16 um (about 1,000 tracks on M3, M5 and M7), and its
       vertical wires are counted like the spine crossing.
     - first top-level global route: no overflow in the column, 14% of its
       tracks used at the north cut (run ``top-groute-3``)
   * - 2
     - The spine's capacity was taken as every M2 track. Only 6 M2 tracks of
       a row are usable and the router keeps about 25%, so 2,060 crossing
       wires fill 78% of a 60 um spine before its own cells route.
     - serious
     - Spine of 70 um, quadrants at 2.5:1, block about 440 x 236 um (1.86:1).
       "About" is read as within 10%, and the floorplan check holds both
       ratios.
     - first top-level global route: no overflow in the spine, 59% of the
       crossing tracks used (run ``top-groute-3``); ``scripts/check_layout.py``
       on the quadrant (2.49:1) and ``scripts/check_top_layout.py`` on the top
       (1.82:1), both in CI
   * - 3
     - Every quadrant received all four valid bits of a request and could not
       tell its own. A store from slot 0 to bank 3 was also written into banks
       11, 19 and 27.
     - serious
     - The spine wires valid bit ``q`` of each request to quadrant ``q`` only,
       so ``req_in_`` carries 45 bits a slot.
     - every bench run ends with a check of all 32 banks against the model,
       most directly ``streams``, ``conflicts`` and ``workload``
   * - 4
     - Performed DMA words of the east banks had no path back to the engine,
       and up to 16 can finish in one cycle.
     - moderate
     - Each quadrant reports a done bit for each bank and one read word a
       cycle on its ``dma_`` outputs. They are collected in each half of the
       spine and counted in the crossing.
     - bench run ``dma`` (bursts of every type over all four quadrants)
   * - 5
     - The four words of an aligned beat always fall into one quadrant, so a
       linear burst at one ``dma_`` word a cycle moves 5.6 GB/s against the
       16 GB/s of AXI4 and 16 idle banks.
     - moderate
     - The engine keeps a word queue for each quadrant and fills the queues
       from a window of at least 8 beats.
     - bench run ``workload``, figure ``dma_bytes_per_ns``; bench run
       ``dma_rate`` against the sustained rates of the interface
   * - 6
     - E4-E5 held fan-out, bank match, a 16-way priority and a 41-bit AND-OR
       ahead of the SRAM's setup, about 626 ps against 517 at SS. Return
       select A needed a tag compare and a 16:1 mux over 300 um in one cycle.
     - serious
     - The request select gets its own register (E5). A one-hot tag of the
       winning load turns return select A into an AND-OR and B into an OR, and
       the shifter moves into E9's stage. Latency stays at 10 with one spare
       cycle.
     - stage budgets in the specification; placed timing by pipeline edge at
       SS, E4-E5 at +36 ps placed (run ``quad-place-2``), and by path group
       at the top (run ``top-groute-3``)
   * - 7
     - A fabric reset alone cleared an AXI4 FIFO's write pointer while its
       read pointer stayed, so stale entries were popped and written into
       live tiles. An array reset alone did the same to the B FIFO and to the
       AHB handshake's toggle.
     - serious
     - Each asynchronous FIFO and the AHB handshake is reset as one unit from
       both domains, and neither side leaves reset until the other reports
       clear. Minimum reset lengths count these synchronizers in the slower
       clock.
     - bench runs ``array_reset``, ``fabric_reset`` and ``reset_sweep``
       (a reset in each cycle of a transfer between clocks); AHB unit bench
       runs ``array_reset``, ``fabric_reset`` and ``both_reset``
   * - 8
     - An AXI4 write burst with beats still to come, or a read burst part-way
       through, when the array reset asserted never got its B or its RLAST,
       and the left-over W beats were taken by the next burst.
     - serious
     - The fabric front end counts accepted bursts and beats. After an array
       reset it takes and discards the remaining W beats, returns SLVERR on
       B, and ends each read with SLVERR beats up to RLAST.
     - bench run ``array_reset``, with a write and a read cut in each phase of
       a transfer
   * - 9
     - After the array reset's release, E1 left reset cycles before the
       quadrants, so a fire in the first cycle was accepted and lost.
     - moderate
     - Every unit that accepts a transfer takes its reset from the last stage
       of the reset pipeline, and the interface gives the first legal cycle.
     - bench runs ``array_reset`` and ``fabric_reset`` (first legal fire,
       AXI4 address and AHB access after a quiet reset) and ``reset_min``
   * - 10
     - No bound on crossing delay was locked, so a 2 ns ``set_max_delay`` on
       the Gray pointers would pass while a pointer could be sampled wrong.
     - moderate
     - ``max_delay_ns = 0.714`` is locked at the top level.
     - early sign-off check ``sdc`` on the top, 23 of 23 items (``make
       top-early``, in CI)
   * - 11
     - The cell ceilings (134,000 and 64,000) are twice the estimates, and no
       goal bounded clock latency or skew.
     - moderate
     - The ceilings stay at twice each estimate, because synthesis settings
       alone move the count by half, and the 110,000-cell fit is a rule of the
       plan. Sign-off counts latency and skew one level at a time, so the
       project's flat clock script judges 645 ps and 120 ps over all levels
       and fails make signoff when over.
     - flat clock script in make signoff (``own-clock``): 469.9 ps insertion
       and 51.2 ps skew over all 34,818 array-clock registers at SS, pass
       (runs ``quad-signoff-3`` and ``top-signoff-2``); on the current layouts
       467.9 ps and 39.9 ps (runs ``quad-signoff-5`` and ``top-check-6``)
   * - 12
     - M1 rails and M6 straps both ran east-west, and M5 straps only over the
       SRAMs reached no row elsewhere, so the quadrant's cells had no supply
       path.
     - moderate
     - M1 and M2 follow-pin rails, M5 straps over the whole core, M6 straps,
       and supply pins on M6.
     - sign-off checks ``grid`` and ``ir`` on the quadrant: both pass, static
       drop 0.60% (run ``quad-signoff-3``)
   * - 13
     - The requirement counts cells as placed, 10 to 15% above the synthesized
       count, so sizing on synthesis would overshoot 300,000.
     - moderate
     - ``STREAMS_PER_SLOT`` is set from the first placement's count, with each
       level under 110,000 synthesized cells.
     - cell counts at synthesis and placement for each value of the
       parameter (run record *Full size with four streams a slot*)

The review also worked these through and found them sound: the bank map is a
bijection for any ``M``; the ten-register load path gives one latency for
every slot and bank; a load fired one cycle after a store to the same word
sees the store; the conflict rules; the locked clock entries bind every
clock in both modes; the IR split adds to 3%; SLVERR on partial strobes fits
an SRAM without a write mask; the SRAM row fits the quadrant's outer 42 um;
and the pin counts fit their edges' tracks.

Second reading
--------------

A second reading of the fixed plan, aimed at resets of one domain alone and
at the block's boundary, found four more cases. Each held for the plan as it
then stood.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 8 28 22

   * - Row
     - Failing case
     - Severity
     - Held for the plan
     - Fix
     - Covered by
   * - 14
     - A fabric reset alone cleared the FIFOs but left the DMA engine
       mid-burst. The next burst was then written at the old burst's address
       and received the old burst's response.
     - serious
     - yes
     - A fabric reset also makes the engine abort its bursts, drop its queues
       and collected results, and cancel the DMA words held in banks
       (``dma_cancel``), within a bounded time. The array side reports clear
       only after that.
     - bench run ``fabric_reset`` (a 16-beat write cut after 4 beats, then
       a write elsewhere, and a write and a read cut in each phase of a
       transfer)
   * - 15
     - Write data accepted before its address was lost in an array reset. The
       front end then waited for beats that never came, and the write port
       hung.
     - serious
     - yes
     - ``axi_wready`` is high only for beats of a burst whose address has been
       accepted.
     - bench run ``array_reset`` (write data offered ahead of its address)
   * - 16
     - An array reset cleared the FIFOs behind R and B, so an R beat or B
       response already offered was withdrawn or changed, which AXI4 forbids.
     - serious
     - yes
     - The R and B output registers are reset only by the fabric reset and
       hold an offered beat until it is accepted.
     - bench run ``array_reset`` (R and B responses held across the
       reset)
   * - 17
     - Slot port timing closed only with an array clock latency that the plan
       never stated. With the array's flops aligned to the ``array_clk`` pin, a
       load needs 340 ps of trunk plus 285 ps outside, 625 of 694 ps, which
       leaves 69 ps for an 81 ps clock-to-Q. Loads fail setup and slot inputs
       fail hold, while an SDC that assumes matching latency signs off clean.
     - serious
     - yes
     - The array's adjacent flops must be clocked at the block's mean
       register insertion (target 450 ps at SS, within 50 ps), handed over as
       an integration requirement. The slot budgets count from that mean, and
       the edge stations are built to match it.
     - the spine balanced to the quadrants (``runs/cattail_mic_first_route.rst``),
       the measured insertion in *Cattail-MIC integration notes*, Slot timing,
       and sign-off's clocks check on the top (run ``top-signoff-2``)

Review of the routed design
---------------------------

A review of the routed and signed-off design, once the RTL was frozen, found
four more cases. R1 and R2 are design faults that the frozen RTL and bench
held, R3 and R4 concern the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The link resets asserted asynchronously into logic that takes them as
       a synchronous reset. ``mic_reset`` cleared the array side's link
       synchronizer with the AND of both raw resets, so on a fabric reset
       alone ``array_link_reset_n`` fell at any point of the array clock
       period, and some of the DMA engine's registers could take it a cycle
       before others, or go metastable. A DMA word with a half-reset address
       or write flag could then reach a live quadrant before ``dma_cancel``.
       ``fabric_link_reset_n`` had the same structure for an array reset.
     - serious
     - Each raw reset reaches the other domain only at the first stage of a
       synchronizer. The link goes down in steps that each side takes on its
       own clock: the array side holds the engine and the configuration
       sequence, the fabric side clears its half of the crossings once it
       sees the engine's link-ready flag fall, and the array side clears its
       half once it sees that (*Cattail-MIC interface*, Resets). The
       engine's clearing period grew from 6 to 7 cycles to keep
       ``dma_cancel`` high for 12.
     - own check ``own-reset-paths``: 630 paths from a raw reset into the
       other domain's registers before, none after (``runs/link_reset.rst``);
       bench runs ``array_reset``, ``fabric_reset``, ``reset_min`` and
       ``reset_sweep``; sign-off's crossings, bench and equiv checks and
       ``own-reset-paths`` in ``clean-signoff-1``
   * - R2
     - No DMA rate was specified, so mutants that halve or reorder the AXI4
       data rate survived as "free by the specification", although DMA in
       idle bank-cycles is a throughput target of the block.
     - moderate
     - *Cattail-MIC interface*, AXI4, gives the sustained rates for reads and
       writes with idle banks and with banks that slots use, derived from the
       FIFOs and the engine, and the rules within a burst.
     - bench run ``dma_rate``; the three rate mutants that survived are
       caught (mutants check of ``clean-signoff-1``: 28 of 30 and 20 of 20
       at the top, survivors in ``tb/README.rst``)
   * - R3
     - The floorplan sized both cores from the synthesized cell area on every
       run, so any change of synthesis moved the quadrant's LEF and the whole
       top, while the outline is one of the specification's limits.
     - moderate
     - Both outlines are fixed figures, derived once in *Cattail-MIC
       specification*, Floorplan, and each floorplan stops on a netlist or a
       view that does not fit them.
     - ``runs/fixed_outline.rst`` (floorplans unchanged byte for byte, each
       stop seen on a bad input); sign-off's die area goals in
       ``clean-signoff-1``
   * - R4
     - CI ran every step one after another and took about 76 minutes on a
       clean clone against an aim of 30.
     - minor
     - ``make ci`` runs ten lanes side by side on shares of 8, 3 and 4
       threads, with the flows at full size through detailed routing.
     - ``ci-lanes-1``: 11 min 47 s from a clean clone, every lane passing
       (README, Building and testing)

Release 1.1 review
------------------

Release 1.1 adds a cycle counter and a time stamp of the first conflict to the
configuration space (*Cattail-MIC interface*, Conflict time stamp), as an ECO
on release 1.0's routed top. The plan for it was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Stitching the new flops after the ECO's last route and repair leaves
       their SI and QN nets, and the moved SI pin of an existing flop,
       unrouted in the GDS, or routed after fill with shift hold never
       repaired and no free site left. Release 1.0 had +7.4 ps of hold at
       FF and a 43.5 ps spread of arrivals.
     - serious
     - The new flops are scan flops from the start and are stitched as soon
       as they are placed (``flow/cattail_mic_eco/insert.tcl``), so routing
       and hold repair, with ``scan_en`` free, see the new scan paths. Fill
       comes last.
     - ``make eco-scan-check`` in run ``release-1.1``: every chain of the
       ECO's layout shifted through (19 chains, 36,946 flops, none wrong); shift-mode hold in the ECO's
       sign-off (slack 48 of 48 items, both modes at every corner) and in
       its flat timing (``own-timing``, shift mode) in the same run
   * - E2
     - "Every release 1.0 cell stays where it is" cannot hold. The free
       sites are fillers, the changed ``spine_read`` register's read mux
       and address compares are swept, resized cells move, and each new flop
       is a new clock sink.
     - moderate
     - The ECO's sign-off names the removed and moved cells and the new
       sinks as frozen exceptions with their reasons, and keeps placement,
       pins, outline and the H-tree frozen for everything else. 167 flops
       are added, 38 more than the plan's count, for the byte carries and
       the stamp's own counter (``runs/eco_conflict_stamp.rst``).
     - sign-off's frozen check in run ``release-1.1``: 7 of 7 items, with
       110 removed cells and 167 new clock sinks as its exceptions; 0
       release 1.0 cells moved or resized
   * - E3
     - The ``CONFLICT`` read word came straight from the quadrants'
       ``cfg_conflict`` pins into the read OR, which grows from seven terms
       to ten, on the port group of the top's tightest path (+23.5 ps).
     - moderate
     - ``CONFLICT`` is read from the new arrival register, so no quadrant
       pin reaches the read mux. It reads one cycle later than in release
       1.0, as the specification says.
     - bench run ``conflict_stamp`` (a conflict at ``S - 6`` is read, one at
       ``S - 5`` is not); ``make port-groups`` and ``make eco-port-groups``
       in run ``release-1.1``: the ``cfg_`` group before and after, at
       the top's output side +28.70 ps and +22.10 ps at SS on the same
       path, no quadrant pin into the read mux
   * - E4
     - Routing only the new cones does not keep the H-tree and the
       neighbouring wires, since the router moves neighbours and clock
       trunks. A detour on the top's worst path (``u_quad3/cfg_rdata[14]``
       into ``response_rdata``) is not a touched path and would not be
       repaired.
     - moderate
     - The ECO route was to hold every untouched net's wiring and splice
       the changed nets in. Three attempts of different kinds found too few
       tracks for the changed nets with every neighbour fixed, so the
       router may now move neighbours, and the frozen check counts them.
       The whole top is then timed and repaired in both modes, and the tap
       report runs again.
     - open: the hold failed (``eco-held-1`` to ``eco-held-3``,
       ``runs/eco_conflict_stamp.rst``), and sign-off counts 2,567 nets
       rerouted against the goal of 1,746 (listed in ``signoff/pending``).
       The whole top is repaired with every release 1.0 cell held, and the
       taps spread 2.2 ps in the flow (``eco-cells-4``); sign-off's slack
       passes at every mode and corner in run ``release-1.1``

Release 2.0 review
------------------

Release 2.0 lays out both levels again, with the time stamp in the RTL and
spare cells for metal-only ECOs (*Cattail-MIC specification*, Spare cells). The
plan for it was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Groups of 2 um2 fill the 16.3 um2 that the quadrant's fixed core had
       below 63% in release 1.0, so any growth of repair takes the routed
       quadrant over the limit and would need a new floorplan.
     - serious
     - Hold buffers are reduced at their cause first, as a step with its
       own target. The group count is derived from a layout with spares as
       floor((0.63 x core - placed area without spares - 5 um2) / group
       area).
     - ``runs/hold_buffers.rst`` (3,470 hold buffers of 270.4 um2 down to
       1,404 of 118.0 um2); the quadrant's utilization on the routed layout
       in ``own-quad-layout`` (``runs/relayout.rst``)
   * - S2
     - A metal-only release 2.1 compares its layout with a rebuild of
       release 2.0, not with what went to masks. A placer or repair that
       changed between releases moves a cell, and the frozen check still
       passes because both sides are the rebuild.
     - serious
     - Each level's base-layout digest is committed with the tool versions
       (``tools/base_layout/``), and ``make digest-check`` fails on any
       difference.
     - ``make digest-check`` in CI and in ``make signoff``;
       ``make digest-check-bad`` fails on one moved cell
   * - S3
     - A fixed status stops only the placer. Tie-fanout repair gives each
       tied pin its own tie cell, and design repair buffers a tie net over
       the fanout limit, so every group would be connected to new cells.
     - moderate
     - Spare and tie cells and tie nets are dont_touch from placement on,
       two tie cells a group keep each tie net at 17 inputs, and the spare
       check runs after placement, after each repair and after fill.
     - ``scripts/check_spares.py`` in each stage of both levels' flows;
       the layout tool's repair reported the ties as held (``RSZ-9918``)
       and left them alone
   * - S4
     - A layout check that fails on any connected spare, with every spare
       flop kept out of the chains, fails the first spare that release 2.1
       uses, and nothing records which spares remain.
     - moderate
     - Each ECO lists the spare pins it connects in
       ``eco/spares_used.txt``, its [frozen] table cites the list, the
       spare check accepts exactly those and prints the free groups, and a
       used spare flop joins a chain in the same ECO.
     - ``make spare-checks-bad`` (a connected output fails, and passes once
       listed); release 2.1's spare check and scan shift
   * - S5
     - Groups on a regular grid before global placement cannot also be
       denser beside the configuration unit, the DMA engine and the return
       select, which have no placement region.
     - moderate
     - One uniform grid a level (11.34 x 9.72 um in the quadrant, 27 x 28 um
       at the top), with no denser placement.
     - the spare check's count and pitch at every stage
