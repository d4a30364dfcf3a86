Release run (``release-1``)
===========================

Release 1.0 of Cattail-MIC is commit 7d01620. This run built and signed it off from a fresh clone of that
commit, with ``build/`` a new, empty folder::

  make signoff SIGNOFF_JOBS=8 SIGNOFF_RELEASE=1
  make handoff
  make port-groups
  make quad-image top-image

``signoff/pending`` is empty at that commit, so the sign-off command ran at both levels with ``--release``
alone (its release bars, and its figures compared with ``runs/signoff.csv``, which run ``clean-signoff-1``
wrote). Every step passed, and ``make signoff`` ended with ``signoff: both levels and every own check
passed``. The whole run took 3 h 6 min 28 s (17:26:22 to 20:32:50 UTC), ``make signoff`` 2 h 51 min 43 s of
it at most 14.2 GB resident. Nothing else ran on the machine until the hand-off views were built; CI
(``ci-lanes-3``) ran after them.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
   * - Quadrant flow, synthesis to fill, GDS and views
     - 17:26:22
     - 3 min 30 s
   * - Quadrant sign-off, 29 checks (``-j 8``)
     - 17:30:07
     - 20 min 27 s
   * - Top flow, synthesis to fill and GDS
     - 17:50:40
     - 11 min 36 s
   * - Top sign-off, 30 checks (``-j 8``)
     - 18:02:18
     - 2 h 12 min 20 s
   * - Own checks, scan shift, reset check
     - 20:14:51
     - 3 min 14 s
   * - Hand-off views of both levels
     - 20:18:05
     - 11 min 55 s
   * - Port groups, pictures
     - 20:30:00
     - 2 min 50 s

Both sign-off runs took longer than in ``clean-signoff-1`` (13 min 5 s and 1 h 31 min). At the top, the
``power`` check ended 5,567 s after the run's start against 2,648 s there, and ``ir`` 7,626 s against
5,143 s. The cause was not looked into.

The layouts are those of ``clean-signoff-1``, byte for byte: the quadrant's ``final.def`` has the sha256
6815f150… and the top's 54c4086a…. Commits after 6d3dd0e change no RTL, constraint or layout script; they
remove the unused picture script, add the picture and port-group targets and the release option of
``make signoff``, and take ``own/ir`` out of ``signoff/pending``.

Verdicts
--------

::

  SIGNOFF PASS mic_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cattail_mic: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own-checks: every check passed
  PASS mic_quad chains 4 flops 6476 longest 1619 seconds 7 layouts build/mic_quad/final.odb
  PASS cattail_mic chains 19 flops 36779 longest 4438 seconds 20 layouts build/mic_quad/final.odb build/cattail_mic/final.odb
  PASS cattail_mic seconds 0 swapped none
  signoff: both levels and every own check passed

Each level's ``report.json`` says ``"release": true`` and lists nothing under ``not_run``. The ``record``
check compared 17 figures of the quadrant and 41 of the top with ``runs/signoff.csv`` and passed each::

  PASS  record       17 of 17 items passed, 0 s
  PASS  record       41 of 41 items passed, 0 s

The figures are those of ``clean-signoff-1`` (``clean_signoff.rst``): setup at SS +5.6 ps (quadrant,
``req_in_wdata[219]`` into E4) and +23.5 ps (top, ``u_quad3/cfg_rdata[14]`` into the AHB response
register); hold +5.3 ps at SS (quadrant) and +8.9 ps at FF (top); shift-mode setup +2,760.9 and +264.8 ps;
IR drop 0.629% and 0.584% in the quadrant (limit 1%), 1.2213% on VDD at ``u_quad0`` and 1.3706% on VSS at
``u_quad2`` at the top (limit 2%); power 60.55 mW a quadrant and 270.9 mW for the block at TT on the
workload; coverage 100% at the quadrant, 99.678% of lines and 99.135% of branches at the top; mutants 29
of 30 (18 of 20 in control logic) and 28 of 30 (20 of 20); die area 13,186 and 87,525 um2 against 13,200
and 87,600.

Own checks
----------

::

  mode   corner   cells  setup WNS   setup TNS   hold WNS    hold TNS  (ps)
  func   SS      204668       23.2         0.0       22.1         0.0
  func   FF      204668      182.0         0.0        7.4         0.0
  shift  SS      204668      254.0         0.0       22.1         0.0
  shift  FF      204668      481.5         0.0        7.4         0.0

  mode   corner clock       registers  quadrant insertion    skew earliest  (ps)
  func   SS     array_clk       34822     25904     475.9    63.3    412.6
  func   FF     array_clk       34822     25904     303.1    43.5    259.6

  pass mic_quad: 2941 SLVT of 35971 cells, 8.2% (limit 28%)
  pass cattail_mic: 5594 SLVT of 60748 cells, 9.2% (limit 28%)
  pass mic_quad: 3470 hold buffers of 270.4 um2 in 5140.5 um2 of cells, 5.26% (under 7%)
  pass cattail_mic: 2203 hold buffers of 154.7 um2 in 9319.2 um2 of cells, 1.66% (under 7%)
  own-ir: worst sum 2.000% (u_quad2 VSS: 1.371% at the top, 0.629% in the quadrant), limit 3%
  own-quad-layout: utilization 0.629, aspect 2.489, 4 chains of 1619 flops; 0 of the layout checks failed
  own-top-layout: 399.222 x 219.240 um, aspect 1.821, channel 10.530 um, 1578 signal pins; PASS
  array_rst_n into fabric_clk registers: 0 paths over 6058 data pins
  fabric_rst_n into array_clk registers: 0 paths over 30933 data pins

H-tree taps
-----------

The flow's tap report (``build/cattail_mic/taps.rpt``, from ``flow/cattail_mic/htree.tcl`` on the routed
top) and ``own-taps`` on sign-off's SS extraction::

  u_quad0    late    201.1 ps  early    120.1 ps
  u_quad1    late    201.0 ps  early    118.6 ps
  u_quad2    late    200.9 ps  early    120.0 ps
  u_quad3    late    201.2 ps  early    119.0 ps
  spread_ps       0.3  (limit 15.0)

  own-taps: u_quad0 201.7, u_quad1 203.5, u_quad2 201.6, u_quad3 203.4 ps late; spread 1.9 ps

``late`` is the tap's arrival at SS and ``early`` at FF. Over all 34,822 array-clock registers of both
levels, flat timing gives an insertion of at most 475.9 ps at SS and 303.1 ps at FF, and a skew of 63.3 and
43.5 ps (limits 645 and 120 ps).

Hand-off views
--------------

``make handoff`` built 15 views a level in ``build/handoff/mic_quad/`` and ``build/handoff/cattail_mic/``,
each with its ``MANIFEST`` naming commit 7d01620 and the database it came from (the top's
``final.odb`` sha256 5f4f12c5…, its ``final.def`` 54c4086a…): GDS with the kit's cells and the quadrant
merged in, LEF abstract, the routed netlist with and without physical-only cells, SPEF at SS, TT and FF
(sign-off's extraction, one set of rules, so the three files are the same), SDC of both modes, and the
Liberty models of both modes at SS, TT and FF. Every check of the target passed (``PASS gds`` at both
levels; ``mic_quad read back, 6 models, 291293 instances linked``; ``cattail_mic read back, 6 models,
1471958 instances linked``). The block's model gives every ``slot_`` and ``axi_`` pin arcs, 86 of the 87
``ahb_`` pins (not ``ahb_htrans[0]``, which the logic does not read) and 38 of the 39 ``scan_`` pins (not
``scan_en``, held by the shift mode); the arcs are read against their budgets in *Cattail-MIC integration
notes*, Views. ``fakeram7_256x32`` has no layout in the kit, so its cell in both GDS files is empty, as
each ``MANIFEST`` says.

``make port-groups`` gave the table of ``port-groups-1`` figure for figure, with the copies' ``scan_in``
untimed at the top. A later commit times the top's chains flat; run ``port-groups-2`` ran it on this build and
gave the table that *Cattail-MIC specification*, Quadrant port budgets, now holds. ``make quad-image
top-image`` drew the pictures of the README and ``runs/`` again from these layouts, and both came out the
same, byte for byte, as the committed ones.

What was not answered
---------------------

Nothing: every check of both sign-off runs, every own check, the scan shift, the reset check and every
check of ``make handoff`` gave an answer, and each answer was a pass. What sign-off does not check stands
in the README under *Known weaknesses*: the drc deck ran on a sample of windows (36 of the quadrant's 144,
176 of the top's 880), and ASAP7 has no LVS deck, so lvs traces metal and vias to the cells' pins and
extracts no device.

Earlier try
-----------

A first release run (``release-try-1``) started the same commands from a fresh clone of commit c0ea8e4. The
quadrant's sign-off gave ``SIGNOFF PASS mic_quad: 29 passed`` with ``record`` 17 of 17, and the machine
stopped while the top's sign-off ran, so it gave no verdict at the top and built no views. Nothing of it
is counted here. CI (``ci-lanes-2``) ran beside it and passed in 16 min 24 s.
