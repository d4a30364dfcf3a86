Cattail-MIC releases
====================

Each release is a commit from which ``make signoff`` rebuilds both levels and
signs them off with the installed tools. The current release's figures are in
the README. This document keeps the earlier releases and how to build them.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - Verdicts
   * - 1.0
     - 7d01620
     - ``release-1`` (``runs/release.rst``)
     - SIGNOFF PASS at both levels with the release bars
   * - 1.1
     - fbf4679
     - ``release-1.1`` (``runs/release_1_1.rst``)
     - SIGNOFF PASS for the quadrant and release 1.0's top, SIGNOFF OPEN for
       the ECO's top (two of its own goals missed)
   * - 2.0
     - 59f2fc0
     - ``release-2.0`` (``runs/release_2_0.rst``)
     - SIGNOFF PASS at both levels with the release bars

Building an earlier release
---------------------------

Clone the repository, check out the release's commit, and run from an empty
``build/``::

  make signoff SIGNOFF_JOBS=8

At fbf4679 this rebuilds release 1.0's quadrant and top and release 1.1's ECO
top, and signs off all three. Run ``release-1.1`` rebuilt both release 1.0
layouts byte for byte from that commit (``final.def`` sha256 6815f150... and
54c4086a...). ``make handoff`` at the same commit writes the views of both
releases. Release 1.0 alone is ``make signoff-quad signoff-top own-checks
scan-check reset-x-check`` at either commit. At 59f2fc0 ``make signoff
SIGNOFF_RELEASE=1`` rebuilds release 2.0, whose ``final.def`` files run
``release-2.0`` rebuilt byte for byte (sha256 e54a1a9f... and 8643f7df...).

Release 1.0
-----------

Release 1.0 is the first signed-off design: both levels from the RTL to GDS,
each with SIGNOFF PASS under the release bars (29 checks at the quadrant, 30
at the top), every own check, the scan shift and the reset check passing, and
the hand-off views built. Run ``release-1`` took 2 h 52 min from a fresh
clone, 20 min of it in the quadrant's sign-off and 2 h 12 min in the top's.

Release 1.1: conflict time stamp
--------------------------------


Release 1.1 adds ``CYCLE``, ``CONFLICTCYCLE`` and ``CONFLICTFIRST`` to the
spine's configuration unit (*Cattail-MIC interface*, Conflict time stamp).
The quadrant did not change, and release 1.0's layout was frozen, so the
change was made as an ECO on release 1.0's routed top. Release 1.0's RTL,
constraints, scripts, model and bench stayed as they were, and ``make`` still
rebuilt its layouts byte for byte and signed them off. The changes to the
RTL, model, bench and bench programs were patches in ``eco/``, which make
applied to a copy in ``build/eco/src``.

The new logic in ``mic_ahb_config`` is 167 flops: the 32-bit counter, a
second counter that runs 7 cycles behind it and gives the stamp, the byte
carries of both, the stamp, the first-conflict word, the 32-bit arrival
register of ``cfg_conflict`` and the armed flag, with three more words in the
read mux. Each counter steps byte by byte, with each byte's carry registered
a cycle ahead, because synthesis at the top's relaxed clock made a 32-bit
incrementer and subtractor 18 gates deep. The arrival register is the only new load on the
quadrants' ``cfg_conflict`` pins, and the ``CONFLICT`` read word is taken
from it too, so that no quadrant pin reaches the read mux, whose inputs are
on the top's tightest port group.

The ECO stages (``flow/cattail_mic_eco`` and ``mk/eco.mk`` at commit fbf4679) were:

1. Synthesis of the patched RTL with the top's own script and constraints,
   and the synthesis-only lines of ``constraints/cattail_mic_eco.synth.sdc``,
   which take the DMA engine's paths out: they miss in synthesis, and would
   relax the array clock so that the new logic is mapped for area. The ECO
   keeps the DMA engine's release 1.0 cells, so nothing else reads them.
2. ``insert``: the fan-in cones of the new registers and of the changed
   ``spine_read`` register are copied from that netlist into release 1.0's
   final database, where registers match by name
   (``scripts/eco_cones.py``). The old read word's gates are swept once
   nothing reads them. The new flops are scan flops from the start. Each
   new cell takes the free run of sites nearest to its first place (the
   mean of the cells it connects to, drawn into a window of the spine east
   of the configuration unit, 280 to 320 by 95 to 130 um), under which no
   wire lies on M1, and for a flop none on M2 either. Fillers come out first
   and the fill stage puts each one back whose site stays free. The new
   flops hang on the clock leaves and scan enables of nearby spine
   registers, at most 16 new loads on each, and are stitched into the chain
   of the nearest configuration register as soon as they are placed, so
   that routing and hold repair see their scan paths.
3. ``route``: the changed nets are routed along the incremental global
   routes of the insert stage, with the rest of the routing in place. The
   router may move neighbours to make room. Holding every other net's wires
   fixed was tried and left out, since the changed nets then found too few
   tracks.
4. ``repair``: the whole top is timed on extracted parasitics with
   ``scan_en`` free and repaired for setup and hold, with every release 1.0
   cell held; a held cell that the repair's own legalizing shifted is put
   back. The changed nets are then routed again the same way.
5. ``fill`` and the reports of release 1.0's top: timing, the tap report and
   the GDS.

Routing demand, not free area, sets where the new cells go. The spine over
the configuration unit is about 35% full of cells but carries two to three
times the wire of the window east of it, and cells dropped beside the unit
left routes that did not close (``runs/eco_conflict_stamp.rst``).

The ECO had its own sign-off, ``signoff/cattail_mic_eco.toml``, with the top's
limits unchanged and a [frozen] table against release 1.0's final DEF
(``signoff/cattail_mic_eco.frozen.toml``, generated by
``scripts/eco_frozen.py``): ports, pins, pin order, outline, placement and
clock tree are kept, and the removed and moved cells and the new clock sinks
are its exceptions.

Run ``release-1.1`` took 3 h 34 min 25 s from a fresh clone of fbf4679. The
quadrant and release 1.0's top gave SIGNOFF PASS (28 and 29 checks), and the
ECO's top passed 29 checks and left two goals open: 1,108 cells added against
707, and 2,567 nets rerouted against 1,746, each after three attempts
(``runs/eco_conflict_stamp.rst``). These numbers are why release 2.0 carries
spare cells.

Release 2.0 has release 1.1's function, with the time stamp in the RTL. The
bench of release 2.0 differs from release 1.1's patched bench in one point
that matters: release 1.1's unit bench of the stamp set the stamp counter to
the cycle counter less 7 in every deposit, which hid the reset's offset, so a
stamp offset of 6 passed it. Release 2.0's unit bench keeps the gap that the
RTL gives and fails 16 of its 73 checks on that offset.
