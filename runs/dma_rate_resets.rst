DMA rates and resets in each DMA phase
======================================

Runs ``mutants-rate``, ``top-bench-rate``, ``quad-bench-rate`` and ``quad-mutants-rate``, and ``make
bench``, from commit ba0cdf5 on. The RTL is the frozen RTL throughout.

Why three DMA mutants lived
---------------------------

The interface said only that DMA uses idle bank-cycles, so a mutant that slowed the AXI4 port without
changing a beat passed every run. The mutants check of ``top-mutants-7`` left three of them alive: the read
burst's active flag inverted, writes always first at the engine's intake, and ``axi_wready`` dropped after
every beat. They cut ``dma_bytes_per_ns`` in ``workload`` from 9.5 to 8.4 and 8.0, which no run judged.

Fix
---

*Cattail-MIC interface*, Sustained rate, now derives the rates from the write FIFO's round trip, the lanes
and the bank turnaround, and gives floors for a lone 256-beat burst, a series of 16-beat bursts, and a write
beside a read, with two rules within a burst (no ``axi_wready`` gap after the first write beat, at most two
read pauses and none after the third beat). The new bench run ``dma_rate`` checks each in two situations:
every bank idle, and every bank used by slot loads in every other cycle. ``gen_cases.py`` holds the floors
as named constants and writes them into the program.

.. list-table::
   :header-rows: 1

   * - Window
     - Floor (bytes per ns)
     - Idle banks
     - Banks busy every other cycle
   * - lone write, 256 beats
     - 15.5
     - 16.000
     - 16.000
   * - lone read, 256 beats
     - 15.5
     - 15.876
     - 15.876
   * - 16 writes of 16 beats
     - 8.53
     - 9.163
     - 8.904
   * - 16 reads of 16 beats
     - 15.0
     - 15.876
     - 15.876
   * - 256-beat write beside a 96-beat read, offset 0 (write, read)
     - 9.5, 6.0
     - 10.291, 6.321
     - 10.164, 6.244
   * - the same at offset 4 beats
     - 9.5, 6.0
     - 13.563, 10.449
     - 13.213, 9.974

The mutants check before and after, both at the top with the same draw:

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - ``top-mutants-7``
     - 27 of 30
     - 18 of 20
     - ``tag_e5`` of one bank, ``active_q`` of the read burst, ``grant_above[2]`` of quadrant 0,
       ``intake_write``, ``w_more_next``
   * - ``mutants-rate``
     - 28 of 30
     - 20 of 20
     - ``tag_e5`` of one bank, ``grant_above[2]`` of quadrant 0

From ``mutants-rate``::

  PASS  mutants      2 of 2 items passed, 922 s
  4,all,caught,test=dma_rate,"rtl/mic_dma_burst.sv:70: the value after 'active_q <= 1'b1;' inverted ..."
  91,control,caught,test=dma_rate,"rtl/mic_dma_engine.sv:201: '!read_can' stuck at 1, ..."
  97,control,caught,test=dma_rate,"rtl/mic_dma_front.sv:159: u_dma.u_front.w_last_beat stuck at 1 ..."

``grant_above[2]`` still lives: with it in all four quadrants of a scratch build, ``dma_rate``, ``dma`` and
``workload`` gave the same figures to the last digit. The reasons for both survivors are in
``tb/README.rst``.

Resets in each DMA phase
------------------------

``array_reset`` and ``fabric_reset`` now cut 57 transfers each with their own reset, in every phase from
a write address with no data to read beats under back-pressure, 4 ps, 20 ps and 357 ps ahead of an
``array_clk`` edge (``tb/README.rst`` lists the points). A scratch build that probed the engine and the
front end at each assertion confirmed the phase of each point: for example the engine in ``WRITE_BEATS``
with no data for a write address 8 edges old, 16 words held in banks 0 to 15 in the bank phase, the
response in the B crossing 20 edges after the last beat and offered 26 edges after it, and the engine
holding 15 read beats in its lanes with the first on its way out 18 edges after a read address. Every case
passes on the frozen RTL, also in ``top-bench-rate`` and ``quad-bench-rate`` with the kit's models.

The new checks were seen to fail on scratch RTL outside the repository. With the front end answering OKAY
to writes cut by the link reset, ``array_reset`` failed on the first case::

  ERROR at 34050.710 ns: AXI: BRESP 0 for the burst at 2000, allowed mask 4

With the banks keeping held words through ``dma_cancel``, ``fabric_reset`` read back words that the fabric
reset should have cancelled::

  ERROR at 13496.710 ns: AXI: read beat 0 lane 0 of the burst at 2f00 gave d01360ae, expected 13215631

The second check first passed on that RTL, because the cut words were written again before anything read
them. The cut words are now read back before the new write.

The bench's own guard, that no read beat arrives before a reset meant for the read words' phase, failed
when the generator asked for a reset 40 edges after the address::

  ERROR at 20967.710 ns: a read beat came 40 fabric edges after its address, before the reset meant for phase 6

Not checked
-----------

The link reset weakness that the README lists shows only with the flops' real timing, and every run here
is a simulation without delays. The quadrant's mutants check (``quad-mutants-rate``) gives 29 of 30 and 18
of 20 with the new reset cases, the same three survivors as ``quad-mutants-7``. ``dma_rate`` is not among
the quadrant's bench runs, and gatesim was not run.
