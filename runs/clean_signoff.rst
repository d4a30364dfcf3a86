Clean sign-off run (``clean-signoff-1``)
=========================================

``make signoff SIGNOFF_JOBS=8`` in a fresh clone of commit 6d3dd0e, with ``build/`` an empty folder. It
rebuilt both levels from the RTL to GDS, ran the whole sign-off of the quadrant and then of the top, each
with ``--record``, and then the own checks, the scan shift and the reset check. Every step passed, and the
target ended with ``signoff: both levels and every own check passed``. It took 1 h 57 min 37 s, at most
14.1 GB resident.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
   * - Quadrant flow, synthesis to fill, GDS and views
     - 13:57:21
     - 2 min 27 s
   * - Quadrant sign-off, 28 checks (``-j 8``)
     - 13:59:48
     - 13 min 5 s
   * - Top flow, synthesis to fill and GDS
     - 14:12:53
     - 8 min 23 s
   * - Top sign-off, 29 checks (``-j 8``)
     - 14:21:16
     - 1 h 31 min
   * - Own checks, scan shift, reset check
     - 15:52:14
     - 2 min 45 s

The layouts are those of the runs before, byte for byte: the top's ``final.def`` has the sha256 54c4086a…
of ``top-final-9``, and the quadrant has the 35,971 cells of ``quad-final-19`` (``final.def`` sha256
6815f150…). The RTL is the frozen RTL with the link-reset change (``link_reset.rst``), which touches the
top alone.

Verdicts
--------

::

  SIGNOFF PASS mic_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cattail_mic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  own-checks: every check passed
  PASS mic_quad chains 4 flops 6476 longest 1619 seconds 5 layouts build/mic_quad/final.odb
  PASS cattail_mic chains 19 flops 36779 longest 4438 seconds 17 layouts build/mic_quad/final.odb build/cattail_mic/final.odb
  PASS cattail_mic seconds 0 swapped none
  signoff: both levels and every own check passed

Static IR drop at the top
-------------------------

This is the first whole top run with the finer top grid (M7 straps at 2.7 um, M8 at 10.8 um) in the
committed flow and the quadrant's own run in the same build, so the ir check loads each copy with the
quadrant's 60.55 mW. The top's drop fell from 4.98% (``top-signoff-5``) to 1.37%, against the plan's
estimate of 1.22% for this grid (``top-ir-grid-1``)::

  PASS  power        4 of 4 items passed, 2648 s
        note: each mic_quad counts with the 60.55 mW of its own run
  PASS  ir           2 of 2 items passed, 5143 s
        pass drop/VDD: 1.2213 % (at most 2), 8.55 mV at u_quad0 (118.287, 181.797)
        pass drop/VSS: 1.3706 % (at most 2), 9.59 mV at u_quad2 (118.287, 37.827)
        note: static, with ideal supplies: VDD over its 20 pin shapes on M8; VSS over its 20 pin shapes on M8

``own-ir`` adds the quadrant's own worst drop (0.629%, ``mic_quad`` ir) to the top's drop at each copy's
pins. The worst sum is 2.000% on VSS at ``u_quad2``, against 3%::

  copy     net    pins  top at pins     own     sum
  u_quad0  VDD       1       1.221%  0.629%  1.851%
  u_quad2  VSS       1       1.371%  0.629%  2.000%
  u_quad1  VSS       1       0.635%  0.629%  1.264%

With this pass, ``own/ir`` left ``signoff/pending``, which is now empty.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mic_quad``
     - ``cattail_mic``
   * - Setup at SS, functional mode
     - +5.6 ps (``req_in_wdata[219]`` into E4)
     - +23.5 ps (``u_quad3/cfg_rdata[14]`` into the AHB response register)
   * - Hold, worst corner
     - +5.3 ps at SS
     - +8.9 ps at FF
   * - Setup at SS, shift mode
     - +2,760.9 ps
     - +264.8 ps
   * - Clock slew, TT
     - 25.3 ps (limit 60)
     - 30.0 ps (limit 60)
   * - Port register skew at SS
     - 7.4 ps (limit 35.7)
     - 31.2 ps on ``array_clk`` (limit 35.7)

Flat timing over both levels (``own-timing``) gives +23.2 ps setup at SS and +7.4 ps hold at FF in the
functional mode. ``own-clock`` reads the array clock at 34,822 registers between 412.6 and 475.9 ps after
the pin at SS (63.3 ps of skew, limits 645 and 120 ps) and between 259.6 and 303.1 ps at FF. The skew was
39.9 ps on ``top-final-6``, whose earliest register was clocked at 428.0 ps. The top's netlist and the west
pair's tap buffers (BUFx16f, ``link_reset.rst``) changed since, and the cause was not traced. The H-tree's
tap report from the flow and ``own-taps`` on sign-off's extraction::

  u_quad0    late    201.1 ps  early    120.1 ps
  u_quad1    late    201.0 ps  early    118.6 ps
  u_quad2    late    200.9 ps  early    120.0 ps
  u_quad3    late    201.2 ps  early    119.0 ps
  spread_ps       0.3  (limit 15.0)

  own-taps: 201.6 to 203.5 ps late, 173.4 to 175.8 ps early, spread 1.9 ps

Other checks
------------

* drc: 0 violations at both levels. The deck ran on a sample of windows, 36 of the quadrant's 144 and 176
  of the top's 880, and 17,412 and 359,218 markers lie in the rules that stock blocks also break, which
  the check does not judge. The windows left out were not checked.
* lvs: 0 shorts, every port labelled, every wire of the database in the GDS. ASAP7 has no LVS deck, so
  the check traces metal and vias to the cells' pins and extracts no device, and it traces the quadrant
  at the top to its pins only.
* mutants: 29 of 30 and 18 of 20 in control logic at the quadrant, 28 of 30 and 20 of 20 at the top, the
  same survivors as ``quad-mutants-rate`` and ``mutants-rate`` (``tb/README.rst``).
* coverage: 100% of lines and branches at the quadrant; 99.7% of lines and 99.1% of branches at the top.
* goals: die area 13,186 um2 (at most 13,200) and 87,525 um2 (at most 87,600), load latency 10 cycles
  with no spread, 16 accesses a cycle.
* power: 270.9 mW at TT on the workload, 242.2 mW of it in the four quadrants' SRAMs.
* Own checks: SLVT 8.2% and 9.2%, hold buffers 5.26% and 1.66% of cell area, quadrant utilization 62.9%
  and aspect 2.489, top layout checks, taps, reset paths (none), all pass.

What was not run
----------------

The run used sign-off's normal bars, not ``--release``, since ``own/ir`` was still listed when it
started. CI (``ci-lanes-1``) ran beside it on the same commit.
