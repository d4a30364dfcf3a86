Runs
====

One row for each run that decided something. Times are at SS. Figures that rest on a quadrant abstract or
on the SRAM's typical-only model are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - top-trial-1
     - cattail_mic
     - clock trees
     - -2043
     - -3540995
     - -1883
     - not reached
     - not run
     - 9216
     - `cattail_mic_first_trial.rst`_
   * - top-trial-2
     - cattail_mic
     - global route, first pass
     - -48.4
     - -351.3
     - -70.6 (placed)
     - 0
     - not run
     - 10390
     - `cattail_mic_first_trial.rst`_
   * - top-trial-2r
     - cattail_mic
     - global route, one setup repair
     - +30.2
     - 0
     - -72.9
     - 0
     - not run
     - 10390
     - `cattail_mic_first_trial.rst`_
   * - top-regions-all
     - cattail_mic
     - global route, one setup repair
     - -152.8
     - -3127.6
     - not read
     - 53727
     - not run
     - not read
     - `cattail_mic_regions.rst`_
   * - top-regions-centre
     - cattail_mic
     - global route, one setup repair
     - +4.9
     - 0
     - -88.6
     - 1509
     - not run
     - 10235
     - `cattail_mic_regions.rst`_
   * - top-regions-none
     - cattail_mic
     - global route, one setup repair
     - +42.1
     - 0
     - -76.5
     - 0
     - not run
     - 9976
     - `cattail_mic_regions.rst`_
   * - top-regions-reset
     - cattail_mic
     - global route, one setup repair
     - +19.3
     - 0
     - -83.3
     - 0
     - not run
     - 10486
     - `cattail_mic_regions.rst`_
   * - quad-place-1
     - mic_quad
     - placement
     - -4.6
     - -5.8
     - -7.4 (ideal clock)
     - not reached
     - not run
     - 3967
     - `quad_first_placement.rst`_
   * - quad-clock-1
     - mic_quad
     - clock tree, setup and hold repair
     - +0.2
     - 0
     - -42.8
     - not reached
     - not run
     - 4152
     - `quad_first_clock.rst`_
   * - quad-place-2
     - mic_quad
     - placement, 4 streams a slot
     - -3.9
     - -6.6
     - -7.4 (ideal clock)
     - not reached
     - not run
     - 4633
     - `full_size_streams4.rst`_
   * - quad-clock-2
     - mic_quad
     - clock tree, setup and hold repair
     - +0.4
     - 0
     - -28.5
     - not reached
     - not run
     - 4833
     - `full_size_streams4.rst`_
   * - top-groute-3
     - cattail_mic
     - global route, one setup repair, quadrant views from its clock stage
     - -7.0
     - -14.6
     - -76.2
     - 0
     - not run
     - 9745
     - `full_size_streams4.rst`_
   * - quad-final-7
     - mic_quad
     - routed, repair on the routed database, fill; both corners loaded
     - -0.7
     - -3.5
     - -15.7 (SS)
     - 2 tracks
     - 0 (router)
     - 5078
     - `quad_first_route.rst`_
   * - quad-signoff-1
     - mic_quad
     - whole sign-off on quad-final-7: FAIL
     - -1.7
     - -3.7
     - -47.6 (shift)
     - 
     - drc pass
     - 5078
     - `quad_first_route.rst`_
   * - quad-expA
     - mic_quad
     - detailed route, port buffers, tree as built
     - -11.0
     - -186.2
     - -5.2
     - 
     - 0 (router)
     - not read
     - `quad_first_route.rst`_
   * - quad-expB
     - mic_quad
     - detailed route, port buffers, tree skew bounded to 40 ps
     - -22.3
     - -1330.3
     - -1.1
     - 
     - 0 (router)
     - not read
     - `quad_first_route.rst`_
   * - quad-final-9
     - mic_quad
     - final, port buffers, scan_en free in the flow
     - -5.9
     - -24.1
     - -1.3
     - 0
     - 0 (router)
     - 5105
     - `quad_first_route.rst`_
   * - quad-final-10
     - mic_quad
     - final, hold timed from scan_in, shift minimum on ``req_in_``
     - -5.2
     - -33.9
     - -2.2
     - 0
     - 0 (router)
     - 5108
     - `quad_first_route.rst`_
   * - quad-signoff-3
     - mic_quad
     - whole sign-off on quad-final-10: 26 pass, slack fails
     - -4.3
     - -7.1
     - -1.9
     - 
     - drc pass
     - 5107
     - `quad_first_route.rst`_
   * - top-final-4
     - cattail_mic
     - routed, views of quad-final-10; 19 router rounds to 0 markers
     - +6.3
     - 0
     - +9.2
     - 0
     - 0 (router)
     - 9631
     - `cattail_mic_first_route.rst`_
   * - top-signoff-1
     - cattail_mic
     - whole sign-off on top-final-4: stopped after lvs failed on the GDS (south quadrants misplaced)
     - not read
     - not read
     - not read
     - 
     - lvs fail
     - 9631
     - `cattail_mic_first_route.rst`_
   * - top-signoff-2
     - cattail_mic
     - whole sign-off on top-final-4 (partial answer at landing): slack passes, electrical fails
     - pass
     - 0
     - pass
     - 
     - lvs pass, drc not answered
     - 9631
     - `cattail_mic_first_route.rst`_
   * - top-final-2
     - cattail_mic
     - routed, spine balanced, views of quad-final-7
     - +31.0
     - 0
     - +10.9
     - 0
     - 0 (router)
     - 9385
     - `cattail_mic_first_route.rst`_
   * - quad-final-11
     - mic_quad
     - final; reference read after parasitics, budgets 505/575 ps
     - -1.3
     - not read
     - +2.9
     - 0
     - 0 (router)
     - not read
     - `closure_pass.rst`_
   * - quad-final-12
     - mic_quad
     - final; ``req_out_`` minimum -15 ps
     - -2.8
     - -4.2
     - +1.4
     - 0
     - 0 (router)
     - not read
     - `closure_pass.rst`_
   * - quad-final-13
     - mic_quad
     - final; repair weighs period higher (left out)
     - -2.9
     - -3.7
     - +1.3
     - 0
     - 0 (router)
     - not read
     - `closure_pass.rst`_
   * - quad-final-14
     - mic_quad
     - final; three repair rounds on the routed database
     - -0.1
     - -0.4
     - +1.3
     - 0
     - 0 (router)
     - not read
     - `closure_pass.rst`_
   * - quad-final-15
     - mic_quad
     - final; rounds with 3 ps in hand
     - -0.6
     - -1.0
     - +1.4
     - 0
     - 0 (router)
     - 5141
     - `closure_pass.rst`_
   * - quad-final-18
     - mic_quad
     - final; buffer thresholds after the rounds
     - +0.04
     - 0
     - +1.4
     - 0
     - 0 (router)
     - 5141
     - `closure_pass.rst`_
   * - quad-check-18
     - mic_quad
     - sign-off slack, electrical, clocks on quad-final-18
     - +5.6
     - 0
     - +5.3
     - 
     - not run
     - 5141
     - `closure_pass.rst`_
   * - quad-final-19
     - mic_quad
     - final; same layout as quad-final-18, views for top-final-6
     - +0.04
     - 0
     - +1.4
     - 0
     - 0 (router)
     - 5141
     - `closure_pass.rst`_
   * - quad-signoff-4
     - mic_quad
     - whole sign-off on quad-final-19, stopped: slack failed only on the stale pending row mic_quad:slack (36 of 36 items passed)
     - +5.6
     - 0
     - +5.3
     - 
     - lvs passes
     - 5140
     - `closure_pass.rst`_
   * - top-check-6
     - cattail_mic
     - sign-off electrical alone on top-final-6, stopped once its netlist and parasitics (used by the own checks) were written
     - not read
     - 
     - not read
     - 
     - not run
     - 9190
     - `closure_pass.rst`_
   * - quad-signoff-5
     - mic_quad
     - whole sign-off on quad-final-19: 26 checks pass, sdc fails on the configuration's old ``req_`` budgets
     - +5.6
     - 0
     - +5.3
     - 
     - drc, lvs, routing pass
     - 5140
     - `closure_pass.rst`_
   * - quad-sdc-5
     - mic_quad
     - sign-off sdc check alone on quad-final-19, corrected configuration: pass
     - 
     - 
     - 
     - 
     - not run
     - 5140
     - `closure_pass.rst`_
   * - quad-signoff-6
     - mic_quad
     - whole sign-off on quad-final-19 (rebuilt at 8cfebc4, same DEF) with the corrected configuration: SIGNOFF PASS, 27 checks
     - +5.6
     - 0
     - +5.3
     - 
     - drc, lvs, routing pass
     - 5140
     - `closure_pass.rst`_
   * - top-signoff-3
     - cattail_mic
     - whole sign-off on top-final-4, stopped for the new layouts: 21 checks pass (drc, lvs, power, slack among them), none failed; electrical, routing, ir, clocks, sdc, constrained, exceptions, levels, record not answered
     - pass
     - 0
     - pass
     - 
     - drc and lvs pass
     - 9631
     - `closure_pass.rst`_
   * - top-signoff-4
     - cattail_mic
     - whole sign-off on top-final-6: 22 checks pass (electrical, slack, drc, lvs, power among them), none failed at landing; routing, ir, clocks, sdc, constrained, exceptions, levels, record still running
     - pass
     - 0
     - pass
     - 
     - drc and lvs pass
     - 9190
     - `closure_pass.rst`_
   * - top-signoff-5
     - cattail_mic
     - whole sign-off on top-final-6 (rebuilt at 8cfebc4, same figures): 28 checks pass, every check answered, ir fails (4.98% VDD at u_quad0 against 2%)
     - +22.8
     - 0
     - +9.3
     - 
     - drc, lvs, routing pass
     - 9190
     - `closure_pass.rst`_
   * - quad-mutants-7
     - mic_quad
     - sign-off mutants check alone with the new bench programs: 29 of 30 over all modules, 18 of 20 in control logic
     - 
     - 
     - 
     - 
     - not run
     - 
     - `closure_pass.rst`_
   * - top-mutants-7
     - cattail_mic
     - sign-off mutants check alone with the new bench programs: the same five survivors as top-signoff-5
     - 
     - 
     - 
     - 
     - not run
     - 
     - `closure_pass.rst`_
   * - tests-8
     - both
     - sign-off lock, design, bench, coverage, gatesim and mutants alone at both levels with the new bench programs: all pass; mutants 29 of 30 and 18 of 20 at the quadrant, 27 of 30 and 18 of 20 at the top
     - 
     - 
     - 
     - 
     - not run
     - 
     - `closure_pass.rst`_
   * - top-ir-grid-1
     - cattail_mic
     - sign-off's ir script for VDD on top-signoff-5's layout with the top's grid rebuilt in variants (M7 and M8 pitch): 4.98% as built, 3.0% with M7 at 5.4 um, 2.06% with M8 at 10.8 um too
     - 
     - 
     - 
     - 
     - not run
     - 
     - `closure_pass.rst`_
   * - top-final-7
     - cattail_mic
     - final, in a separate checkout with the top's M7 straps at 2.7 um and M8 at 10.8 um (not in the committed flow)
     - +33.9
     - 0
     - +10.3
     - 0
     - 0 (router)
     - 9220
     - `closure_pass.rst`_
   * - top-signoff-6
     - cattail_mic
     - whole sign-off on top-final-7, stopped: 20 checks pass (slack, electrical, drc, lvs among them), none failed; power and ir ran without the quadrant's own run, so they leave the quadrants' current out and do not count; clocks, sdc, constrained, exceptions, routing not answered
     - pass
     - 0
     - pass
     - 
     - drc and lvs pass
     - 9220
     - `closure_pass.rst`_
   * - top-final-5
     - cattail_mic
     - repair stage with full design repair: stopped
     - -72.4
     - -10929
     - not read
     - 0
     - 9033 (router)
     - not read
     - `closure_pass.rst`_
   * - top-final-6
     - cattail_mic
     - final; slew by drivers, slot margins, views of quad-final-19
     - +9.3
     - 0
     - +9.0
     - 0
     - 0 (router)
     - 9190
     - `closure_pass.rst`_
   * - quad-outline-1
     - mic_quad
     - floorplan with the fixed outline: floorplan.def and .odb as before, utilization 62.69% with growth
     - not read
     - not read
     - not read
     - not reached
     - not run
     - 4450.5 (floorplan, after the scan swap)
     - `fixed_outline.rst`_
   * - top-outline-1
     - cattail_mic
     - floorplan with the fixed outline: floorplan.def and .odb as before
     - not read
     - not read
     - not read
     - not reached
     - not run
     - not read
     - `fixed_outline.rst`_
   * - mutants-rate
     - cattail_mic
     - sign-off lock, design and mutants alone with bench run dma_rate and the DMA phase resets: 28 of 30 over all modules, 20 of 20 in control logic; dma_rate catches the three rate mutants
     - 
     - 
     - 
     - 
     - not run
     - 
     - `dma_rate_resets.rst`_
   * - top-bench-rate
     - cattail_mic
     - sign-off lock, design, bench and coverage alone with the ten bench runs: all pass
     - 
     - 
     - 
     - 
     - not run
     - 
     - `dma_rate_resets.rst`_
   * - quad-bench-rate
     - mic_quad
     - sign-off lock, design and bench alone with the new reset cases: all pass
     - 
     - 
     - 
     - 
     - not run
     - 
     - `dma_rate_resets.rst`_
   * - quad-mutants-rate
     - mic_quad
     - sign-off lock, design and mutants alone with the DMA phase resets: 29 of 30 over all modules, 18 of 20 in control logic, the same three survivors as quad-mutants-7
     - 
     - 
     - 
     - 
     - not run
     - 
     - `dma_rate_resets.rst`_
   * - handoff-1
     - both
     - hand-off views of quad-final-19 and of the top that top-signoff-8 read, with their runs' parasitics
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `handoff_first.rst`_
   * - port-groups-1
     - both
     - report of slack by quadrant port group, on the layouts of clean-signoff-1 (the clean build of commit 6d3dd0e)
     - quadrant +0.1, top +28.7 (port group paths only)
     - 0
     - quadrant +6.6, top +46.1 (port group paths only)
     - not read
     - not run
     - not read
     - *Cattail-MIC specification*, Quadrant port budgets
   * - reset-paths-1
     - cattail_mic
     - own check of raw reset paths on top-final-7's routed netlist (frozen RTL): 630 paths from a raw reset into the other domain's registers (510 and 120)
     - 
     - 
     - 
     - 
     - not run
     - 
     - `link_reset.rst`_
   * - top-final-8
     - cattail_mic
     - final, first form of the link-reset change (4 threads); equivalence of its routed netlist ended without an answer
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - `link_reset.rst`_
   * - top-final-9
     - cattail_mic
     - final, link-reset change as it stands (4 threads); taps 0.3 ps with the west pair's buffers at BUFx16f
     - +28.7
     - 0
     - +9.1
     - 0
     - 0
     - 9319.2
     - `link_reset.rst`_
   * - reset-paths-2
     - cattail_mic
     - own check of raw reset paths on the routed netlists of top-final-8 and top-final-9: 0 paths
     - 
     - 
     - 
     - 
     - not run
     - 
     - `link_reset.rst`_
   * - tests-9
     - cattail_mic
     - bench (10 runs with dma_rate and the reset cases in every DMA phase), DMA and AHB unit benches (30 reset runs), four-state reset check: all pass
     - 
     - 
     - 
     - 
     - not run
     - 
     - `link_reset.rst`_
   * - eqcheck-top-9
     - cattail_mic
     - equivalence of top-final-9 in two steps, RTL against synthesized netlist (5,052 points, 10 s) and that against the routed netlist (27,130 points, 9 s): pass; a planted fault found
     - 
     - 
     - 
     - 
     - not run
     - 
     - `link_reset.rst`_
   * - top-signoff-7
     - cattail_mic
     - whole sign-off on top-final-7 (frozen RTL, finer grid), stopped after 11 checks passed once the RTL changed
     - 
     - 
     - 
     - 
     - not reached
     - 
     - `link_reset.rst`_
   * - top-signoff-8
     - cattail_mic
     - whole sign-off on top-final-8, stopped after 12 checks passed once the RTL changed again
     - 
     - 
     - 
     - 
     - not reached
     - 
     - `link_reset.rst`_
   * - top-signoff-9
     - cattail_mic
     - whole sign-off on top-final-9, ended by the machine's shutdown after 13 checks passed
     - 
     - 
     - 
     - 
     - not reached
     - 
     - `link_reset.rst`_
   * - ci-lanes-1
     - both
     - make ci from a clean clone of 6d3dd0e (bash .ci/run, empty HOME), ten lanes all pass in 11 min 47 s, beside clean-signoff-1
     - +0.0 quadrant, +28.7 top (flow)
     - 0
     - +1.4, +9.1
     - 0
     - 0
     - 5140.5, 9319.2
     - `clean_signoff.rst`_
   * - clean-signoff-1
     - mic_quad
     - make signoff from a fresh clone of 6d3dd0e: SIGNOFF PASS, 28 checks; the layout of quad-final-19
     - +5.6
     - 0
     - +5.3
     - 0
     - 0
     - 5140.5
     - `clean_signoff.rst`_
   * - clean-signoff-1
     - cattail_mic
     - same run: SIGNOFF PASS, 29 checks, ir 1.37% against 2%; own checks, scan shift and reset check pass; the layout of top-final-9
     - +23.5
     - 0
     - +8.9
     - 0
     - 0
     - 9319.2
     - `clean_signoff.rst`_
   * - release-try-1
     - both
     - make signoff SIGNOFF_RELEASE=1 from a fresh clone of c0ea8e4: quadrant SIGNOFF PASS (29 checks, record 17 of 17); cut off in the top's sign-off when the machine stopped, so no verdict at the top and no views
     - +5.6 quadrant
     - 0
     - +5.3 quadrant
     - 0
     - 0
     - 5140.5
     - `release.rst`_
   * - ci-lanes-2
     - both
     - make ci from a clean clone of c0ea8e4 (bash .ci/run, empty HOME), ten lanes all pass in 16 min 24 s, beside release-try-1
     - +0.0 quadrant, +28.7 top (flow)
     - 0
     - +1.4, +9.1
     - 0
     - 0
     - 5140.5, 9319.2
     - README, Building and testing
   * - release-1
     - mic_quad
     - make signoff SIGNOFF_JOBS=8 SIGNOFF_RELEASE=1 from a fresh clone of 7d01620 (Release 1.0): SIGNOFF PASS, 29 checks with the release bars, record 17 of 17; the layout of clean-signoff-1
     - +5.6
     - 0
     - +5.3
     - 0
     - 0
     - 5140.5
     - `release.rst`_
   * - release-1
     - cattail_mic
     - same run: SIGNOFF PASS, 30 checks with the release bars, record 41 of 41; own checks, scan shift and reset check pass; make handoff builds every view of both levels; 3 h 6 min in all
     - +23.5
     - 0
     - +8.9
     - 0
     - 0
     - 9319.2
     - `release.rst`_
   * - ci-lanes-3
     - both
     - make ci from a clean clone of 7d01620 (bash .ci/run, empty HOME), ten lanes all pass in 15 min 27 s, alone on the machine
     - +0.0 quadrant, +28.7 top (flow)
     - 0
     - +1.4, +9.1
     - 0
     - 0
     - 5140.5, 9319.2
     - README, Building and testing
   * - port-groups-2
     - both
     - report of slack by quadrant port group on the layouts of release-1, the top's chains timed flat through the copies (scan_in +2,792.9 setup, +171.2 hold)
     - quadrant +0.1, top +28.7 (port group paths only)
     - 0
     - quadrant +6.6, top +46.1 (port group paths only)
     - not read
     - not run
     - not read
     - *Cattail-MIC specification*, Quadrant port budgets
   * - eco-route-4
     - cattail_mic_eco
     - the committed ECO flow at 115b9a7 through fill (flow timing after repair and route)
     - -1.6
     - -1.6
     - +9.1
     - 0
     - 0
     - 9473.2
     - `eco_conflict_stamp.rst`_
   * - eco-signoff-1
     - cattail_mic_eco
     - whole sign-off of eco-route-4, stopped after 20 passes (slack 48 of 48, drc, lvs) and frozen failing on filler names; 11 checks unanswered
     - sign-off slack passes
     - not measured
     - sign-off slack passes
     - not measured
     - drc passes
     - 9473.2
     - `eco_conflict_stamp.rst`_
   * - eco-frozen-2
     - cattail_mic_eco
     - frozen check of eco-route-4 with the table without fillers: passes; cells added 1,307, removed 110, moved and resized 0, nets rerouted 2,761
     - not timed
     - not timed
     - not timed
     - not measured
     - not measured
     - 9473.2
     - `eco_conflict_stamp.rst`_
   * - ci-lanes-4
     - both
     - make ci from a clean clone of a62ba12 (bash .ci/run, empty HOME), eleven lanes with release 1.1's ci-eco-bench all pass in 24 min 42 s, at the lowest priority beside eco-signoff-1
     - +0.0 quadrant, +28.7 top (flow)
     - 0
     - +1.4, +9.1
     - 0
     - 0
     - 5140.5, 9319.2
     - README, Building and testing
   * - eco-cells-1
     - cattail_mic_eco
     - ECO flow of 57b36f7 through fill with the window nearer the unit (250 to 290 by 90 to 125 um), to shorten the wires that the repair buffers: repair added 768 cells (1,473 in all) and 20 release 1.0 cells moved
     - -13.0
     - not read
     - +9.1
     - 0
     - 0
     - 9489.0
     - `eco_conflict_stamp.rst`_
   * - eco-cells-2
     - cattail_mic_eco
     - as eco-cells-1 with the window over the unit's north edge (235 to 275 by 100 to 130 um): repair added 650 cells (1,355 in all) and 25 release 1.0 cells moved
     - +3.1
     - not read
     - +9.1
     - 0
     - 0
     - 9478.0
     - `eco_conflict_stamp.rst`_
   * - eco-cells-3
     - cattail_mic_eco
     - the committed window, the patched RTL synthesized without the DMA engine's paths (array clock not relaxed): cones 643 cells, repair 465 (1,108 in all), one release 1.0 cell moved a site by the repair
     - +0.6
     - not read
     - +9.1
     - 0
     - 0
     - 9461.0
     - `eco_conflict_stamp.rst`_
   * - eco-cells-4
     - cattail_mic_eco
     - the committed ECO flow at 3a8ff04 (eco-cells-3 with held cells put back after the repair) through fill; final.def sha256 51b25d8d...; taps 201.0 to 203.2 ps, spread 2.2 ps; cells 61,746
     - +0.9
     - 0.0
     - +9.1
     - 0
     - 0
     - 9461.0
     - `eco_conflict_stamp.rst`_
   * - eco-frozen-3
     - cattail_mic_eco
     - frozen check and goals of eco-cells-4 (signoff --only frozen,goals): frozen 7 of 7 pass; cells added 1,108 (goal 707), removed 110 (110), moved 0 (0), nets rerouted 2,567 (1,746)
     - not timed
     - not timed
     - not timed
     - not measured
     - not measured
     - 9461.0
     - `eco_conflict_stamp.rst`_
   * - release-1.1
     - all three
     - release run of fbf4679 from a fresh clone: make signoff (quadrant and release 1.0's top SIGNOFF PASS, ECO top SIGNOFF OPEN on two listed goals, every own check, scan shift and reset check of both tops pass) in 3 h 34 min 25 s, then make handoff
     - +5.6 quadrant, +23.5 top, +7.6 ECO (sign-off)
     - 0
     - +5.3, +8.9, +8.9 (sign-off)
     - 0
     - drc passes at all three
     - 5140.5, 9319.2, 9461.0
     - `release_1_1.rst`_
   * - ci-lanes-5
     - both
     - make ci from a clean clone of 38c863a (bash .ci/run, empty HOME), thirteen lanes with the ECO's layout lanes all pass in 39 min 48 s, at the lowest priority beside release-1.1's sign-off of both tops; final DEFs of the quadrant, the top and the ECO as in release-1.1 (6815f150..., 54c4086a..., 51b25d8d...)
     - +0.0 quadrant, +28.7 top, +0.9 ECO (flow)
     - 0
     - +1.4, +9.1, +9.1
     - 0
     - 0
     - 5140.5, 9319.2, 9461.0
     - README, Building and testing
   * - eco-held-1
     - cattail_mic_eco
     - held route
     - not timed
     - not timed
     - not timed
     - not measured
     - 18,670
     - not measured
     - `eco_conflict_stamp.rst`_
   * - eco-held-2
     - cattail_mic_eco
     - held route
     - not timed
     - not timed
     - not timed
     - not measured
     - 18,846
     - not measured
     - `eco_conflict_stamp.rst`_
   * - eco-held-3
     - cattail_mic_eco
     - held route
     - not timed
     - not timed
     - not timed
     - not measured
     - 62,141
     - not measured
     - `eco_conflict_stamp.rst`_
   * - eco-route-1
     - cattail_mic_eco
     - ECO route
     - not timed
     - not timed
     - not timed
     - not measured
     - 10,831
     - not measured
     - `eco_conflict_stamp.rst`_
   * - eco-route-2
     - cattail_mic_eco
     - ECO route
     - not timed
     - not timed
     - not timed
     - not measured
     - 5,231
     - not measured
     - `eco_conflict_stamp.rst`_
   * - eco-route-b
     - cattail_mic_eco
     - ECO route, three calls
     - not timed
     - not timed
     - not timed
     - not measured
     - 10
     - not measured
     - `eco_conflict_stamp.rst`_
   * - eco-route-d
     - cattail_mic_eco
     - ECO route, four calls
     - not timed
     - not timed
     - not timed
     - not measured
     - 31
     - not measured
     - `eco_conflict_stamp.rst`_
   * - eco-route-e
     - cattail_mic_eco
     - ECO route
     - -574.0
     - -33877.9
     - -10.1
     - not measured
     - 0
     - not measured
     - `eco_conflict_stamp.rst`_
   * - eco-route-3
     - cattail_mic_eco
     - ECO route
     - -479.7
     - -28096.0
     - 5.5
     - not measured
     - 0
     - not measured
     - `eco_conflict_stamp.rst`_
   * - eco-repair-2
     - cattail_mic_eco
     - ECO repair, global routes
     - -84.1
     - -3664.0
     - 9.8
     - not measured
     - not routed
     - not measured
     - `eco_conflict_stamp.rst`_
   * - quad-hold-1
     - mic_quad
     - final; hold repair pads only ends that miss its margin
     - +3.0
     - 0
     - +1.1
     - 0
     - 0 (router)
     - 4977
     - `hold_buffers.rst`_
   * - quad-hold-2
     - mic_quad
     - final; as quad-hold-1, no hold repair at the clock stage
     - +3.1
     - 0
     - +1.0
     - 0
     - 0 (router)
     - 4971
     - `hold_buffers.rst`_
   * - quad-hold-3
     - mic_quad
     - final; as quad-hold-2, as committed (d32fd22)
     - +3.3
     - 0
     - +0.1
     - 0
     - 0 (router)
     - 4976
     - `hold_buffers.rst`_
   * - top-hold-1
     - cattail_mic
     - final; release 2.0 RTL, no spares, on quad-hold-3's views
     - +44.9
     - 0
     - +3.6
     - 0
     - 0 (router)
     - 9235
     - `relayout.rst`_
   * - top-edge-1
     - cattail_mic
     - global route; edge stations held in the column; stopped
     - -28.9
     - -158.5
     - -3.3
     - 279
     - not run
     - 9355
     - `relayout.rst`_
   * - quad-relayout-1
     - mic_quad
     - final; 88 spare groups; 63.01%, over
     - +3.0
     - 0
     - +3.3
     - 0
     - 0 (router)
     - 5158
     - `relayout.rst`_
   * - quad-relayout-2
     - mic_quad
     - final; 83 spare groups; 63.05%, over
     - +3.0
     - 0
     - +1.8
     - 0
     - 0 (router)
     - 5164
     - `relayout.rst`_
   * - quad-relayout-3
     - mic_quad
     - final; 77 spare groups; 62.67%
     - +3.0
     - 0
     - +3.5
     - 0
     - 0 (router)
     - 5115
     - `relayout.rst`_
   * - quad-relayout-4
     - mic_quad
     - final; as quad-relayout-3 with tie nets renamed, same figures
     - +3.0
     - 0
     - +3.5
     - 0
     - 0 (router)
     - 5115
     - `relayout.rst`_
   * - quad-signoff-7
     - mic_quad
     - whole sign-off on quad-relayout-4: SIGNOFF PASS, 28 checks
     - +5.1
     - 0
     - +2.2
     - 0
     - 0
     - 5115
     - `relayout.rst`_
   * - top-spares-0
     - cattail_mic
     - global route; 47 spare groups on quad-hold-3's views
     - +16.4
     - 0
     - +10.0
     - 0
     - not run
     - 9291
     - `relayout.rst`_
   * - top-relayout-1
     - cattail_mic
     - route; 47 spare groups, 27 um; repair on the routed database stopped on extraction faults
     - -38.2
     - -50.4
     - -2.4
     - 0
     - not finished
     - 9736
     - `relayout.rst`_
   * - top-relayout-2
     - cattail_mic
     - global route; as top-relayout-1 with density 0.62; stopped
     - +17.6
     - 0
     - +0.8
     - 0
     - not run
     - 9637
     - `relayout.rst`_
   * - top-spares-1
     - cattail_mic
     - final; 45 spare groups, 27 x 28 um (91dace0)
     - +37.1
     - 0
     - +6.3
     - 0
     - 0 (router)
     - 9261
     - `relayout.rst`_
   * - top-spares-2
     - cattail_mic
     - final; 47 spare groups, 28 x 27 um; stopped in the GDS stream
     - +41.5
     - 0
     - +3.9
     - 0
     - 0 (router)
     - 9329
     - `relayout.rst`_
   * - top-signoff-10
     - cattail_mic
     - whole sign-off on top-spares-1: SIGNOFF PASS, 29 checks
     - +44.2
     - 0
     - +7.2
     - 0
     - 0 (sign-off drc)
     - 9261
     - `relayout.rst`_
   * - ci-lanes-6
     - both
     - bash .ci/run on a clean clone of 92a466b: 9 of 10 lanes pass in 22 min 3 s; ci-checks fixed in 9e85b86
     -
     -
     -
     -
     -
     -
     - `ci.rst <../doc/ci.rst>`_
   * - top-margin-1
     - cattail_mic
     - final in a scratch clone; slot hold margin 25 ps, scan_in 20 ps; flat hold at FF +3.5 ps on the flow's extraction; not committed
     - +48.2
     - 0
     - +6.7
     - 0
     - 0 (router)
     - not read
     - `relayout.rst`_
   * - ci-lanes-7
     - both
     - bash .ci/run on a clean clone of 4883be1 with an empty HOME, alone: 10 of 10 lanes pass in 17 min 14 s
     -
     -
     -
     -
     -
     -
     - `ci.rst <../doc/ci.rst>`_
   * - slot-window-1
     - cattail_mic
     - global route; slot budgets 300/-50 and 335/-50 at every corner, slot input hold margin 35 ps
     - -133.9
     - -36196.5
     - +10.0
     - 0
     - not run
     - not read
     - `slot_window.rst`_
   * - slot-window-2
     - cattail_mic
     - global route; as slot-window-1 with slot input hold margin 15 ps
     - -72.5
     - -14982.5
     - +9.6
     - 0
     - not run
     - not read
     - `slot_window.rst`_
   * - slot-window-3
     - cattail_mic
     - global route; spine clock trees buffered every 40 um; flat -26.6 ps setup, -3.6 ps hold
     - -70.7
     - -13242.2
     - +8.9
     - 0
     - not run
     - not read
     - `slot_window.rst`_
   * - slot-window-4
     - cattail_mic
     - global route; budgets widened by each corner's tolerance, margins 6 ps; flat -39.4 ps setup, -8.9 ps hold; skew 96.4 ps
     - -15.4
     - -100.7
     - +0.7
     - 0
     - not run
     - not read
     - `slot_window.rst`_
   * - slot-window-5
     - cattail_mic
     - global route; quadrant insertion measured from a tap-driven pin (225.9 ps); flat -4.9 ps setup, +3.5 ps hold; skew 52.3 ps
     - -12.9
     - -15.2
     - +10.0
     - 0
     - not run
     - not read
     - `slot_window.rst`_
   * - slot-window-6
     - cattail_mic
     - final (4f41c79 to 8f3f4c8); route continued once; flat on the flow's extraction +6.0 ps setup, +3.5 ps hold
     - +4.2
     - 0
     - +4.5
     - 0
     - 0 (router)
     - 9510
     - `slot_window.rst`_
   * - quad-signoff-8
     - mic_quad
     - whole sign-off of the unchanged quadrant with the RTL and bench of 10a1cb8: SIGNOFF PASS, 28 checks
     - +5.1
     - 0
     - +2.2
     - 0
     - 0
     - 5115
     - `slot_window.rst`_
   * - top-signoff-11
     - cattail_mic
     - whole sign-off on slot-window-6: SIGNOFF PASS, 29 checks; flat over both levels +8.8 ps setup, +2.2 ps hold
     - +6.3
     - 0
     - +6.8
     - 0
     - 0 (sign-off drc)
     - 9510
     - `slot_window.rst`_
   * - handoff-2
     - both
     - make handoff on slot-window-6 and the quadrant of release 2.0, outside a release run: 15 views a level, every check passes, every Liberty arc inside its allowance
     -
     -
     -
     -
     -
     -
     - `slot_window.rst`_
   * - ci-lanes-8
     - both
     - bash .ci/run on a clean clone of 37ae7a5 with an empty HOME, alone: 10 of 10 lanes pass in 28 min 36 s; both layouts equal to their digests
     -
     -
     -
     -
     -
     -
     - `ci.rst <../doc/ci.rst>`_
   * - bench-reset-1
     - cattail_mic
     - bench of 59f2fc0 (AHB-Lite outputs at every edge of a fabric reset, cases ce and cf, third read pause only where slots use every other bank cycle): 11 runs pass on the RTL of 59f2fc0 (15.7 s of simulation); fabric_reset fails with 19 errors on c351558's RTL
     -
     -
     -
     -
     -
     -
     - `tb/README.rst <../tb/README.rst>`_
   * - port-groups-ref-1
     - mic_quad
     - quadrant's scan_out[0] hold in shift at FF, sign-off's FF SPEF of quad-signoff-8, reference register req_wdata_e4[226] in both: -2.61 ps in the layout tool, +12.16 ps in the OpenROAD that sign-off runs (sign-off's own item +12.17 ps); the layout tool takes the reference clock late (138.38 ps, 4.34 ps common path back), sign-off's early (119.27 ps)
     -
     -
     - -2.61 / +12.16
     -
     -
     -
     - `own_checks.rst <../doc/own_checks.rst>`_
   * - release-2.0
     - both
     - make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 and make handoff on a fresh clone of 59f2fc0: SIGNOFF PASS mic_quad (29 checks) and cattail_mic (30 checks) under the release bars, every own check, scan shift, reset check and spare check passing, both layouts equal to their digests, 15 hand-off views a level; 2 h 0 min 47 s and 8 min 48 s
     - quadrant +5.1, top +6.3
     - 0
     - quadrant +2.2, top +6.8
     - 0
     - 0 (sign-off drc)
     - 5115 / 9510
     - `release_2_0.rst`_
   * - ci-lanes-9
     - both
     - bash .ci/run on a clean clone of 1382720 with an empty HOME, alone: 10 of 10 lanes pass in 30 min 28 s (top route lane 1,511 s); both layouts equal to their digests
     -
     -
     -
     -
     -
     -
     - `ci.rst <../doc/ci.rst>`_

.. _cattail_mic_first_trial.rst: cattail_mic_first_trial.rst
.. _cattail_mic_regions.rst: cattail_mic_regions.rst
.. _quad_first_placement.rst: quad_first_placement.rst
.. _quad_first_clock.rst: quad_first_clock.rst
.. _full_size_streams4.rst: full_size_streams4.rst
.. _quad_first_route.rst: quad_first_route.rst
.. _cattail_mic_first_route.rst: cattail_mic_first_route.rst
.. _closure_pass.rst: closure_pass.rst
.. _fixed_outline.rst: fixed_outline.rst
.. _dma_rate_resets.rst: dma_rate_resets.rst
.. _handoff_first.rst: handoff_first.rst
.. _link_reset.rst: link_reset.rst
.. _clean_signoff.rst: clean_signoff.rst
.. _release.rst: release.rst
.. _eco_conflict_stamp.rst: eco_conflict_stamp.rst
.. _release_1_1.rst: release_1_1.rst
.. _hold_buffers.rst: hold_buffers.rst
.. _relayout.rst: relayout.rst
.. _slot_window.rst: slot_window.rst
.. _release_2_0.rst: release_2_0.rst
