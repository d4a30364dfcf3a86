Cattail-MIC scan and reset checks
=================================

Two short checks of our own cover what sign-off does not simulate. ``make
scan-check`` shifts a pattern through every scan chain of both levels in the
gate netlists of the layout, and ``make reset-x-check`` runs the RTL of
``cattail_mic`` in four states from unknown registers through the resets and
fails if a control output is unknown after the reset has acted. Each has a
second target that plants a fault and passes only when the check fails on it
(``scan-check-bad`` and ``reset-x-check-bad``). Build output goes to
``build/dft/``.

Scan shift
----------

The check takes each level's netlist from its layout database, by default the
routed one (``SCAN_QUAD_DB`` and ``SCAN_TOP_DB`` name others). The top's
quadrants are abstracts in its database, so the check puts the quadrant's own
netlist in each of the four places. Chains 0 to 15 of the top then run from
the top's ``scan_in`` pin through the quadrant's chain and back to the top's
``scan_out`` pin, as they will on the chip.

``tb/scan/scan_chains.py`` traces each chain from its ``scan_in`` port, from
each flop's ``QN`` to the next ``SI`` through buffers, inverters and the
quadrant's ports, until it reaches the chain's ``scan_out``. It fails on a
chain that stops or forks, on a chain that reaches another chain's flop or
another ``scan_out``, on a scan flop that no chain reaches, and on a chain
whose flops are clocked from more than one clock pin. The clock of each flop
is traced back through the tree, the clock gates and the quadrant's ``clk``
port. The trace gives each chain's length and whether it inverts. Every
``SDFH`` flop inverts, since it has only ``QN``, so a chain inverts when its
flops and inverters add up to an odd number.

Both levels also hold spare cells for metal-only ECOs, in groups of 16
instances named ``spare_<group>_<cell>``. Two of them, ``flop0`` and
``flop1``, are ``SDFHx1`` flops. They stay outside the chains: the stitch
skips them, and their ``D``, ``SI``, ``SE`` and ``CLK`` pins are tied low by
the group's tie cells, so they never shift. The trace counts them apart,
prints how many it left out (``spare flops: 154 left out of the chains`` on
a quadrant of 77 groups), and fails on a chain that reaches a spare flop.

The bench (``tb/scan/scan_shift_tb.sv``) then holds ``scan_en`` high and the
resets inactive, ties every other input low and runs both clocks at the shift
rate of 4 ns, the fabric clock 1.3 ns behind the array clock. Each chain gets
its own pattern on its own clock: a 15-bit LFSR sequence seeded by the chain's
number and 64 bits longer than the longest chain, then a single one in 32
zeros and a single zero in 32 ones, so that each walks the whole chain. Every
bit must come out of ``scan_out`` exactly the chain's length of edges after it
went in, inverted where the chain inverts. The simulation is four-state and
the flops start unknown, so ``scan_out`` must also stay unknown until exactly
that edge. Any wrong bit fails the run.

The kit ships cell models of its RVT cells only. The check moves every LVT and
SLVT cell to its RVT twin in a copy of the netlist, which keeps each cell's
function. The kit's own models are used as they are, the clock gate and the
scan flop included, with their timing off, and the SRAMs take the model in
``tb/models/``. Shift timing is left to sign-off's shift mode.

Chains
~~~~~~

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Path
   * - quadrant 0 to 3
     - ``clk``
     - 1,619
     - quadrant ``scan_in[i]`` to ``scan_out[i]``
   * - top 0 to 15
     - ``array_clk``
     - 1,619
     - top ``scan_in[4q+i]``, chain ``i`` of ``u_quad<q>``, top
       ``scan_out[4q+i]``
   * - top 16 and 17
     - ``array_clk``
     - 4,521 and 4,522
     - spine
   * - top 18
     - ``fabric_clk``
     - 1,994
     - spine

No chain has an inverter on its path, so the chains of odd length (0 to 16)
invert and chains 17 and 18 do not. The quadrant holds 6,476 scan flops and the top 36,941
over all levels, each in exactly one chain. The top's 82 synchronizer flops
and the five AXI4 handshake flops that the fabric reset clears
asynchronously have no scan twin and stay out of the chains, and neither are
the spare flops, two a spare group.

Runs
~~~~

Each run wrote its netlists from the databases below, traced the chains and
shifted them. Times are wall-clock on 4 threads, and on 2 for the two runs
with spare groups.

.. list-table::
   :header-rows: 1

   * - Level
     - Databases
     - Result
     - Time (s)
   * - quadrant
     - ``mic_quad/place.odb``
     - pass, 4 chains of 1,619
     - 6
   * - quadrant
     - ``mic_quad/clock.odb``
     - pass, 4 chains of 1,619
     - 6
   * - quadrant
     - ``mic_quad/final.odb`` (a first routed quadrant)
     - pass, 4 chains of 1,619
     - 6
   * - top
     - ``cattail_mic/place.odb`` with ``mic_quad/clock.odb``
     - pass, 19 chains, longest 4,437
     - 19
   * - top
     - ``cattail_mic/clock.odb`` with ``mic_quad/clock.odb``
     - pass, 19 chains, longest 4,437
     - 23
   * - top
     - ``cattail_mic/groute.odb`` with ``mic_quad/clock.odb``
     - pass, 19 chains, longest 4,437
     - 23
   * - quadrant
     - ``mic_quad/final.odb`` with 77 spare groups
     - pass, 4 chains of 1,619, 154 spare flops left out
     - 7
   * - top
     - a trial ``cattail_mic/final.odb`` with 47 spare groups, with
       ``mic_quad/final.odb`` of 77 groups
     - pass, 19 chains, longest 4,438, 710 spare flops left out
     - 26
   * - top
     - ``cattail_mic/final.odb`` of run ``slot-window-6``, with
       ``mic_quad/final.odb``
     - pass, 19 chains of 36,941 flops, longest 4,522, 706 spare flops left
       out
     - 14

The longest chain takes 4,437 edges to fill and 4,565 bits go through each
chain, so the top's run shifts 9,002 edges. The routed top has not been
built yet, so ``make scan-check`` with its default databases fails at the top
until it is.

Seen to fail
~~~~~~~~~~~~

``scan-check-bad`` writes the quadrant's netlist, copies it and moves the
``SI`` pin of the middle flop of chain 1 (flop 810 of 1,619) to the output of
the flop two places before it. That leaves one flop out of the chain. On the
routed quadrant the check then failed twice, as it should:

* The trace reported chain 1 forked after flop 808 into two scan inputs and
  811 scan flops in no chain, and the check exited non-zero.
* With the chain lengths traced on the good netlist, the shift gave 901 wrong
  bits of 1,747 on chain 1 and none on the other three. The first known bit
  came out at edge 1,618 instead of 1,619, and the check exited non-zero.

The target takes 16 s.

The spare flops were seen to fail the trace by hand, with no target of their
own: in a copy of the quadrant's netlist (the trial layout of 12 spare groups)
one scan flop of chain 1 was renamed ``spare_g99_flop0``. The trace reported
chain 1 reaching the spare flop after flop 81 and 1,537 scan flops in no
chain, counted 25 spare flops, and exited non-zero.

Reset
-----

The reset check runs the RTL of ``cattail_mic`` (the files of
``designs/cattail_mic.json``) with the SRAM and clock-gate models of
``tb/models/`` in ``tb/reset_x/reset_x_tb.sv``. Every register and memory
starts unknown. The array clock runs at 714 ps and the fabric clock at
1000 ps, 0.29 ns out of phase. The inputs are idle throughout: every valid,
fire and select is low, ``axi_bready``, ``axi_rready`` and ``ahb_hready`` are
high, ``ahb_htrans`` is IDLE and ``scan_en`` is low. Everything these qualify
(addresses, IDs, lengths, write data, strobes, stream indices and
``scan_in``) stays unknown, so a control output that depends on an idle
payload shows up as unknown too.

The resets follow *Cattail-MIC interface, Resets*:

#. Both resets low from time 0 for the minimum of 4 ns, then released
   together, and 200 array cycles idle.
#. ``array_rst_n`` alone for 4 ns, then 200 array cycles idle.
#. ``fabric_rst_n`` alone for 4 ns, then 200 array cycles idle.

The bound is the minimum assertion. No port may accept a transfer while the
logic behind it is in reset, so by the end of the shortest legal reset every
control output must hold a known value. From 4 ns on, the bench samples the
outputs at every falling edge of either clock and fails on any control output
that is X or Z. Data outputs are checked only while their qualifier says they
are valid.

.. list-table::
   :header-rows: 1

   * - Output
     - Kind
     - Known
   * - ``slot_rvalid[15:0]``
     - control
     - always
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - control
     - always
   * - ``axi_bvalid``, ``axi_bresp``, ``axi_rvalid``, ``axi_rresp``,
       ``axi_rlast``
     - control
     - always
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - control
     - always
   * - ``slot_rdata``
     - data
     - while the slot's ``slot_rvalid`` is high
   * - ``axi_bid``
     - data
     - while ``axi_bvalid`` is high
   * - ``axi_rid``, ``axi_rdata``
     - data
     - while ``axi_rvalid`` is high
   * - ``ahb_hrdata``
     - data
     - at the end of a read's data phase
   * - ``scan_out``
     - data
     - never, since it is not used in functional mode

The resets are driven low from time 0 on purpose. In RTL simulation an
unknown reset at a clock edge takes the else branch of the reset test, and an
unknown state register takes the ``default`` of its ``case``. Either can set
an output that the reset itself leaves unknown, which would hide a missing
reset value.

Result
~~~~~~

The check passes in under a second. Every control output was known
2.142 ns after both resets were asserted, against the bound of 4 ns. The
fabric outputs were known after the first fabric edge. ``slot_rvalid`` came
last, at the third array edge, when the reset has passed the array
synchronizer and pipeline and cleared the edge stations' E10 registers. All
control outputs stayed known through the 600 idle cycles and through each
reset alone.

Seen to fail
~~~~~~~~~~~~

``reset-x-check-bad`` copies ``rtl/mic_ahb_fabric.sv`` into
``build/dft/reset_x_bad/rtl/``, deletes ``ahb_hreadyout <= 1'b1`` from its
reset branch, and runs the check with ``RESET_X_SWAP`` naming the copy. The
check reported ``ahb_hreadyout`` unknown from the first sample at 4.284 ns,
1,046 unknown samples in all, and exited non-zero.

Misses
------

Neither check found a fault in the design. Every chain of both levels shifts
correctly on the databases above, and no control output is unknown after the
reset has acted.

Not covered: the reset check runs the RTL, not a netlist, and its inputs stay
idle, so transfers in flight at a reset are left to the testbench's reset
runs. The scan check does not test capture, and it does not check which flop
a chain ends on.
