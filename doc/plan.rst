Cattail-MIC specification
=========================

Cattail-MIC is the memory-interface column of one CGRA tile. Sixteen slots on
its west edge fire address streams into 32 single-port SRAM banks of 256 x 32
bits, and every load comes back to its slot exactly 10 cycles after the fire.
A 128-bit AXI4 subordinate lets the tile's DMA engine use any bank in a cycle
that the schedule leaves idle, and a 32-bit AHB-Lite subordinate holds the
configuration. The process is ASAP7 and the array clock runs at 1.4 GHz
(714 ps) at SS, 0.63 V and 100 C.

What is seen at the ports and registers is given in *Cattail-MIC interface*.
This page covers how the design is built: its levels and units, the pipeline,
the timing budgets, the clock, the power grid and the floorplan. The findings
that shaped it are listed in *Cattail-MIC design review*.

Levels
------

The block is built in two levels. The quadrant ``mic_quad`` is hardened once
and placed four times. The top ``cattail_mic`` holds the four copies and the
spine between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
     - Size (estimate)
   * - Quadrant
     - ``mic_quad``
     - ``u_quad0`` NW, ``u_quad1`` NE, ``u_quad2`` SW, ``u_quad3`` SE
     - four slots' streams and shifters, eight banks with their request
       selects and controllers
     - 67,000 cells and 8 SRAMs
   * - Top
     - ``cattail_mic``
     - one
     - edge stations, return select, DMA, AHB-Lite, resets, clock trunk
     - 32,000 cells of its own

Quadrant ``q`` holds slots ``4q`` to ``4q+3`` and banks ``8q`` to ``8q+7``.
All four copies are the same netlist, so a quadrant never knows its own index.
The spine wires each quadrant's valid bit of every request to it instead.

Each level is held under 110,000 synthesized cells, which is what sign-off
fits on our machine. The sizing parameter ``STREAMS_PER_SLOT`` in ``mic_pkg``
(planned 3, accepted 1 to 4) is set once, from the first placement, to bring
the placed count over all levels nearest 300,000. We count at placement and
not at synthesis because repair, clock and long-wire buffers add 10 to 15%.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Work
   * - ``mic_stream``
     - quadrant
     - one four-level loop nest: address register, indices, precomputed steps
   * - ``mic_slot``
     - quadrant
     - a slot's streams, bank map, request register, load pipeline and
       shifter
   * - ``mic_bank``
     - quadrant
     - request select, held DMA word, SRAM, tagged read register, DMA result
       and conflict log
   * - ``mic_quad_cfg``
     - quadrant
     - decode of the configuration bus into stream, bank map and conflict
       registers
   * - ``mic_edge_station``
     - top
     - slot registers beside the west-edge pins (E1 in, E10 out)
   * - ``mic_return_select``
     - top
     - return select A for one half of the spine (E8)
   * - ``mic_dma``
     - top
     - AXI4 front end, asynchronous FIFOs and the DMA engine
   * - ``mic_ahb``
     - top
     - AHB-Lite front end, handshake to the array clock, configuration master
   * - ``mic_reset``
     - top
     - reset synchronizers and the array reset pipeline
   * - ``mic_sram``, ``mic_clock_gate``, ``mic_sync``, ``mic_async_fifo``
     - both
     - wrappers of ``fakeram7_256x32``, ``ICGx1_ASAP7_75t_R`` and the
       synchronizer flops

Data flow
---------

A slot fires at most one of its streams in a cycle, chosen by
``slot_stream``, and brings store data on ``slot_wdata``. The stream's address
register is used as it stands, and the next address is formed in the same
cycle from steps that the compiler has precomputed, so a stream can fire
every cycle. The word address ``w`` is split into a row ``w[12:5]`` and a bank
``w[4:0] XOR (M x row)``, where ``M`` is the configured 5 x 8 bank map. The map
is a bijection for any ``M``, and the DMA engine uses the same one.

Each slot's request carries 48 bits: a valid bit for each quadrant, the bank
within the quadrant, the row, the write flag and the store data. Every
quadrant receives the requests of all 16 slots with only its own valid bit
(45 bits a slot on ``req_in_``). A bank takes the valid request aimed at it,
and where several slots aim at one bank in a cycle the lowest-numbered slot
wins. The conflict rules and the order of accesses to one bank are given in
*Cattail-MIC interface, Bank conflicts*.

Load pipeline
-------------

Every load passes the same ten registers whatever its slot and bank, so the
latency is 10 cycles everywhere. The requirement bounds it at 11, which leaves
one spare cycle for a stage that placement shows too long.

.. list-table::
   :header-rows: 1

   * - Register
     - Placed in
     - Work up to the register
   * - E1
     - edge station, top west column
     - slot inputs from the pins
   * - E2
     - slot's quadrant, beside the ``slot_`` pins
     - fire, stream index and store data
   * - E3
     - slot's quadrant, beside the ``req_out_`` pins
     - address select, bank map, request; stream state advanced
   * - E4
     - every quadrant, beside the ``req_in_`` pins
     - requests of all 16 slots
   * - E5
     - bank's quadrant, between the SRAM pair
     - bank match, priority, request select
   * - E6
     - bank's quadrant
     - SRAM clocked (slot access or held DMA word)
   * - E7
     - bank's quadrant, beside the ``bank_`` pins
     - read word and one-hot tag of the load that won the bank
   * - E8
     - spine (see `Placement rules`_)
     - return select A: per slot, the AND-OR over the 16 banks of one half
   * - E9
     - slot's quadrant, beside the ``slot_`` pins
     - return select B (OR of the halves), shifter
   * - E10
     - edge station, top west column
     - load to the pins

A fire sampled at E1 in cycle ``t`` is therefore driven at the pins from E10 in
cycle ``t + 9`` and sampled by the array at ``t + 10``.

Request and return select
-------------------------

The request select and the return select were both recast after the first
budgets (*Cattail-MIC design review*, rows 3 and 6). The request select has a
register stage of its own (E5) ahead of the SRAM. The bank then registers, with
its read word, a 16-bit tag with one bit for each slot, set only for the load
that won the bank. A losing load is tagged by no bank, so it reads zero.

Because at most one tag bit of each slot is set over all banks, return select A
is a plain AND-OR: the word for slot ``s`` is the OR over the 16 banks of a
half of ``rdata[b] AND tag[b][s]``. Return select B is the OR of the two
halves. No bank number travels with the data. Only 8 slots x 32 bits cross
between the halves in each direction, and the shifter sits in the slot's
quadrant ahead of E9.

DMA and configuration
---------------------

The AXI4 front end runs on the fabric clock and passes each channel through an
asynchronous FIFO with Gray-coded pointers. The DMA engine on the array clock
splits each 128-bit beat into words and maps them with ``M``. The four words of
an aligned beat always land in four banks of one quadrant, so the engine keeps
a word queue for each quadrant, fed from a window of at least 8 beats, and
sends one word a cycle to each quadrant on its ``dma_`` port. A bank holds one
DMA word and performs it in the first cycle that no slot request aims at that
bank, so the schedule is never delayed. Performed words come back on ``dma_``
outputs and are collected in each half of the spine. One read burst and one
write burst are served at a time.

AHB-Lite also runs on the fabric clock. A request and acknowledge handshake
carries each transfer to the array clock, where it becomes one access on the
``cfg_`` bus to a quadrant or to a spine register.

The AXI4 and AHB-Lite behaviour, the register map, and what each reset does
to transfers in flight are given in *Cattail-MIC interface* (sections AXI4
subordinate, AHB-Lite subordinate, Configuration registers and Resets).
Every path between the two clocks is bounded for setup by ``set_max_delay`` of
one array period (714 ps).

Timing budgets
--------------

The budgets below are for SS (0.63 V, 100 C). A stage closes when

   launch clock-to-Q + wire + logic, all derated by 5%, plus setup,
   plus the clock allowance, is at most 714 - 20 = 694 ps.

Cell figures
~~~~~~~~~~~~

Figures are read from the kit's SS NLDM Liberty at a clock and data slew of
60 ps and 3 fF of load. Every flop ends up as a scan flop, so the budgets use
``SDFHx1``. Flops and clock buffers are LVT.

.. list-table::
   :header-rows: 1

   * - Cell
     - Clock-to-Q (ps)
     - Setup (ps)
     - Hold (ps)
   * - ``DFFHQNx1_ASAP7_75t_R`` (RVT)
     - 109
     - 18
     - 26
   * - ``SDFHx1_ASAP7_75t_R`` (RVT)
     - 112
     - 34
     - 8
   * - ``DFFHQNx1_ASAP7_75t_L`` (LVT)
     - 80
     - 12
     - 24
   * - ``SDFHx1_ASAP7_75t_L`` (LVT), used below
     - 81
     - 26
     - 8
   * - ``fakeram7_256x32``, with the 10% derate
     - 240 (218 in the view)
     - 55 (50 in the view)
     - 55 (50 in the view)

The SRAM's view is a typical-only model with constant figures, so every
figure that rests on it is an estimate, and sign-off derates it by 10% in
place of 5%. At FF the LVT ``SDFHx1`` has a clock-to-Q of 39 ps and a hold of
5 ps. A two-input gate at SS takes about 40 ps in LVT (``NAND2xp5`` 33,
``XOR2xp5`` 45, ``AO22x1`` 44) and 33 ps in SLVT, and we count logic in those
levels.

Wire speed
~~~~~~~~~~

We derive the speed of a repeated wire from the platform's per-layer R and C
(the values that the flow sets with ``set_layer_rc``) and the SS Liberty of
the buffers. Each segment is a buffer driving the wire and the next buffer's
input, with Elmore delay on the wire and the buffer's delay read at the
steady-state slew. The segment length is swept for the least delay per micron,
with the slew held under 160 ps.

.. list-table::
   :header-rows: 1

   * - Layer
     - R (ohm/um)
     - C (fF/um)
     - ``BUFx4`` LVT (ps/um)
     - ``BUFx12f`` LVT (ps/um)
     - Segment with ``BUFx4`` (um)
   * - M2
     - 46.2
     - 0.185
     - 1.09
     -
     - 95
   * - M3
     - 36.3
     - 0.154
     - 0.89
     -
     - 115
   * - M4
     - 20.3
     - 0.189
     - 0.83
     - 0.55
     - 145
   * - M5
     - 19.3
     - 0.172
     - 0.76
     - 0.51
     - 155
   * - M6
     - 11.9
     - 0.176
     - 0.66
     - 0.42
     - 200
   * - M7
     - 12.5
     - 0.147
     - 0.60
     - 0.39
     - 210

Signal wires use small repeaters on M4 and M5, and real routes detour and
cannot put every repeater at its best spot. We therefore budget long signal
wires at **0.9 ps/um**, about 10% over the M4 figure. At that speed the 390 um
of the longest crossing take 351 ps, which confirms the rough rule that such a
wire needs about half the period. The clock trunk uses ``BUFx12f``-class
buffers on M6 and M7 at about 0.42 ps/um.

Long crossings of the spine run on M4 and M6. M2 is a third slower, so the
spine gives it the DMA, configuration and slot-input wires, whose stages have
the most room (see `Floorplan`_).

Clock allowance
~~~~~~~~~~~~~~~

With propagated clocks and 5% OCV, a path pays 5% on each side of the clock
path that launch and capture do not share. The target insertion at SS is
450 ps (see `Clocks`_). A path between levels shares only the trunk up to its
first branch (about 120 ps), so each side has about 330 ps of its own, which
costs 33 ps, and the four tap arrivals may differ by up to 15 ps. We therefore
allow **48 ps** on paths between levels. Inside a quadrant the two registers
share the trunk and the upper part of the quadrant's tree, about 175 ps stays
apart on each side, and we allow **18 ps**.

Stage budgets
~~~~~~~~~~~~~

Distances are Manhattan, register to register, for the worst slot and bank on
the floorplan below. The logic left is what the stage can spend after wire,
and the estimate counts levels at 40 ps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Worst path
     - Distance (um)
     - Launch / setup (ps)
     - Clock (ps)
     - Wire (ps)
     - Logic left (ps)
     - Logic needed (estimate)
   * - E1-E2
     - edge station to an east quadrant's ``slot_`` registers
     - 260
     - 81 / 26
     - 48
     - 234
     - 275
     - none beyond buffers
   * - E2-E3
     - inside the slot's quadrant
     - 40
     - 81 / 26
     - 18
     - 36
     - 502
     - step select, 15-bit add, restart, bank map: about 10 levels, 400
   * - E3-E4
     - NW ``req_out_`` to SE ``req_in_`` registers
     - 360
     - 81 / 26
     - 48
     - 324
     - 185
     - none beyond buffers
   * - E4-E5
     - ``req_in_`` registers to the farthest bank's select
     - 160
     - 81 / 26
     - 18
     - 144
     - 394
     - match, 16-way priority, 41-bit AND-OR: about 10 levels, 400 in LVT,
       330 in SLVT
   * - E5-E6
     - select register to the SRAM pins
     - 15
     - 81 / 55
     - 18
     - 14
     - 497
     - slot or DMA word: 2 levels
   * - E6-E7
     - SRAM across the quadrant to the ``bank_`` registers
     - 210
     - 240 / 26
     - 18
     - 189
     - 201
     - tag AND and output buffer: 2 levels
   * - E7-E8
     - ``bank_`` pins to the return-select register at the spine centre
     - 215
     - 81 / 26
     - 48
     - 194
     - 316
     - 16-way AND-OR: 4 levels, 160
   * - E8-E9
     - spine centre to a west quadrant's ``slot_`` registers
     - 235
     - 81 / 26
     - 48
     - 212
     - 298
     - OR of halves and shifter: about 6 levels, 240
   * - E9-E10
     - east quadrant's ``slot_`` pins to the edge station
     - 315
     - 81 / 26
     - 48
     - 284
     - 226
     - none beyond buffers

E4-E5 is the tightest stage. It closes with SLVT cells on the match and
priority logic, and if placement shows it too long, the spare cycle goes
there by splitting the priority from the AND-OR. E8-E9 closes only with the
placement rule for the crossing words given below. Without it the east half's
words would travel about 390 um from their E8 register to a west quadrant and
need 528 ps outside the quadrant, which no split of the edge can give.

The slot pins at the top take the requirement's budgets, 250 ps for inputs and
285 ps for outputs. Counted from the mean register arrival, with the edge
stations held within 30 ps of that mean, the pin to E1 has 369 ps and E10 to
the pin has 280 ps of wire, so both close with room. The AXI4 and AHB-Lite
ports have 500 ps outside a 1000 ps fabric period, which leaves about 420 ps
inside for registers placed at the spine's west end beside their pins. The
DMA and configuration paths on the array clock (engine to ``dma_`` pins,
configuration master to ``cfg_`` pins, results back) are at most 235 um from
the spine centre and carry no more than 3 levels of logic, so they close in
the same way as E7-E8.

Quadrant port budgets
~~~~~~~~~~~~~~~~~~~~~

The quadrant is timed alone against these external delays, counted from the
mean clock arrival at its registers (``at_mean_arrival`` in the quadrant's
SDC). For an input, the outside need is the launch, the wire and the logic
ahead of the pin plus 30 ps of the cross-level allowance (the quadrant's own
timing already carries the other 18 ps). The inside need is what the quadrant
spends from its pin to its register. An output is the same the other way
round. For ``req_out_`` to ``req_in_`` both ends are quadrant pins, so the two
budgets share the spine: the spine gets their sum less 694 ps, which is
386 ps against a need of 361 ps.

The ``req_out_`` and ``req_in_`` budgets were 520 and 590 ps until the
quadrant's routed layout showed its side short (quad-signoff-3 and
quad-final-10): with 5% OCV on both branches of a 250 ps tree, the early and
late arrivals of one register lie 37 to 38 ps apart at SS, so an input path
gets about 75 ps less than the inside need above, and ``req_in_valid`` into
E4 missed setup by 4.3 ps and ``req_out_wdata`` by 5.8 ps, with the hold
window at the same pins 1.9 ps short. The spine's side of these paths had
43.7 ps of setup slack at the top (top-final-4, both quadrant views), so
15 ps of it went to each quadrant end: 505 and 575 ps. The hold side of
``req_out_`` was the same window seen from below: its -30 ps minimum put a hold
buffer on outputs that then missed setup by 1.3 ps (quad-final-11). Its far end
is a ``req_in_`` pin that asks 30 ps of its own, and the spine's side of these
paths had 49.4 ps of hold slack at FF (top-final-4), so the minimum at
``req_out_`` is -15 ps: the spine's wires and buffers cover the other 15.

.. list-table::
   :header-rows: 1

   * - Group
     - Direction
     - Edge
     - Outside need (ps)
     - Inside need (ps)
     - Max delay (ps)
     - Min delay (ps)
   * - ``slot_fire``, ``slot_stream``, ``slot_wdata``
     - in
     - E1-E2
     - 342
     - 79
     - 450
     - 0
   * - ``slot_rvalid``, ``slot_rdata``
     - out
     - E9-E10
     - 340
     - 133
     - 450
     - -30
   * - ``req_out_*``
     - out
     - E3-E4
     - 465 (spine and far side)
     - 133
     - 505
     - -15
   * - ``req_in_*``
     - in
     - E3-E4
     - 535 (near side and spine)
     - 69
     - 575
     - 30
   * - ``bank_rdata``, ``bank_tag``
     - out
     - E7-E8
     - 427
     - 133
     - 480
     - -30
   * - ``ret_rdata``
     - in
     - E8-E9
     - 358
     - 184
     - 450
     - 0
   * - ``dma_`` inputs
     - in
     - engine to bank
     - 338
     - 69
     - 450
     - 0
   * - ``dma_`` outputs
     - out
     - bank to collector
     - 274
     - 133
     - 450
     - -30
   * - ``cfg_`` inputs
     - in
     - configuration bus
     - 338
     - 69
     - 450
     - 0
   * - ``cfg_rdata``, ``cfg_conflict``
     - out
     - configuration bus
     - 279
     - 133
     - 450
     - -30
   * - ``rst_n``
     - in
     - reset pipeline
     - 143
     - 359
     - 300
     - 0
   * - ``scan_in``, ``scan_out`` (shift mode)
     - in, out
     - chains
     - 
     - 
     - 1000
     - 0 in, -30 out

The inside needs assume that every quadrant input is registered beside its
pin and every output comes from a register beside its pin. ``rst_n`` is the
exception: it fans out to every reset register of the quadrant, so most of
its budget is inside.

The min delays carry hold across the boundary. An output of -30 ps means the
quadrant keeps its outputs steady for 30 ps after its mean clock arrival,
which covers the tap spread and the far side's OCV at FF. The LVT scan flop's
clock-to-Q at FF is 39 ps, so this costs few hold buffers. An input of 0 ps
then holds on the receiving side without further margin. ``req_in_`` is the
exception: both of its ends are quadrant pins, and its E4 registers sit
about 40 ps after the quadrant's mean arrival on the first clock tree
(run quad-clock-1), so its min delay takes the 30 ps that the far
quadrant's ``req_out_`` guarantees. In functional mode
``scan_en`` is held low, and the scan ports keep the figures of the shift
mode.

Run ``port-groups-2`` measured these budgets on the layouts of the release
run ``release-1`` (``make port-groups``), which are those of ``clean-signoff-1``
byte for byte. Every figure but the top's for the chains equals that of
``port-groups-1`` on the clean build of commit 6d3dd0e.
On the quadrant side the quadrant is timed alone with its own SDC, on its final
database and the SPEF of its flow's final stage, and a group's figure is its
worst path from the group's input ports or to its output ports. On the top
side the top's final database is timed with its SPEF, its SDC and the
quadrant's timing models, as the top's flow reads them, and a group's figure
is its worst path that ends at an input pin of a copy (``u_quad0`` to
``u_quad3``) or passes through an output pin. Setup is taken at SS and hold at
FF, each corner in a session of its own. Both SDCs are read as sign-off reads
them, so the flow's margins on the top's slot ports are left out. The chains
are timed in the shift mode and every other group in the functional mode. The
quadrant's models hold no check at ``scan_in``, since they come from its
functional SDC, so the top's shift sessions link the quadrant's routed
netlist and SPEF under each copy in their place and time the chains flat.

The quadrant's timing model holds the part of each path that lies inside the
copy, so the top's figure is the slack of the whole path from register to
register. The
quadrant's figure is taken against the budget above. The top's figure less
the quadrant's is therefore about what the spine left of its share, for
example 74 ps for ``ret_rdata`` at SS. It is only about that, because the
worst path need not be the same on both sides.

.. list-table::
   :header-rows: 1

   * - Group
     - Direction
     - Quadrant setup at SS (ps)
     - Quadrant hold at FF (ps)
     - Top setup at SS (ps)
     - Top hold at FF (ps)
   * - ``slot_fire``, ``slot_stream``, ``slot_wdata``
     - in
     - +8.4
     - +13.5
     - +77.5
     - +76.0
   * - ``slot_rvalid``, ``slot_rdata``
     - out
     - +3.3
     - +20.7
     - +63.2
     - +46.1
   * - ``req_out_*``
     - out
     - +3.5
     - +17.1
     - +37.5
     - +47.7
   * - ``req_in_*``
     - in
     - +3.1
     - +7.0
     - +37.5
     - +47.7
   * - ``bank_rdata``, ``bank_tag``
     - out
     - +4.3
     - +14.3
     - +60.9
     - +70.0
   * - ``ret_rdata``
     - in
     - +0.1
     - +6.9
     - +74.2
     - +55.6
   * - ``dma_`` inputs
     - in
     - +8.2
     - +18.4
     - +138.5
     - +77.2
   * - ``dma_`` outputs
     - out
     - +14.7
     - +20.1
     - +129.3
     - +48.8
   * - ``cfg_`` inputs
     - in
     - +11.6
     - +18.5
     - +122.9
     - +64.8
   * - ``cfg_rdata``, ``cfg_conflict``
     - out
     - +22.6
     - +23.4
     - +28.7
     - +64.1
   * - ``rst_n``
     - in
     - +5.8
     - +33.2
     - +124.4
     - +86.9
   * - ``scan_in`` (shift mode)
     - in
     - +2,756.1
     - +19.5
     - +2,792.9
     - +171.2
   * - ``scan_out`` (shift mode)
     - out
     - +2,782.9
     - +6.6
     - +2,842.0
     - +197.6

Every figure is positive. The quadrant's tightest is
``ret_rdata`` at +0.09 ps (``ret_rdata[95]`` into
``g_slot[2].u_slot.rdata[17]``). The top's tightest is the configuration
read from ``u_quad3/cfg_rdata[14]`` to ``u_ahb.u_config.response_rdata[14]``
(+28.7 ps), which is also the worst setup path of the top's flow on this
layout. Both ends of a ``req_`` path are quadrant pins, so the two ``req_``
rows share their paths at the top. The worst runs from
``u_quad2/req_out_wdata[16]`` to ``u_quad1/req_in_wdata[272]`` at SS, and at
FF from ``u_quad0/req_out_bank[9]`` back to the same copy's
``req_in_bank[9]``.

The top's chain figures are flat. The worst ``scan_in`` paths start at the
block's own ports: ``scan_in[13]`` into ``u_quad3`` at SS and ``scan_in[11]``
into ``u_quad2`` at FF. With
the quadrant's models, as in ``port-groups-1``, no path ended at a copy's
``scan_in`` and ``scan_out`` read +2,855.0 and +189.1 ps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Reaches
   * - Array clock
     - ``array_clk`` (quadrant ``clk``)
     - 714 ps (functional), 4 ns (shift)
     - streams, crossbar, banks, return select, DMA engine, configuration
       registers
   * - Fabric clock
     - ``fabric_clk``
     - 1000 ps, asynchronous (functional), 4 ns (shift)
     - AXI4 and AHB-Lite front ends

The array clock enters at a west-edge pin on the spine's centre line. A
scripted H-tree takes it east along the spine on M6 to the point midway
between the pairs (about 228 um), west and east to the two pair centres
(109 um each way), and north and south on M7 to the four quadrant clock pins
(35 um), about 372 um from pin to tap. The branches are equal in length and
buffered alike, and the four tap arrivals must agree within 15 ps. The
spine's own registers, the edge stations included, hang off the pair taps
and are balanced to the quadrants' inner insertion, so every register of the
block sees about the same latency. That insertion is measured from the
quadrant's clk pin with the pin driven by a tap's BUFx8, as the H-tree drives
it, not by the BUFx2 that the quadrant's SDC gives every input. The spine's
trees have a buffer at least every 40 um, so that their delay, like the
quadrants', is mostly in cells and follows the corners as theirs does.

Over all registers of all levels, insertion must stay at or under 645 ps and
skew at or under 120 ps. Sign-off's own figures count one level at a time, so
a flat clock script of the project judges both limits over the whole block.

Our estimate at SS is about 175 ps from the pin to a tap (372 um at 0.42 ps/um
plus the root buffer) and about 275 ps for a quadrant's own tree, so we target
a mean register insertion of 450 ps. At the signal speed of 0.9 ps/um the
trunk alone would take about 340 ps, which would still leave the 645 ps limit
met, but with little room. Cells are most of the delay, so the insertion
scales by about 0.81 at TT and 0.67 at FF.

These figures are targets until the tree is built, and are then replaced by
the insertion measured in runs/. The slot port budgets count from the mean
arrival, and the array's adjacent flops must be clocked at it. The targets at
each corner, with their tolerances, are handed over as an integration
requirement in *Cattail-MIC integration notes, Slot timing*.

The fabric clock has an ordinary tree at the spine's west end, where its
front ends sit. In scan shift both clocks run at 250 MHz.

Floorplan
---------

Quadrant
~~~~~~~~

A quadrant holds 8 SRAMs of 8.36 x 42 um (2,809 um2) and its standard cells.
Between synthesis and the final layout the clock tree, timing repair and hold
buffers add to the cell area, and we allow 15% for that (``layout_growth`` of
1.15 on the synthesized area, counted after the scan swap). Cells and SRAMs
may fill at most 63% of the core on the final layout.

The requirement asks for quadrants of about 2.3:1 and a block of about 2:1. We
read "about" as within 10%, so quadrants lie between 2.07:1 and 2.53:1 and the
block between 1.8:1 and 2.2:1. At 2.3:1 the quadrant's core would be about
170 x 76 um and the block, with a 16 um column, about 373 x 228 um, which is
1.64:1 and out of range. We therefore take 2.5:1. The floorplan check in CI
holds both ratios, and the outline that results is given in `Fixed outline`_.

The long edge faces the spine. Every quadrant pin sits on that edge, on M3 and
M5, in the crossbar's port order. From west to east: ``slot_``, ``ret_``,
``req_out_``, the clock and ``rst_n`` at the middle, then ``req_in_`` in slot
order 0 to 15, ``bank_`` in bank order, ``dma_``, ``cfg_`` and ``scan_``. With
3 streams a slot there are 1,882 pins. M3 and M5 give 48.6 tracks a micron,
about 10,000 along the edge, so one pin on every other track of either layer
uses 37% of the sites.

The SRAMs sit in a row along the outer edge, in four facing pairs. The left
SRAM of each pair is flipped (MY) so that both pin edges face a shared channel,
which holds the pair's request selects, held DMA words and read buffering.
The fakeram inputs need 50 ps of hold at every corner, so the channel keeps
room for about five hold buffers an input. The streams sit nearest the
``slot_`` pins, and the request registers (E3, E4) and the ``bank_`` registers
(E7) sit beside their pins.

Top
~~~

The quadrants are placed as mirrored pairs: ``u_quad0`` and ``u_quad1`` north
in R0, ``u_quad2`` and ``u_quad3`` south in MX, so that each pair's pins share
x positions across the spine. The channel between the west and east quadrants
is planned at 10 um, within the 12 um limit.

The spine's height is set by the wires that cross the line between the west
and east pairs.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Wires
   * - Requests (16 slots, 44 bits and two valid bits)
     - 736
   * - Returned words (8 slots x 32 bits each way)
     - 512
   * - East slots' inputs and loads
     - 544
   * - DMA words and results
     - 170
   * - Configuration bus
     - 110
   * - Total
     - about 2,090

Only M2, M4 and M6 run east-west there, because the quadrants own M1 to M6
and M7 runs north-south. M2 gives 6 usable tracks in a 270 nm row (22 a
micron), M4 has a 48 nm pitch (21) and M6 a 64 nm pitch (16), so the spine has
59 tracks a micron, or 44 after the router's usual 25% reserve. A 70 um spine
holds 3,080 such tracks and the crossing takes two thirds of them, which
leaves the rest for the spine's own 32,000 cells.

The top can run only north-south over a quadrant, on M7. The wires of the pins
beside the quadrants therefore come down to the spine inside a column on the
west edge, which also holds the edge stations. About 544 wires pass each end
of the spine there. M3 (36 nm), M5 (48 nm) and M7 (64 nm) give 64 vertical
tracks a micron, so a 16 um column has about 1,000 tracks, and the wires take
about 70% of what is left after the reserve.

The block's pins sit on the west edge on M4 and M6: slots 0 to 7 from north to
south beside the north quadrants and the upper spine, then the array clock on
the spine's centre line with the other clock, resets, AXI4, AHB-Lite and scan
beside it, then slots 8 to 15.

::

   west edge (all block pins)
   | |  u_quad0 NW (R0), slots 0-3, banks 0-7   |ch|  u_quad1 NE (R0), slots 4-7, banks 8-15   |
   |e|-----------------------------------------------------------------------------------------|
   |d|  spine: return select, DMA, AHB-Lite, resets, clock trunk, 70 um                         |
   |g|-----------------------------------------------------------------------------------------|
   |e|  u_quad2 SW (MX), slots 8-11, banks 16-23 |ch|  u_quad3 SE (MX), slots 12-15, banks 24-31 |

The first top-level trial, with quadrant abstracts, checks global-route
overflow in the spine and the west column before anything else is tuned.

Fixed outline
~~~~~~~~~~~~~

The outlines of both levels are fixed figures in the flow settings, so that a
new netlist moves neither the quadrant's LEF nor the top. They were derived
once from the quadrant's synthesis that ``quad-signoff-6`` signed off (27,711
cells, 3,978.4 um2 of standard cells, and 4,450.5 um2 once its 6,476 flops are
swapped for scan flops).

For the quadrant, cells and SRAMs take 4,450.5 x 1.15 + 2,809.0 = 7,927.1 um2,
so the core needs 12,582.7 um2 at 63%, or 177.36 x 70.94 um at 2.5:1. The
width is rounded up to whole sites (3,285 of 0.054 um) and the height to the
2.16 um step at which the SRAM's M4 pins meet their tracks (33 steps). The die
adds a margin of four rows (1.08 um) on every side. With this core the netlist
fills 62.69%, which leaves 33.8 um2 of cell area (0.8%, about 200 cells) before
the limit. Note that a netlist beyond that needs a new outline, and so a new
top.

For the top, each quadrant's lower left corner sits on the 0.432 um step common
to the sites and the M3, M5 and M7 tracks, so a quadrant takes 179.712 um of
x. The planned channel of 10 um becomes 10.368 um on that step, which leaves
10.530 um between the quadrants, and the spine of 70 um becomes 70.200 um in
whole rows. The height is 2 x 73.440 + 70.200 + 2 x 1.080 = 219.240 um. With a
16 um column the block would be only 1.77:1, so the column is widened to
27.216 um (63 steps) for 1.82:1. The width is then 1.296 + 27.216 + 179.712 +
10.368 + 179.550 + 1.080 = 399.222 um, where the west edge is 1.08 um rounded
up to the step.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mic_quad``
     - ``cattail_mic``
   * - Die (um)
     - 179.550 x 73.440
     - 399.222 x 219.240
   * - Die area (um2), specification's limit
     - 13,186.2, at most 13,200
     - 87,525.4, at most 87,600
   * - Core, lower left and upper right (um)
     - (1.080, 1.080), (178.470, 72.360)
     - (1.296, 1.080), (398.142, 218.160)
   * - Quadrant origins (um)
     -
     - west x 28.512, east x 218.592, south y 1.080, north y 144.720
   * - Column, channel, spine (um)
     -
     - 27.216, 10.530, 70.200 (y 74.520 to 144.720)
   * - Utilization with growth, limit
     - 62.69%, at most 63%
     -

The quadrant's floorplan stops with an error when the scan-swapped cell area
times 1.15, with the SRAMs, would fill more than 63% of the fixed core. The
top's floorplan stops when the quadrant's LEF is not 179.550 x 73.440 um, and
when its figures would leave a column under 16 um, a channel outside 10 to
12 um, a spine under 70 um, or a quadrant outside the core or off its grid.
The top's layout check in CI also holds the die and the quadrant origins of the
layout to these figures.

Placement rules
~~~~~~~~~~~~~~~

The budgets above hold only with these placements in the top.

* The E8 registers that hold the words bound for the other half's slots sit
  at the spine's centre, between the pairs. The crossing is then split between
  E7-E8 and E8-E9 instead of falling wholly into E8-E9.
* The DMA engine's per-quadrant word registers and the configuration master's
  ``cfg_`` registers sit at the spine's centre, within 235 um of every
  quadrant's ``dma_`` and ``cfg_`` pins.
* The last stage of the array reset pipeline has one copy for each quadrant,
  placed beside that quadrant's ``rst_n`` pin. Synthesis must keep the copies.
* The AXI4 and AHB-Lite front ends sit at the spine's west end beside their
  pins, with the fabric clock's tree.

Power
-----

The quadrant's grid has M1 and M2 follow-pin rails, M5 straps over the whole
core (which also cross the SRAMs' M4 supply pins) and M6 straps, with its
supply pins on M6. The top adds M7 and M8 straps and has its supply pins on
M8.

The drops of the two levels add, so the 3% static IR limit on each rail is
shared out: at most 1.0% inside a quadrant and 2.0% in the top. Each SRAM is
taken at 2.5 mW at full rate, an estimate from no characterized model, which
gives 20 mW a quadrant and 80 mW for the block. The logic's power comes from
the activity of the bench's sustained workload and is recorded in runs/.

The top's straps over the quadrants are sized from the quadrant's measured
power. The quadrant's own sign-off run (``quad-signoff-6``) gives 60.55 mW at
TT, so each copy draws 86.5 mA at 0.7 V. The top's sign-off takes that
current at one point on each of the quadrant's 14 M6 straps, on its vertical
centre line, 6.2 mA a point. Each point's current runs along its M6 strap to
the nearest top M7 straps on either side, and up those M7 straps to the
nearest M8 straps, which carry it to the pins. The drop along M6 grows with
the M7 pitch, since the point lies up to half a pitch from an M7 strap. The
drop along M7 grows with the square of the M8 pitch, because both the
current that one M7 stretch collects and the length it carries it grow with
that pitch. Sign-off's IR script, run on one routed top with four grids
(``top-ir-grid-1``), fits drop = 0.34% a micron of M7 pitch plus 0.0027% a
square micron of M8 pitch within 0.1% at every point:

.. list-table::
   :header-rows: 1

   * - M7 pitch
     - M8 pitch
     - Fit
     - Measured (VDD, ``u_quad0``)
   * - 10.8 um
     - 21.6 um
     - 4.9%
     - 4.98%
   * - 5.4 um
     - 21.6 um
     - 3.1%
     - 3.0%
   * - 5.4 um
     - 10.8 um
     - 2.1%
     - 2.06%
   * - 2.7 um
     - 10.8 um
     - 1.2%
     - 1.22%

The top's share is 2.0%, and we keep 30% of it for current that the
workload's activity or a later netlist adds, so the drop at the quadrant is
held to 1.4%. With M8 at 21.6 um its term alone takes 1.25%, so M8 goes to
10.8 um (0.31%), which leaves 1.1% for M7 and a pitch of at most 3.2 um. M7
is set to 2.7 um, half the quadrant's M6 pitch, so that every M6 strap meets
an M7 strap on each side of the centre line within 1.35 um. The straps
(0.544 um on M7, 1.6 um on M8) keep the widths that passed the kit's rules.
On the routed design with this grid (``clean-signoff-1``) sign-off reads 1.22%
on VDD at ``u_quad0``, as the fit gives, and 1.37% on VSS at ``u_quad2``, so the
worst copy keeps 0.63% of the top's 2.0% in hand. Added to the quadrant's own
0.63%, the worst cell of a copy sees 2.00% against the 3% of the rail.

The finer M7 grid takes 45% of the top's M7 routing resource (2.08 million
global-route track units down to 1.15 million, ``top-final-6`` against
``top-final-7``). The router moved about 31 mm of signal wire from M7 to M3
and M5, the total wire length fell by 0.3%, and global routing still ends
with no overflow on any layer. The H-tree keeps its M6 and M7 trunk with its
double-width rule, and its four tap arrivals spread by 3.8 ps at SS against
4.6 ps before (limit 15 ps). On the netlist with the link-reset change the
global router took one branch partly down to M4, and the global route stage
now evens out the two pairs of taps by the size of their buffers
(``top-final-9``: 0.3 ps on the routed layout).

Threshold voltages
------------------

Cells come from the RVT, LVT and SLVT libraries. Flops and clock buffers are
LVT. SLVT is held to at most 28% of the cells of each level and goes first to
the request select (E4-E5) and the stream's next-address logic (E2-E3). RVT
takes what has room to spare, such as the stream and configuration registers,
the DMA queues and the fabric-clock logic. Hold buffers are held under 7% of
each level's cell area.

Scan
----

Every flop except the synchronizers' is a muxed scan flop, and the SRAMs stay
out of the chains. A chain holds flops of one clock domain only and is stitched
by location after the first global placement. Each quadrant has 4 chains, and
the spine has 2 array-clock chains and 1 fabric-clock chain, 19 in all. The
chain and pin numbering is given in *Cattail-MIC interface, Scan*. Shift runs
at 250 MHz, and the stream and configuration registers, the main clock-gating
targets, keep their gates open while ``scan_en`` is high.

Sizing
------

The table is filled in from the run records, at the first synthesis and again
at the first placement, for the value of ``STREAMS_PER_SLOT`` that is built.
A value of 1 takes about a third off the size with throughput unchanged.

.. list-table::
   :header-rows: 1

   * - ``STREAMS_PER_SLOT``
     - Level
     - Run
     - Synthesized cells
     - Placed cells
   * - 3
     - ``mic_quad``
     - first quadrant synthesis and placement
     - not yet run
     - not yet run
   * - 3
     - ``cattail_mic``
     - first top synthesis and placement
     - not yet run
     - not yet run
   * - 3
     - all levels
     - four quadrants and the top
     - not yet run
     - not yet run

Spare cells
-----------

Release 2.0 is the base for metal-only ECOs, so both levels carry spare cells
from the floorplan on. A spare group is a small cluster of regular-threshold
cells chosen for the fixes a block like this needs:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - ``SDFHx1_ASAP7_75t_R`` (the design's scan flop, in RVT)
     - 2
   * - ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``AO22x1``
     - 1 each
   * - ``TIELOx1``
     - 2

All 14 cells are ``_R`` masters, which keeps the SLVT share where it was. The
gates are the x1 sizes, since the flow bars the xp sizes, and ``XOR2x2`` is
smaller than ``XOR2x1`` in this library. A group takes 1.983 um2 with its tie
cells. Every input is tied low, the flops' ``CLK``, ``SE`` and ``SI``
included, so spares add no clock sink, no scan length and no switching. Each
tie cell drives 17 of the 34 inputs, and the outputs are left open. Spare
flops stay out of the scan chains.

``flow/common/spares.tcl`` places one group at each point of a uniform grid
over the core, in whole sites and rows. It finds by query the rows, the placed
cells, each macro with its halo and pin edge, the blockages, the block's pin
areas and, at the top, the H-tree's buffers, and drops a point where a group
does not fit within 5 um along its row. The groups are fixed, and every spare
cell, tie cell and tie net is dont_touch from the moment it is placed, so the
placer, tie-fanout repair, design repair, resizing and buffering leave them
alone. In the quadrant the groups are placed by the floorplan, after the taps,
pins and power grid. At the top they are placed after the H-tree and before
global placement, so that they keep clear of the tree's buffers. The four
quadrant copies carry the same groups, mirrored with them.

Spare count
~~~~~~~~~~~

The quadrant's core is fixed at 12,644.4 um2, so 63% leaves 7,966.0 um2 for
cells and SRAMs. The SRAMs take 2,809.0 um2. Hold buffers were first reduced at
their cause (``runs/hold_buffers.rst``), which took the cell area from
5,140.5 um2 to 4,976.4 um2. Spares change the placement around them, and
repair's area with it: three re-layouts with 88, 83 and 77 groups held
4,983.4, 4,999.1 and 4,962.1 um2 of cells besides the spares
(``runs/relayout.rst``). The first two came out at 63.01% and 63.05%, over
the limit. The count therefore takes the largest of these areas, with the
5 um2 margin::

  floor((7,966.0 - 2,809.0 - 4,999.1 - 5) / 1.983) = 77 groups

A uniform grid of 11.34 x 9.72 um holds exactly 77 groups once the points in
the SRAM halos, at their pin edges and at the block's pins are dropped. The
quadrant therefore carries 77 groups (152.7 um2, 1,232 cells), and its
routed layout fills 62.67% of the core. Each of the four copies carries the
same groups.

The top has room: about 9,300 um2 of cells over some 34,000 um2 of spine and
column. A grid of 27 x 28 um holds 45 groups there once the points on the
quadrants, at the pins and beside the H-tree are dropped (89.2 um2, 720 cells,
about 1.2% of the top's cells). A 27 um grid holds 47, but with it the top's
placement repair took a path that did not close (``runs/relayout.rst``).

Used spares and base layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ECO that connects spare pins lists them, by instance and pin, in
``eco/spares_used.txt``, and its [frozen] table names those spares under
``except`` with the list as the reason (``scripts/eco_frozen.py --spares``).
A spare flop that an ECO uses joins a chain in the same ECO.
``scripts/check_spares.py`` holds each level to its group count, grid,
cell offsets and fixed status, and to the places of the stage that placed
them. It fails on any spare pin connected that the list does not name,
accepts exactly the listed ones, and prints the groups still free. The flow
runs it after placement, after each repair and after fill, and ``make
spare-checks`` runs it on both final layouts. Release 2.0 uses no spare.

A metal-only ECO needs the base layers that went to masks, not a rebuild that
happens to be close. ``tools/base_layout/`` holds, for each level, a digest of
the final layout (every cell's name, master, status, place and orientation,
fillers and spares included) with the versions of the tools that made it,
written by ``make digests``. ``make digest-check`` rebuilds nothing itself, but
fails on any difference between a layout and its digest, so a rebuild of the
release that moves one cell fails it.

ECOs
----

The scripts of release 1.1's ECO that a later ECO can use are kept in
general form: ``scripts/eco_cones.py`` finds the fan-in cones of new and
changed registers between two synthesized netlists, ``flow/eco/insert.tcl``
brings them into a routed level, ``flow/eco/route.tcl`` routes the changed
nets, and ``scripts/eco_frozen.py`` writes the [frozen] table. A metal-only
ECO maps its cones onto spare cells in place of new ones, and clears
dont_touch on the spare cells and tie nets that it rewires. The history of
release 1.1's ECO is in *Cattail-MIC releases*.
