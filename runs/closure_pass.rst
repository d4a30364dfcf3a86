Closing the port windows
========================

Runs ``quad-final-11`` to ``quad-final-19``, ``quad-check-18``, ``top-final-5`` and ``top-final-6``, and
the whole sign-off runs named at the end, from commit 987bdd5 on. These close the quadrant's last slack
misses, mend the top's slew and take the slot ports to flat timing.

Why the quadrant missed by a few ps
-----------------------------------

``quad-signoff-3`` failed slack at ``req_in_valid`` into E4 (setup -4.3 ps) and at ``req_in_wdata`` into E4
(hold -1.9 ps), and the flow's own report saw the same paths 1 to 6 ps apart from sign-off. Two causes were
found in the paths:

* OCV on both branches. The port budgets count from the register nearest the mean clock arrival. With 5%
  derate the early and late arrivals of one register at SS lie 37 to 38 ps apart on a 250 ps tree, so an
  input path loses about 75 ps of the period to the two branches, and the window between the setup and
  the hold of an E4 register was 15 to 20 ps wide.
* The flow's reference register. The SDC picks that register as it is read, and the flow read it at each
  stage's restore, before the stage's wires had parasitics. The flow thus counted from a register other
  than sign-off's: 216.3 ps early arrival against sign-off's 209.9 ps at the hold miss.

Changes, each in its own commit:

* Every stage that times the built tree reads the SDC again once its parasitics are in place
  (``refresh_constraints`` in ``flow/common/setup.tcl``). The flow then picked the register that sign-off
  picks.
* Budgets (*Cattail-MIC plan*, Quadrant port budgets): ``req_in_`` 590 to 575 ps, ``req_out_`` 520 to
  505 ps, and the ``req_out_`` hold minimum -30 to -15 ps. The spine's side of these paths had 43.7 ps of
  setup and 49.4 ps of hold slack at the top (``top-final-4``), so the crossbar now gets 386 ps against
  its need of 361 ps.
* The repair on the routed database runs in rounds, each extracted and timed afresh, with 3 ps of setup
  in hand (``eco_rounds`` in ``flow/common/eco.tcl``). Then buffers on paths still short of that margin
  take another threshold of the same footprint where hold keeps its margin (``eco_buffer_thresholds``): the
  repair leaves the buffer alone behind a port, and that buffer (RVT, driving the wire to its E4 register)
  set the last misses.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst path
   * - quad-final-11
     - reference read after parasitics; budgets 505/575 ps
     - -1.3
     - +2.9
     - ``req_out_wdata`` behind a hold buffer
   * - quad-final-12
     - ``req_out_`` minimum -15 ps
     - -2.8
     - +1.4
     - ``req_in_bank`` into E4, BUFx2 at the port
   * - quad-final-13
     - repair weighs period higher against area
     - -2.9
     - +1.3
     - same as quad-final-12; left out
   * - quad-final-14
     - three rounds of repair on the routed database
     - -0.1
     - +1.3
     - rounds ended at -2.83, -0.65 and -0.09 ps
   * - quad-final-15
     - rounds with 3 ps of setup in hand
     - -0.6
     - +1.4
     - port buffers that the repair leaves
   * - quad-final-16, -17
     - buffer thresholds
     - not reached
     -
     - the step stopped on the timer's cleared paths and on several path groups a path; mended
   * - quad-final-18
     - buffer thresholds (134 buffers)
     - +0.04
     - +1.4
     - 35,971 cells, SLVT 8.2%, utilization 62.87%, 0 router markers
   * - quad-final-19
     - same scripts after the top's slew step was added
     - +0.04
     - +1.4
     - the same layout; the views of this run feed ``top-final-6``

Sign-off's slack, electrical and clocks checks on ``quad-final-18`` (``quad-check-18``, with
``--only``): all pass; setup +5.6 ps and hold +5.3 ps at SS, with 36 of 36 slack items.

::

  PASS  electrical   13 of 13 items passed, 619 s
  PASS  slack        36 of 36 items passed, 619 s
  PASS  clocks       10 of 10 items passed, 2464 s
  figures: period_ns=0.714 setup_slack_ns=0.005616 hold_slack_ns=0.005311

The top's slew and its slot ports
---------------------------------

``top-signoff-2`` failed electrical on slew at 38 pins at SS. The flow's last design repair ran on global
routes, so routed wires that came out longer than their estimates were never seen again.

The first try, ``top-final-5``, ran the tool's full design repair at the start of the repair on the routed
database. It found 184 slew misses but also 2,748 long wires and 4,136 nets into or over the quadrants
that it wanted with sharper edges, and put 4,461 buffers on 4,251 nets. Setup fell to -72.4 ps at 300
endpoints (``u_quad1/req_in_row[84]``), the router ended with 9,033 markers, and extraction refused the
layout for 2,220 shorts. The run was stopped there and that repair taken out.

Slew is now mended by the drivers alone (``eco_slew_drivers``): each net whose slew at some load comes
within 60 ps of the 320 ps limit gets the next stronger cell of its driver's family and threshold (a hold
buffer gives way to a plain buffer) that brings every load under 260 ps while hold through it keeps its
margin. Clock nets are left to the tree. On the routed layout of ``top-final-5`` this changed 20 drivers,
mostly hold buffers on long wires, and left no pin over 260 ps and the slack as it was.

Flat timing counts the slot budgets from a quadrant register near the mean of all levels, which shares only
the H-tree's trunk with the edge stations, so it gets less common-path credit than the top alone, whose
reference is a spine register. On ``top-final-4`` the top alone gave +13.0 ps at ``slot_rdata`` and flat
timing -23.2 ps; at ``slot_wdata`` hold +10.4 and -1.5 ps. The flow now repairs the slot outputs' setup
with 40 ps and the slot inputs' hold with 15 ps in hand (``flow/cattail_mic/margins.tcl``); the SDC that
sign-off reads is unchanged.

The final layouts: ``quad-final-19`` and ``top-final-6``
---------------------------------------------------------

``quad-final-19`` repeats ``quad-final-18`` exactly (same scripts but for the top's slew step, which the
quadrant does not call). ``top-final-6`` took the quadrant's views from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - mic_quad (quad-final-19)
     - cattail_mic (top-final-6)
   * - Setup / hold WNS in the flow, extracted (ps)
     - +0.04 / +1.4
     - +9.3 / +9.0
   * - Cells after routing
     - 35,971
     - 58,669
   * - Cell area (um2)
     - 5,140.5
     - 9,190.3
   * - SLVT share
     - 8.2%
     - 9.7%
   * - Hold buffers (share of cell area)
     - 3,470 (5.26%)
     - 1,827 (1.42%)
   * - Router markers after the last repair
     - 0
     - 0
   * - Clock
     - mean insertion 254.3 ps late at SS, 122.5 ps early at FF
     - taps 199.0 to 203.6 ps (4.6 ps); spine mean 489.7 ps against 483.8 ps (clock-stage estimates)

Equivalence of both routed netlists with the RTL passes (1,232 and 5,052 points, ``equiv-5``), the scan
shift goes through all 19 chains (36,777 flops, 0 wrong bits) and the four-state reset check passes
(``dft-5``).

Whole sign-off of the quadrant (``quad-signoff-5``)
---------------------------------------------------

26 checks pass, among them slack (36 of 36 items, setup +5.6 ps and hold +5.3 ps), electrical, clocks,
drc (17,412 markers only in the 11 rules that stock blocks break too, not judged), lvs, routing, grid, ir
(0.63% static drop on VDD), power (60.6 mW), gatesim, equiv, mutants and coverage. It failed ``sdc`` alone,
because the configuration still held the old ``req_`` budgets against the new SDC:

::

  FAIL  sdc          16 of 20 items passed, 1877 s
        fail input_delay/func: req_in_bank[0], req_in_bank[10], req_in_bank[11] and 717 more: [0.03, 0.575] ns
             against the mean clock arrival at SS (min at most 0.03, max at least 0.59)
        fail output_delay/func: req_out_bank[0], ... and 189 more: [-0.015, 0.505] ns against the mean clock
             arrival at SS (min at most -0.03, max at least 0.52)
  SIGNOFF FAIL mic_quad (not signed off): 26 passed; failed: sdc

The configuration's ``[[timing.port]]`` entries now carry the specification's new figures, and the sdc
check run alone with them on the same layout passes (``quad-sdc-5``: ``PASS  sdc  20 of 20 items``). An earlier
start of this run (``quad-signoff-4``) was stopped after its slack check failed only on the stale pending
row ``mic_quad:slack`` (36 of 36 items passed).

Whole sign-off of the quadrant with the corrected configuration (``quad-signoff-6``)
------------------------------------------------------------------------------------

The layout was rebuilt at 8cfebc4, because a comment in the repair script is among the stage inputs, and
came out with the same figures as ``quad-final-19``. The whole run (``-j 6``, 33 min) signs the quadrant off:

::

  PASS  slack        36 of 36 items passed, 404 s
  PASS  electrical   13 of 13 items passed, 402 s
  PASS  routing      5 of 5 items passed, 1469 s
  PASS  drc          3 of 3 items passed, 1745 s
        note: 17412 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 1779 s
  PASS  clocks       10 of 10 items passed, 1795 s
  PASS  sdc          20 of 20 items passed, 1803 s
  PASS  mutants      2 of 2 items passed, 1956 s
  figures: ... power_mw=60.551 period_ns=0.714 setup_slack_ns=0.005616 hold_slack_ns=0.005311 ...
  SIGNOFF PASS mic_quad: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The mutants check passes its bars and names seven survivors (three over all modules, four in control
logic). The bench's notes list each survivor with the reason it lives or the run that now catches it.

Own checks on the final layouts
-------------------------------

On sign-off's netlists and extracted parasitics of ``quad-signoff-5`` (quadrant) and of ``top-check-6``
(the top, from a sign-off run with ``--only electrical`` on ``top-final-6``, stopped once its layout and
parasitics were written):

::

  own-timing (flat, 202,589 cells)
  mode   corner   cells  setup WNS   setup TNS   hold WNS    hold TNS  (ps)
  func   SS      202589       18.9         0.0       21.0         0.0
  func   FF      202589      190.1         0.0        7.4         0.0
  shift  SS      202589      195.1         0.0       21.0         0.0
  shift  FF      202589      469.7         0.0        7.4         0.0

  own-clock
  mode   corner clock       registers  quadrant insertion    skew earliest  (ps)
  func   SS     array_clk       34818     25904     467.9    39.9    428.0
  func   FF     array_clk       34818     25904     296.8    31.6    265.2

  own-taps (sign-off's extraction): spread 3.0 ps (202.5 to 205.5 ps late at SS)
  own-slvt: quadrant 8.2%, top 9.7%;  own-hold: quadrant 5.26%, top 1.42%
  own-quad-layout and own-top-layout: pass

The flat slot paths that missed before now pass: setup +18.9 ps and hold +7.4 ps at their worst.

Whole sign-off of the top (``top-signoff-4``)
---------------------------------------------

On ``top-final-6`` with the views of ``quad-final-19``, started at 01:11 with ``-j 6``. Answered when this
was written (the remaining checks were still running):

::

  PASS  lock, size, design, structure, bench, equiv, coverage, rtl, gatesim, mutants
  PASS  lvs          7 of 7 items passed, 2226 s
  PASS  placement    4 of 4 items passed, 2770 s
  PASS  grid         7 of 7 items passed, 3480 s
  PASS  macros       7 of 7 items passed, 3676 s
  PASS  crossings    6 of 6 items passed, 3767 s
  PASS  electrical   13 of 13 items passed, 4312 s
  PASS  parasitics   3 of 3 items passed, 4316 s
  PASS  slack        48 of 48 items passed, 4320 s
        note: timed by the project's Liberty views as given, not flat: mic_quad
  PASS  corners      11 of 11 items passed, 4321 s
  PASS  drc          3 of 3 items passed, 5118 s
        note: the deck ran on 176 of the die's 880 windows; --seed draws others
        note: 155890 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  power        4 of 4 items passed, 6710 s
        note: each mic_quad counts with the 60.55 mW of its own run

electrical, which failed on slew in ``top-signoff-2``, passes. Not answered at landing (03:27, after
2 h 16 min): routing, ir, clocks, sdc, constrained, exceptions, levels and record; ``own-ir`` waits on the
top's ir check.
``top-signoff-3`` (on the earlier layout ``top-final-4``, stopped for these runs) had passed power and
21 checks in all, with no failure.

Whole sign-off of the top (``top-signoff-5``)
---------------------------------------------

On ``top-final-6`` (rebuilt at 8cfebc4 with the same figures) and the views of ``quad-final-19``, with
``-j 8``, after ``quad-signoff-6``. This is the first top run to answer every check. It took 2 h 18 min,
and 28 checks pass. It fails on ir alone:

::

  PASS  electrical   13 of 13 items passed, 4235 s
  PASS  slack        48 of 48 items passed, 4244 s
  PASS  drc          3 of 3 items passed, 4116 s
        note: 155890 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed, 1950 s
  PASS  clocks       16 of 16 items passed, 6873 s
  PASS  sdc          23 of 23 items passed, 6875 s
  PASS  power        4 of 4 items passed, 7279 s
  FAIL  ir           0 of 2 items passed, 8182 s
        fail drop/VDD: 4.9786 % (at most 2), 34.8 mV at u_quad0 (118.287, 181.797)
        fail drop/VSS: 4.7974 % (at most 2), 33.6 mV at u_quad0 (118.287, 181.413)
        note: static, with ideal supplies: VDD over its 10 pin shapes on M8; VSS over its 10 pin shapes on M8
  PASS  routing      5 of 5 items passed, 8264 s
  PASS  levels       1 of 1 items passed
  PASS  goals        3 of 3 items passed
  figures: ... power_mw=270.68 period_ns=0.714 setup_slack_ns=0.02282 hold_slack_ns=0.009328 ...
  SIGNOFF FAIL cattail_mic (not signed off): 28 passed; failed: ir

Setup is +22.8 ps and hold +9.3 ps on sign-off's extraction. The top's own cells see at most 0.70% on VDD
and 0.84% on VSS. The miss is at the quadrant copies, 3.3% to 5.0%. The ir check loads each ``mic_quad``
with the 60.55 mW of its own run. Its current file shows that load taken at one node on each of the
copy's 14 M6 supply straps, on the quadrant's centre line. About 86 mA a copy therefore enters the straps
at the two top M7 straps (10.8 um pitch) next to that line and runs along M6 to it, 2 to 5 mA a strap
from each side. The grid over the quadrants is too coarse for a load drawn that way. The miss is listed in
``signoff/pending`` as ``cattail_mic:ir`` and, for the project's own figure, ``own/ir``.

The routing check found 187 markers on its first tiling of the die (17 um tiles), nearly all on shapes of a few
nm such as an M5 patch that overlaps a via's enclosure. It then checked the same places on a second
tiling (21 um) and passed, with 0 violations. A scratch run of the router's own rule check on the final DEF,
over the whole die on three gcell grids, found no marker either.

Grid variants for the IR miss (``top-ir-grid-1``)
-------------------------------------------------

To size the fix, sign-off's own ir script for VDD was run again on the layout database of
``top-signoff-5``, with the same cell and quadrant powers, after the top's grid had been removed and built
again from ``flow/cattail_mic/pdn.tcl`` with other M7 and M8 straps. The sources are the M8 straps, as in
sign-off. The unchanged grid gives sign-off's figure again. Only VDD was run, and the signal wires were
left as they are, so these figures say nothing about routing.

.. list-table::
   :header-rows: 1

   * - Top grid
     - Worst VDD drop
     - At u_quad0
   * - as built: M7 0.544 um at 10.8 um pitch, M8 1.6 um at 21.6 um
     - 34.8 mV, 4.98%
     - 4.98%
   * - M7 at 5.4 um
     - 21.0 mV, 3.00%
     - 2.53%
   * - M7 at 5.4 um, M8 at 10.8 um
     - 14.4 mV, 2.06%
     - 1.58%
   * - M7 1.0 um wide at 5.4 um, M8 at 10.8 um
     - 10.8 mV, 1.54%
     - 0.68%
   * - M7 at 2.7 um, M8 at 10.8 um
     - 8.5 mV, 1.22%
     - 1.22%

M7 at 2.7 um pitch takes about half of M7 over the die, against the top's 101 mm of signal wire on M7
out of about 1,370 mm of M7 track. The worst point still follows the quadrant's centre line, so the
variant with the finer pitch depends least on where the straps fall against that line.

The finest variant through the flow (``top-final-7``, ``top-signoff-6``)
------------------------------------------------------------------------

The last variant was taken through the top's flow in a separate checkout, with these two lines of
``flow/cattail_mic/pdn.tcl`` changed and nothing else. The change is not in this commit's flow, because the
whole sign-off run on its layout had not finished when this landed.

::

  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 2.7 -offset 2.0
  add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0

.. list-table::
   :header-rows: 1

   * - Top
     - ``top-final-6`` (as built)
     - ``top-final-7`` (finer grid)
   * - Flow setup / hold WNS
     - +9.3 / +9.0 ps
     - +33.9 / +10.3 ps
   * - Router markers
     - 0
     - 0
   * - Cells, cell area
     - 58,669, 9,190.3 um2
     - 59,287, 9,220.3 um2
   * - SLVT share, hold buffers
     - 9.7%, 1.42%
     - 10.1%, 1.91%
   * - H-tree tap spread (flow)
     - 4.6 ps
     - 3.8 ps
   * - Spine mean insertion against target
     - 489.7 against 483.8 ps
     - 496.0 against 483.8 ps

A second checkout with the same change built the same ``final.def`` byte for byte (SHA-256 ``7c527ee1``).
The whole sign-off run on it (``top-signoff-6``, ``-j 11``) had passed these checks at landing, none
failed: lock, size, design, structure, bench, equiv, coverage, rtl, crossings, gatesim, placement,
mutants, grid, lvs, drc, macros, electrical, parasitics, slack (48 of 48) and corners. It was stopped
before landing, with clocks, sdc, constrained, exceptions, ir and routing unanswered. Its power check
passed but is not valid: that checkout's build held no sign-off run of the quadrant, so power counted the
quadrants only by their Liberty views (28.4 mW in all on VDD against 270.7 mW in ``top-signoff-5``), and its
VDD drop of 0.44% leaves the quadrants' current out. The IR figure of this grid therefore rests on the
rebuilt-grid run above (1.22%) until a whole run beside the quadrant's own run answers it.

Own checks and tests after the whole runs
-----------------------------------------

``own-ir`` first stopped with ``no figure ir_drop_pct``, because it expected plain numbers where sign-off
writes ``{"value": ...}`` for a check's figures. With that fixed it reads both runs and fails:

::

  copy     net    pins  top at pins     own     sum
  u_quad0  VDD       1       4.979%  0.629%  5.608%
  FAIL u_quad0 VDD: the top drops 4.979% at its pins (top's limit 2%)
  FAIL: 16 of the IR figures missed

The other own checks pass on the netlists and parasitics of ``quad-signoff-6`` and ``top-signoff-5``, with
the same figures as on ``top-check-6`` (flat setup +18.9 ps and hold +7.4 ps, insertion 467.9 ps and skew
39.9 ps at SS, taps 3.0 ps).

The mutants check of the quadrant (``quad-signoff-6``) left seven mutants alive and the top's (``top-signoff-5``)
five. New stimulus in the ``streams``, ``dma`` and ``array_reset`` runs catches four of the quadrant's
seven. The quadrant's mutants check, run alone on the new programs (``quad-mutants-7``), catches 29 of 30
over all modules and 18 of 20 in control logic. The eight that live on are listed with their reasons in
``tb/README.rst``: two are equivalent, and six change only behaviour that the specification leaves free.
The top's check run alone on the new programs (``top-mutants-7``) leaves the same five alive. The bench,
coverage and gatesim checks were run again on the new programs (``tests-8``).

Weaknesses of these steps
-------------------------

* The slew step reads the violators from the timer's text report and passes over a line whose pin it
  cannot find (a port, for one) without saying so; at the top it found every pin it read (20 drivers).
* The threshold step judges hold through each changed buffer only; paths that the change speeds up
  elsewhere are left to the final report, which showed none below the margin.
* The slot margins of the top's flow come from one layout's difference between flat and top-only timing.
