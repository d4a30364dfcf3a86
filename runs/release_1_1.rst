Release run of release 1.1 (``release-1.1``)
=============================================

Release 1.1 adds the conflict time stamp (*Cattail-MIC interface*, Conflict time stamp) as an ECO on
release 1.0's routed top (``eco_conflict_stamp.rst``). This run built and signed off commit fbf4679 from a
fresh clone, with ``build/`` a new, empty folder::

  make signoff SIGNOFF_JOBS=8
  make handoff

``signoff/pending`` lists two missed goals of the ECO at that commit, so the run was made without the
release bars, each sign-off run with ``--record``. ``make signoff`` rebuilt the quadrant, release 1.0's
top and the ECO's top from the RTL to GDS, signed off the quadrant beside the two tops' layouts, then the
two tops side by side (``-j 7`` each), then ran the own checks, scan shift and reset check of release
1.0's top and of the ECO (``make eco-checks``, with the port groups of both tops). ``make handoff`` was
started by hand in the same clone at 09:26, as soon as the tops' sign-off runs had ended, beside the own
checks. The run's script started its own ``make handoff`` when ``make signoff`` ended, at 09:35, while the
first was still streaming the top's GDS, and both wrote the same work file. Both were stopped, and ``make
handoff`` ran once more alone from 09:37:49; it kept the views that the first had finished (the quadrant's,
and the top's netlists, abstract and timing models) and made the rest again.

CI (``ci-lanes-5``, 13 lanes, 39 min 48 s) ran from another clean clone of commit 38c863a at the lowest
priority beside the first 40 minutes of this run. The commits between fbf4679 and 38c863a change records
alone.

Verdicts
--------

::

  SIGNOFF PASS mic_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cattail_mic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN cattail_mic_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The quadrant and release 1.0's top pass as in ``release-1``. The ECO's top passes every check but goals,
which fails on the two goals that ``signoff/pending`` lists, so its verdict is OPEN and release 1.1 is not
signed off::

  OPEN  goals        6 of 8 items passed, 0 s
        fail cells_added: 1108 (at most 707)
        fail nets_rerouted: 2567 (at most 1746)

The ECO's sign-off lines, in the order in which they answered::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 1 s
  PASS  size         2 of 2 items passed, 102 s
  PASS  design       14 of 14 items passed, 103 s
  PASS  structure    7 of 7 items passed, 118 s
  PASS  bench        15 of 15 items passed, 188 s
  N/A   antenna      the kit has no antenna rules
  PASS  coverage     3 of 3 items passed, 390 s
  PASS  equiv        6 of 6 items passed, 425 s
  PASS  placement    4 of 4 items passed, 482 s
  PASS  rtl          6 of 6 items passed, 779 s
  PASS  crossings    6 of 6 items passed, 838 s
  PASS  gatesim      22 of 22 items passed, 868 s
  PASS  frozen       7 of 7 items passed, 874 s
  PASS  mutants      2 of 2 items passed, 1485 s
  PASS  lvs          7 of 7 items passed, 1874 s
  PASS  grid         7 of 7 items passed, 3659 s
  PASS  macros       7 of 7 items passed, 3987 s
  PASS  drc          3 of 3 items passed, 4365 s
  PASS  electrical   13 of 13 items passed, 4422 s
  PASS  parasitics   3 of 3 items passed, 4427 s
  PASS  slack        48 of 48 items passed, 4430 s
  PASS  corners      11 of 11 items passed, 4432 s
  PASS  power        4 of 4 items passed, 6780 s
  PASS  clocks       16 of 16 items passed, 8665 s
  PASS  exceptions   3 of 3 items passed, 8666 s
  PASS  constrained  19 of 19 items passed, 8666 s
  PASS  sdc          23 of 23 items passed, 8669 s
  PASS  ir           2 of 2 items passed, 9190 s
  PASS  routing      5 of 5 items passed, 9673 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        6 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       39 figures were written to runs/signoff.csv, not compared

The layouts are those of the runs before, byte for byte: the quadrant's ``final.def`` sha256 6815f150...
and the top's 54c4086a..., as in ``release-1``, and the ECO's 51b25d8d..., as in ``eco-cells-4``. So
``make`` still rebuilds release 1.0, and this run checked it.

Own checks, scan shift and reset check
--------------------------------------

Every own check passed on both tops (``own-checks: every check passed`` for release 1.0's and for the
ECO's), and each scan shift and reset check passed::

  PASS mic_quad chains 4 flops 6476 longest 1619 seconds 7 layouts build/mic_quad/final.odb
  PASS cattail_mic chains 19 flops 36779 longest 4438 seconds 19 layouts build/mic_quad/final.odb build/cattail_mic/final.odb
  PASS cattail_mic seconds 0 swapped none
  PASS cattail_mic chains 19 flops 36946 longest 4605 seconds 27 layouts build/mic_quad/final.odb build/eco/layout/final.odb
  PASS cattail_mic seconds 0 swapped build/eco/src/rtl/mic_ahb_config.sv

The ECO's chains hold the 167 new flops (36,946 against 36,779), the longest chain of the spine 4,605
flops, every bit shifted through with none wrong. The reset check runs on the patched RTL with
``mic_ahb_config`` swapped in.

The port groups of both tops (``make port-groups`` and ``make eco-port-groups``, flat over both levels, in
the flow's timing), for the ``cfg_`` group (finding E3) and the groups whose top-side slack the ECO moved by
more than 5 ps:

.. list-table::
   :header-rows: 1

   * - Group at the top
     - Release 1.0
     - Release 1.1 (ECO)
   * - ``cfg_`` inputs of the quadrants, setup at SS
     - +122.89 ps
     - +100.89 ps (the same path, ``cfg_wdata[39]`` into ``u_quad1/cfg_wdata[7]``)
   * - ``cfg_`` inputs, hold at FF
     - +64.79 ps
     - +65.16 ps
   * - ``cfg_`` outputs of the quadrants, setup at SS
     - +28.70 ps (``u_quad3/cfg_rdata[14]`` into ``response_rdata[14]``)
     - +22.10 ps (the same path)
   * - ``cfg_`` outputs, hold at FF
     - +64.11 ps (``u_quad2/cfg_conflict[5]`` into ``spine_read[21]``)
     - +77.09 ps (``u_quad0/cfg_rdata[13]`` into ``response_rdata[13]``)
   * - ``ret_`` inputs, setup at SS
     - +74.19 ps
     - +56.92 ps
   * - ``dma_`` inputs, setup at SS
     - +138.49 ps
     - +115.36 ps (the same path)

No quadrant pin reaches the read mux any more, and the ``cfg_conflict`` pins' hold path is gone. The
slack lost on untouched paths of the spine (up to 23 ps) comes from the ECO's route, which moved
neighbours' wires (2,567 nets rerouted, finding E4); every group keeps positive slack.

Release 1.0 and release 1.1 side by side
----------------------------------------

Sign-off's figures of the two tops in this run (``report.json`` of each), and the project's own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO)
   * - Setup at SS, func (sign-off)
     - +23.5 ps
     - +7.6 ps (``access_word[7]`` into ``cfg_wdata[52]``, a release 1.0 path whose register now also
       feeds the new read mux)
   * - Setup at FF, func (sign-off)
     - +214.9 ps
     - +216.9 ps
   * - Setup at SS and FF, shift (sign-off)
     - +264.8 ps, +489.6 ps
     - +264.1 ps, +489.0 ps
   * - Hold at SS and FF, func and shift (sign-off)
     - +23.5 ps, +8.9 ps
     - +23.5 ps, +8.9 ps
   * - Flat over both levels, func: setup at SS, hold at FF (``own-timing``)
     - +23.2 ps, +7.4 ps
     - +7.6 ps, +7.4 ps
   * - Flat, shift: setup at SS, hold at FF
     - +254.0 ps, +7.4 ps
     - +253.2 ps, +7.4 ps
   * - Array clock over all registers at SS: registers, insertion, skew (``own-clock``)
     - 34,822, 475.9 ps, 63.3 ps
     - 34,989, 475.9 ps, 59.8 ps
   * - Same at FF
     - 303.1 ps, 43.5 ps
     - 303.1 ps, 40.1 ps
   * - Tap arrivals at SS on sign-off's extraction (``own-taps``)
     - 201.6 to 203.5 ps, spread 1.9 ps
     - 201.6 to 205.3 ps, spread 3.7 ps (limit 15 ps)
   * - SLVT share of the top's cells (``own-slvt``)
     - 9.2%
     - 9.5%
   * - Hold buffers, share of the top's cell area (``own-hold``)
     - 1.66% (2,203 cells)
     - 1.63% (2,198 cells)
   * - Static IR drop at the top, worst rail (sign-off ir)
     - 1.3706% (VSS at ``u_quad2``)
     - 1.3706% (the same)
   * - IR over both levels (``own-ir``)
     - 2.000% at most
     - 2.000% at most
   * - Power at TT, workload (sign-off power; an estimate, see *Cattail-MIC integration notes*, Power)
     - 270.87 mW (leakage 0.170 mW in the top's own cells)
     - 271.34 mW (0.176 mW)
   * - Cells placed at the top, cell area, utilization as sign-off counts it
     - 60,748, 9,319.2 um2, 72.17%
     - 61,746, 9,461.0 um2, 72.33%
   * - Wire, vias
     - 1,183,691 um, 954,090
     - 1,205,844 um, 978,897
   * - Router markers (flow), drc and lvs (sign-off)
     - 0, pass, pass
     - 0, pass, pass
   * - Frozen figures against release 1.0 (sign-off)
     -
     - 1,108 cells added, 110 removed, 0 resized, 0 moved, 2,567 nets rerouted

The IR figures are the same to the last digit: the worst point is at ``u_quad2``'s VSS pins, away from
the ECO's window, and the ECO adds 0.47 mW. ``own-hold`` counts five fewer hold buffers at the top: the
sweep took 10 with the old read word, and the repair added 5, which pad ends that meet hold too narrowly
for coupling (no end failed hold).

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
   * - Quadrant flow, synthesis to fill, GDS and views
     - 06:01:25
     - about 4 min
   * - Quadrant sign-off, 28 checks (``-j 8``), beside the layouts of release 1.0's top and of the ECO
       (synthesis of the patched RTL and the ECO's stages, 4 threads each)
     - about 06:05
     - 39 min in all up to 06:44:12
   * - Both tops' sign-off, 34 checks each, side by side (``-j 7`` each)
     - 06:44:12
     - 2 h 41 min 38 s (release 1.0's top ended at 09:23:35, the ECO's at 09:25:34)
   * - Own checks, scan shift and reset check of both tops, port groups of both
     - 09:25:50
     - 10 min
   * - ``make signoff`` in all
     - 06:01:25
     - 3 h 34 min 25 s; its largest process 18.5 GB resident
   * - ``make handoff``, the run alone after the two that were stopped
     - 09:37:49
     - 18 min 9 s, its largest process 1.5 GB resident

The tops' runs spent most of their time in one-thread steps: the timing audit of the functional mode at
SS (about 30 min each, run side by side from 08:32 and 08:38) and the static IR drop (to 9,190 s in the
ECO's run). Memory in use on the machine reached 34 GB at the readings taken during the tops' runs.

Hand-off views
--------------

``make handoff`` built release 1.0's views of both levels in ``build/handoff/mic_quad/`` and
``build/handoff/cattail_mic/`` and release 1.1's views of the block in
``build/handoff/release-1.1/cattail_mic/``, 16 files a level with their ``MANIFEST``. Every check of the
target passed::

  PASS gds
  handoff: mic_quad read back, 6 models, 291293 instances linked
  PASS gds
  handoff: cattail_mic read back, 6 models, 1471958 instances linked
  handoff: views of mic_quad cattail_mic in build/handoff
  PASS gds
  handoff: cattail_mic read back, 6 models, 1463227 instances linked
  handoff: views of cattail_mic in build/handoff/release-1.1

The quadrant's two lines came from the first, stopped ``make handoff``, whose quadrant views the last one
kept. Release 1.1's ``MANIFEST`` names the ECO's ``final.def`` (sha256 51b25d8d...) and the ECO's sign-off
parasitics, and links and merges release 1.0's quadrant views. Each ``MANIFEST`` names the commit as
``fbf4679...+changes``, since the sign-off runs' ``--record`` had written ``runs/signoff.csv`` in the
clone; no other file differed from the commit. Release 1.1's models give the ``ahb_`` pins the same arcs as
release 1.0's (``liberty.rpt``, largest entries at SS: setup 222.7 ps, hold 76.3 ps, output 472.5 ps), 86
of 87 pins with arcs, and 38 of 39 ``scan_`` pins (not ``scan_en``); *Cattail-MIC integration notes*,
AHB-Lite, reads them against their budgets.

What was not answered
---------------------

Nothing: every check of the three sign-off runs, every own check of both tops, both scan shifts and reset
checks of the tops, the port groups and every check of ``make handoff`` gave an answer. Each was a pass
except the ECO's goals on added cells and rerouted nets, which ``signoff/pending`` lists with their three
attempts each. What sign-off does not check stands in the README under *Known weaknesses*: the drc deck
ran on a sample of windows (176 of the top's 880 at each top), and ASAP7 has no LVS deck, so lvs traces
metal and vias to the cells' pins and extracts no device.

