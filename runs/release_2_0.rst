Release run of release 2.0 (``release-2.0``)
=============================================

Release 2.0 lays out both levels again from the RTL with release 1.1's function, spare cells for
metal-only ECOs, and the AXI4, AHB-Lite and slot-window changes of ``runs/slot_window.rst``. This run built
and signed off commit 59f2fc0 from a fresh clone, with ``build/`` a new, empty folder, alone on the
machine::

  make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8
  make handoff

``signoff/pending`` is empty at that commit, so both sign-off runs applied the release bars
(``--release``). ``make signoff`` started at 07:20:46 and ended at 09:21:33 with exit 0 (2 h 0 min 47 s):
the quadrant's layout, its sign-off beside the top's layout (to 07:53:01), the top's sign-off (to 09:17:21),
then the own checks, scan shift, the reset check, the port groups and the spare checks with the digests.
``make handoff`` ran from 09:21:33 to 09:30:21 with exit 0. No tracked file of the clone changed.

Two earlier starts were stopped. The first, from a clone of 56e85f6, was stopped after 20 minutes in the
top's route so that the run would include the bench's new reset checks (59f2fc0). The second, from a clone
of 59f2fc0 in a folder where sign-off's lock check finds no locked limits to compare, gave SIGNOFF PASS for
the quadrant with ``lock`` not applicable, and was stopped so that the lock check would run; this run's
clone sits where it runs.

Verdicts
--------

::

  SIGNOFF PASS mic_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cattail_mic: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 2.0 is signed off at commit 59f2fc0. The ``record`` check compared each level's figures with
``runs/signoff.csv`` (17 at the quadrant, 41 at the top) and passed.

The top's sign-off lines, in the order in which they answered::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 49 s
  PASS  structure    7 of 7 items passed, 51 s
  PASS  design       14 of 14 items passed, 55 s
  PASS  equiv        6 of 6 items passed, 76 s
  PASS  bench        15 of 15 items passed, 78 s
  N/A   antenna      the kit has no antenna rules
  PASS  coverage     3 of 3 items passed, 112 s
  PASS  rtl          6 of 6 items passed, 154 s
  PASS  placement    4 of 4 items passed, 261 s
  PASS  gatesim      22 of 22 items passed, 377 s
  PASS  mutants      2 of 2 items passed, 584 s
  PASS  power        4 of 4 items passed, 1456 s
  PASS  grid         7 of 7 items passed, 2164 s
  PASS  crossings    6 of 6 items passed, 2280 s
  PASS  ir           2 of 2 items passed, 2476 s
  PASS  macros       7 of 7 items passed, 2478 s
  PASS  electrical   13 of 13 items passed, 2650 s
  PASS  parasitics   3 of 3 items passed, 2654 s
  PASS  slack        48 of 48 items passed, 2655 s
  PASS  corners      11 of 11 items passed, 2655 s
  PASS  lvs          7 of 7 items passed, 2701 s
  PASS  drc          3 of 3 items passed, 3605 s
  PASS  clocks       16 of 16 items passed, 4629 s
  PASS  exceptions   3 of 3 items passed, 4629 s
  PASS  constrained  19 of 19 items passed, 4629 s
  PASS  sdc          23 of 23 items passed, 4631 s
  PASS  routing      5 of 5 items passed, 5045 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       41 of 41 items passed, 0 s

The layouts are those of ``quad-relayout-4`` and ``slot-window-6``, byte for byte: the quadrant's
``final.def`` matches ``tools/base_layout/mic_quad.txt`` (292,377 components, sha256 e54a1a9f...) and the
top's matches ``tools/base_layout/cattail_mic.txt`` (1,459,622 components, sha256 8643f7df...).

.. image:: cattail_mic_slot_window.png
   :width: 520

The top as this run rebuilt it (the picture of ``slot-window-6``, the same layout; the quadrant's is
``mic_quad_relayout.png``).

Figures
-------

From each level's ``report.json`` in this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mic_quad``
     - ``cattail_mic``
   * - Setup slack at SS, functional mode
     - +5.1 ps
     - +6.3 ps
   * - Hold slack at FF, every mode
     - +2.2 ps
     - +6.8 ps
   * - Cells synthesized, placed
     - 27,711, 35,292
     - 41,129, 61,502
   * - Utilization as sign-off counts it
     - 63.48%
     - 72.39%
   * - Power, sustained workload at TT
     - 60.3 mW
     - 271.5 mW
   * - Static IR drop, worst rail
     - 0.74%
     - 1.37%
   * - Clock arrival at SS, TT, FF (mean over registers)
     - 229.9, 165.1, 128.8 ps
     - ``array_clk`` 398.4, 306.6, 254.0 ps; ``fabric_clk`` 232.2, 173.7, 140.6 ps
   * - Bench: accesses a cycle, load latency, DMA bytes a ns
     - 16.0, 10 cycles, 9.514
     - 16.0, 10 cycles, 9.514
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.69%, 99.45%
   * - Mutants killed
     - 96.7%
     - 93.3%
   * - Router violations, drc violations
     - 0, 0
     - 0, 0

Sign-off's mean clock arrivals differ from those of ``make slot-arrivals`` that the integration notes give
(306.5 ps for ``array_clk`` at TT, 232.1 and 173.6 ps for ``fabric_clk``) by 0.1 ps, in the last digit.

The top's branch coverage rose from 99.17% (``top-signoff-11``) to 99.45% with the bench's new reset cases.

Own checks, scan shift and reset check
--------------------------------------

``make signoff`` ended with ``signoff: no step failed, and every own check passed``::

  own-timing       flat over both levels: setup +8.8 ps at SS, hold +2.2 ps at FF, both modes, TNS 0
  own-clock        array_clk 34,989 registers, insertion 444.6 ps, skew 43.0 ps at SS (283.8, 27.5 ps at FF)
  own-slvt         mic_quad 7.5%, cattail_mic 11.4%; no spare cell is SLVT
  own-hold         mic_quad 2.55% (130.5 um2), cattail_mic 1.32% (126.0 um2)
  own-ir           2.103% at most (u_quad2 VSS, 1.365% at its pins plus the quadrant's 0.738%); spares 0.374% at worst
  own-quad-layout  utilization 0.627 within 0.5 to 0.63, aspect 2.489, 0 of the layout checks failed
  own-top-layout   aspect 1.821, channel 10.530 um, PASS
  own-taps         spread 1.3 ps (205.9 to 207.2 ps late)
  own-reset-paths  PASS, no raw reset into the other domain but at a synchronizer's first stage
  scan-check       PASS mic_quad 4 chains 6,476 flops; PASS cattail_mic 19 chains 36,941 flops, none wrong
  reset-x-check    PASS, control outputs known 2.142 ns after both resets (bound 4.0 ns)
  spare-checks     0 failed at both levels; both digests match

``make port-groups`` gave the same table as ``slot-window-6``, with -3.09 ps of hold at the quadrant's
``scan_out[0]`` in the shift mode at FF on the flow's extraction, where sign-off reads +12.2 ps; the
difference lies in the two timers (``doc/own_checks.rst``, run ``port-groups-ref-1``).

Hand-off views
--------------

``make handoff`` wrote 15 views a level into ``build/handoff/mic_quad`` and ``build/handoff/cattail_mic``,
stamped with commit 59f2fc0, and read each level back (``PASS gds``; the quadrant with 292,377 instances
and the top with 1,459,622 linked, 6 models each). The Liberty reports of both levels
(``build/handoff/work/*/liberty.rpt``) are identical to those of ``handoff-2``, so the arcs in
*Cattail-MIC integration notes*, Views, are release 2.0's.

What was not answered
---------------------

Nothing of the commands above: every check of both sign-off runs, every own check, both scan shifts, the
reset check, the spare checks and the hand-off checks answered and passed. CI is not part of a release run
and ran apart (``doc/ci.rst``). The slot budgets' minimum of -50 ps at TT and FF stays a listed miss of
release 2.0 (``runs/slot_window.rst``): the block is timed for -40 and -35 ps there, and sign-off judges the
SDC as committed.
