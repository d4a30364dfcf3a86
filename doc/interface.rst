Cattail-MIC interface
=====================

Cattail-MIC serves sixteen edge slots of the PE array and a DMA engine from 32
single-port banks of 256 x 32 bits (32 KB). This page gives what is seen at the
ports of the block (``cattail_mic``) and of its hardened quadrant
(``mic_quad``), the configuration registers, and the outcome wherever two
requests can meet on one address or resource. Widths use ``S`` for
``STREAMS_PER_SLOT`` and ``W = max(1, ceil(log2 S))`` for the stream index.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``array_clk``
     - in
     - Array clock, 714 ps (1.4 GHz). Slot, configuration-register and bank
       logic and the DMA engine run on it.
   * - ``fabric_clk``
     - in
     - Fabric clock, 1000 ps, asynchronous to ``array_clk``. The AXI4 and
       AHB-Lite ports are sampled on it.
   * - ``array_rst_n``
     - in
     - Array reset, active low, asserted asynchronously, released
       synchronously inside the block.
   * - ``fabric_rst_n``
     - in
     - Fabric reset, active low, asserted asynchronously, released
       synchronously inside the block.

Both clocks must run while either reset is asserted. In scan shift both
clocks run at 250 MHz. Function holds at any phase and ratio of the two
clocks, each at or below its rated frequency; the rates and the edge counts
after a reset are given for the rated periods.

Slot interface
--------------

All slot ports are sampled and driven on ``array_clk``. Slot ``s`` owns bit
``s`` of each one-bit vector, bits ``[32s+31:32s]`` of each data vector and
bits ``[Ws+W-1:Ws]`` of ``slot_stream``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``slot_fire``
     - in
     - 16
     - Slot ``s`` fires one of its streams in this cycle.
   * - ``slot_stream``
     - in
     - 16W
     - Index of the stream that fires. An index of ``S`` or more fires
       nothing.
   * - ``slot_wdata``
     - in
     - 512
     - Store data, used when the fired stream is a store stream.
   * - ``slot_rvalid``
     - out
     - 16
     - Load data of slot ``s`` is valid in this cycle.
   * - ``slot_rdata``
     - out
     - 512
     - Load data, zero-extended or sign-extended to 32 bits.

A fire sampled at rising edge ``e`` of ``array_clk`` is a load or a store,
as its stream's ``CTRL`` register says. For a load, ``slot_rvalid[s]`` is
high and ``slot_rdata`` holds the data from edge ``e + 9`` until edge
``e + 10``, where the array samples it. The load latency is therefore 10
cycles for every slot and bank. There is no backpressure: a slot may fire
every cycle. ``slot_rvalid[s]`` is low in every cycle that returns no load.

A load of a byte returns the byte at the stream address, a halfword load
returns the halfword at the address with bit 0 cleared, and a word load
returns the word at the address with bits 1:0 cleared. Byte 0 of a word is
bits 7:0 (little-endian). With ``CTRL.SIGNED`` set the value is
sign-extended, otherwise zero-extended. A store always writes the whole word
at the address with bits 1:0 cleared; the size field of a store stream is
ignored.

Address streams
---------------

Each slot owns ``S`` streams. A stream is a four-level loop nest over the
32 KB byte address space, kept as a current address ``ADDR`` and an index
``i[n]`` for each level ``n`` (0 is the innermost). Each fire uses ``ADDR``
as it stands and then advances the stream in the same cycle:

* Level 0 advances unless ``i[0] = LAST0``; otherwise it wraps to 0 and
  level 1 advances, and so on upward.
* When level ``n`` advances and every level below it wraps, ``i[n]``
  increments and ``ADDR`` becomes ``ADDR + STEPn`` modulo 32 KB.
* When all four levels wrap, the nest restarts: every index is 0 and
  ``ADDR = BASE``.

Indices are 13 bits wide, so an index above a newly written ``LASTn`` counts
on through 8191 and 0 before its level wraps.

``STEPn`` is the step that the compiler precomputes from the strides of the
nest: ``STEPn = stride[n] - (LAST0 * stride[0] + ... + LAST(n-1) *
stride[n-1])`` for level ``n``. A level with ``LASTn = 0`` has a count of 1
and wraps at every advance.

The bank map
------------

The word address ``w = ADDR[14:2]`` selects row ``w[12:5]`` and bank
``w[4:0] XOR (M x row)``, where ``M`` is the 5 x 8 matrix in ``BANKMAP0``
to ``BANKMAP4``. Bank bit ``i`` is ``w[i]`` XOR the parity of
``BANKMAPi[7:0] AND row``. This is a bijection for any ``M``, and the DMA
engine uses the same map. Bank ``b`` lies in quadrant ``b / 8``.

Bank conflicts
--------------

The compiler keeps the accesses fired in one cycle on distinct banks. If two
or more slots fired in one cycle reach one bank, the lowest-numbered slot
wins. A losing store is not written. A losing load still returns, with
``slot_rvalid`` high and data zero, at its normal time. The bank sets its
bit in ``CONFLICT``. This holds also when the slots address the same word.

Accesses to one bank are performed in fire order. A load fired one cycle
after a store to the same word returns the stored data, and a store fired
one cycle after a load to the same word does not change that load's data.

AXI4 subordinate
----------------

A 128-bit AXI4 subordinate on ``fabric_clk`` gives the tile's DMA engine
access to every bank.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Description
   * - ``axi_awid[3:0]``, ``axi_awaddr[14:0]``, ``axi_awlen[7:0]``,
       ``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_awvalid``
     - in
     - Write address channel
   * - ``axi_awready``
     - out
     -
   * - ``axi_wdata[127:0]``, ``axi_wstrb[15:0]``, ``axi_wlast``,
       ``axi_wvalid``
     - in
     - Write data channel
   * - ``axi_wready``
     - out
     -
   * - ``axi_bid[3:0]``, ``axi_bresp[1:0]``, ``axi_bvalid``
     - out
     - Write response channel
   * - ``axi_bready``
     - in
     -
   * - ``axi_arid[3:0]``, ``axi_araddr[14:0]``, ``axi_arlen[7:0]``,
       ``axi_arsize[2:0]``, ``axi_arburst[1:0]``, ``axi_arvalid``
     - in
     - Read address channel
   * - ``axi_arready``
     - out
     -
   * - ``axi_rid[3:0]``, ``axi_rdata[127:0]``, ``axi_rresp[1:0]``,
       ``axi_rlast``, ``axi_rvalid``
     - out
     - Read data channel
   * - ``axi_rready``
     - in
     -

Bursts of every type are served: FIXED, INCR (up to 256 beats) and WRAP (2,
4, 8 or 16 beats), with any size up to 16 bytes. Addresses wrap modulo
32 KB. Each beat covers the 16 bytes of its aligned address, and word lane
``j`` of a beat holds bytes ``4j`` to ``4j+3``.

* Writes. A word lane whose four strobes are set is written. A lane with no
  strobe set is left alone. A lane with some but not all strobes set is not
  written, and the burst's response is SLVERR. A burst whose ``axi_wlast``
  does not fall on its last beat also gets SLVERR. ``axi_wready`` is high
  only for beats of a burst whose address was accepted at an earlier edge, so
  write data offered ahead of its address waits. ``axi_bvalid`` rises only when every
  written word of the burst is in its SRAM.
* Reads. The words of a beat that hold an active byte lane (by size and
  address) are read; the other words of the beat read as zero. ``axi_rresp``
  is OKAY.
* IDs are returned unchanged. One write burst and one read burst are served
  at a time, each in the order of acceptance, so responses return in order.
* Throughput. A DMA word is performed only in a bank-cycle that no slot
  request uses, so the schedule is never delayed. Each quadrant takes one
  DMA word per cycle. The rates that the port sustains are given under
  *Sustained rate* below.

An offered read beat or write response (``axi_rvalid`` or ``axi_bvalid``
high) holds its payload until it is accepted, including across an array
reset.

Sustained rate
~~~~~~~~~~~~~~

The AXI4 port moves at most one 16-byte beat a ``fabric_clk`` cycle in each
direction, so 16 bytes per ns is the ceiling for reads and for writes. The
array side is faster. The engine takes one beat an ``array_clk`` cycle into
its intake (22.4 bytes per ns), and reads and writes take turns there when
both have a beat ready. Each beat goes to the lane of its quadrant, which
sends one word a cycle to a bank that holds no DMA word. An INCR burst
sends beats ``2k`` and ``2k+1`` to one quadrant, to its lower and upper four
banks, and the next pair to the next quadrant.

A bank is free for its next DMA word 7 cycles after the lane sent it a write
word and 9 cycles after a read word (two registers to the bank, the held
word, the SRAM access, the result for a read, and the done pulse back to the
lane). At 16 bytes per ns every bank gets one word every 8 ns, or 11.2
cycles, so the banks keep up. A bank that slots use in every other cycle
delays a held word by at most one cycle, and the turnaround stays below 11.2
cycles. The rates below therefore hold both when the array leaves every bank
idle and when every bank is idle in at least every other cycle, which is the
busiest schedule that spreads its 16 accesses a cycle evenly over the 32
banks. A bank that slots use in every cycle keeps its held DMA word until the
schedule leaves it idle, and the burst waits with it.

Writes. The fabric side counts a beat in the 8-entry write FIFO from the
cycle after it is taken until it sees the engine's read pointer move. That is
at most four ``array_clk`` edges (2.9 ns) for the write pointer to cross and
the engine to take the beat, and three ``fabric_clk`` edges for the read
pointer to come back, so the count never reaches 8 while the engine takes a
beat every cycle. A burst that has the engine to itself is therefore never
held up. Once its first beat is taken, ``axi_wready`` stays high for each
following beat of the burst while ``axi_wvalid`` is high. The engine works on
one write burst at a time and starts the next only when every word of the
last one is in its SRAM. The beats of the next burst wait in the FIFO, and
``axi_wready`` falls when it is full. This costs 10 to 13 ns a burst (a
scratch program with 1- to 64-beat bursts), so a series of ``N``-beat bursts
moves ``16 N / (N + 14)`` bytes per ns or more.

Reads. The first beat of a burst is offered once its four words are back
from the banks and have crossed. The next beat of the same quadrant follows
four ``array_clk`` cycles (2.9 ns) behind it, so ``axi_rvalid`` can fall for
up to two ``fabric_clk`` cycles after the first beat, or after the second
when the burst starts on the upper half of a pair. Where slots use the banks
in every other cycle, it can fall for three cycles in all, still before the
third beat. From then on the engine
returns beats faster than the port takes them and the read FIFO stays ahead,
so each later beat follows in the next cycle while ``axi_rready`` is high.
Up to four read bursts are accepted at a time, besides one whose last beat
is offered on R, and the engine takes the next
read burst as soon as the last beat of the one before has entered its intake,
so a series of bursts of 8 beats or more keeps the rate of a single burst.
Shorter bursts are bound by the time from address to last beat, 22 to 28 ns,
over which four bursts are in flight (about 9.3 bytes per ns for 4-beat
bursts and 2.9 for 1-beat bursts in the same scratch program).

Reads and writes together. The intake takes a read beat and a write beat in
turns, so each direction gets at most 11.2 bytes per ns while both stream.
How close it comes depends on the quadrants that the two bursts reach at the
same time. At offsets of 2 to 5 beats modulo 8 beats (128 bytes) each gets
about 10 to 11 bytes per ns. When the addresses are 0 or 7 beats apart, both
send their pairs to the same lane at once, and each falls to about 6.3 to
6.7 bytes per ns (two 128-beat bursts in the scratch program). The table's
case is a 256-beat write beside a 96-beat read: the read is timed while the
write streams, and the write's figure includes its time alone after the read
has ended. Its floors hold at every offset from 0 to 7 beats (at least 10.2
and 6.2 bytes per ns in the scratch program).

The rates are taken from the first to the last beat of the direction, plus
one ``fabric_clk`` cycle, for INCR bursts of full 16-byte beats under a bank
map of zero, with ``axi_wvalid``, ``axi_bready`` and ``axi_rready`` held high
and both clocks at their specified periods.

.. list-table::
   :header-rows: 1

   * - Transfers
     - Write
     - Read
     - Rule within a burst
   * - One 256-beat burst, no other burst in the same or the other direction
     - 15.5 bytes per ns
     - 15.5 bytes per ns
     - Writes: no ``axi_wready`` low after the first beat while
       ``axi_wvalid`` is high. Reads: at most two cycles in all (three
       where slots use the banks in every other cycle) with ``axi_rvalid``
       low and ``axi_rready`` high, and none after the third beat.
   * - A series of 16-beat bursts in one direction
     - ``16 N / (N + 14)`` for ``N``-beat bursts, 8.53 for ``N = 16``
     - 15.0 bytes per ns
     - Reads as above.
   * - A 256-beat write and a 96-beat read offered together
     - 9.5 bytes per ns
     - 6.0 bytes per ns
     - None.

The bench run ``test=dma_rate`` checks every row in both bank situations and
fails below these figures.

AHB-Lite subordinate
--------------------

A 32-bit AHB-Lite subordinate on ``fabric_clk`` holds the configuration.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Description
   * - ``ahb_hsel``, ``ahb_haddr[12:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - Address and data phases
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - Transfer response

Only word transfers (``ahb_hsize = 2``) at word-aligned addresses are
served. Any other NONSEQ or SEQ transfer ends with a two-cycle ERROR response
and changes nothing. IDLE and BUSY transfers get a zero-wait OKAY. A served
transfer inserts wait states while it is carried to the array clock and
back; its data phase ends only after the array side has performed it.
Unmapped addresses read as zero and ignore writes, with OKAY.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - [31:8] ``0x4D4943``, [7:0] ``STREAMS_PER_SLOT``
   * - ``0x0010 + 4i`` (i = 0 to 4)
     - ``BANKMAPi``
     - RW
     - [7:0] row ``i`` of the bank map ``M``
   * - ``0x0030``
     - ``CONFLICT``
     - RW1C
     - [31:0] bit ``b`` is set when bank ``b`` saw a conflict; writing 1
       clears it. A conflict in the cycle of the clear leaves the bit set.
   * - ``0x0034``
     - ``CONFLICTCYCLE``
     - RO
     - From release 1.1. [31:0] the value of ``CYCLE`` in the fire cycle of
       the first conflict since the stamp was last armed
   * - ``0x0038``
     - ``CONFLICTFIRST``
     - RO
     - From release 1.1. [31:0] bit ``b`` is set when bank ``b`` conflicted
       in that fire cycle
   * - ``0x003C``
     - ``CYCLE``
     - RO
     - From release 1.1. [31:0] array-clock cycles since the array reset
       ended, wrapping at 2^32
   * - ``0x1000 + 0x100s + 0x40k``
     - stream ``k`` of slot ``s``
     -
     - the stream registers below, for ``k < S``

Stream registers, as offsets from the stream's base:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - ``0x00``
     - ``CTRL``
     - RW
     - [0] ``STORE`` (1 store, 0 load), [2:1] ``SIZE`` (0 byte, 1 halfword,
       2 word; 3 loads a word and reads back as 3), [3] ``SIGNED``. A write restarts the
       stream.
   * - ``0x04``
     - ``BASE``
     - RW
     - [14:0] start address in bytes
   * - ``0x08 + 4n`` (n = 0 to 3)
     - ``LASTn``
     - RW
     - [12:0] count of level ``n`` minus one
   * - ``0x18 + 4n`` (n = 0 to 3)
     - ``STEPn``
     - RW
     - [14:0] address step of level ``n``, modulo 32 KB
   * - ``0x28``
     - ``ADDR``
     - RO
     - [14:0] the address that the next fire uses

Bits outside the listed fields read as zero and ignore writes.

Every register is zero after an array reset, so a stream then loads byte 0 on
each fire. Writing ``CTRL`` sets ``ADDR = BASE`` and every index to 0. A
write to any other stream register changes only that field; ``ADDR`` and the
indices change only on a fire or a restart.

Conflict time stamp (release 1.1)
---------------------------------

Release 1.1 adds a cycle counter and a time stamp of the first conflict, so
that software can find the cycle in which a schedule first went wrong. In
release 1.0 the addresses ``0x0034`` to ``0x003C`` are unmapped and read as
zero with OKAY. Software tells the releases apart by reading ``CYCLE`` twice:
release 1.1 returns two different values, release 1.0 zero both times.

Cycles are numbered from the array reset. Edge ``n`` is the ``n``-th rising
edge of ``array_clk`` after ``array_rst_n`` rises, counted as in the reset
section below, and cycle ``c`` is the cycle that ends at edge ``c + 5``. A
fire sampled at edge ``e`` is in cycle ``e - 5``, so the first fire that is
taken after an array reset is in cycle 0. ``CYCLE`` holds the number of the
current cycle modulo 2^32. The three registers are zero after an array reset
and ignore writes. A fabric reset alone leaves them as they are, and the
counter keeps counting.

The stamp is armed by the array reset, and by a write to ``CONFLICT`` that
leaves no bit of ``CONFLICT`` set. While armed it waits for the first cycle
in which any bank conflicts. It then writes the number of that fire cycle to
``CONFLICTCYCLE`` and the banks that conflicted in it to ``CONFLICTFIRST``
(several bits where several banks conflicted in that cycle, in any
quadrants), and disarms. Further conflicts set only their ``CONFLICT`` bits
until the stamp is armed again. When a write arms the stamp, it also sets
``CONFLICTCYCLE`` and ``CONFLICTFIRST`` to zero, so ``CONFLICTFIRST = 0``
means that no conflict has come since. A write that leaves some bit set, such
as a partial clear or a clear that meets a conflict, changes nothing in the
three registers. A bank whose bit is still set cannot show a new conflict.

An AHB-Lite transfer is performed on the array side from edge ``S``, the
third ``array_clk`` edge after the ``fabric_clk`` edge that ends the first
cycle of its data phase (the fourth where the synchronizer's first stage
resolves late). Edges are numbered here as above, and cycle numbers follow.
The table gives each event as a fire's sampling edge ``e`` or a cycle.

.. list-table::
   :header-rows: 1

   * - Event
     - Timing
   * - A conflict's bank bit is set
     - At edge ``e + 5``, the same for every slot and bank
   * - A write to ``CONFLICT`` clears its bits
     - At edge ``S + 4``. A conflict fired at edge ``S - 1`` keeps its bit.
       Fires at ``S - 2`` and earlier are cleared, fires at ``S`` and later
       set their bits again.
   * - The write arms the stamp
     - At edge ``S + 6``, if no bit of ``CONFLICT`` is set after edge
       ``S + 4``
   * - The stamp captures a conflict
     - At edge ``e + 7``, for a fire at edge ``e`` while armed
   * - A read of ``CYCLE`` returns
     - The number of the cycle that ends at edge ``S + 1``, that is
       ``S - 4``
   * - A read of ``CONFLICT`` shows
     - Conflicts fired at edge ``S - 6`` and earlier, and not those fired at
       ``S - 5`` and later. Release 1.0 showed those fired at ``S - 5``
       too, so from release 1.1 a conflict reaches a read one cycle later.
   * - A read of ``CONFLICTCYCLE`` or ``CONFLICTFIRST`` shows
     - The stamp of a conflict fired at edge ``S - 7`` or earlier

For example, with the stamp armed, slots 0 and 1 fire on bank 9 and slots 2
and 3 on bank 20 at edge 105, and slot 4 and 5 on bank 9 again at edge 106.
``CONFLICTCYCLE`` becomes 100 and ``CONFLICTFIRST`` becomes ``0x00100200``
at edge 112. ``CONFLICT`` reads ``0x00100200`` too, and the fire at edge 106
changes neither register.

Writing ``0xFFFFFFFF`` to ``CONFLICT`` then clears both bits at edge
``S + 4``. If nothing conflicts at edge ``S - 1``, no bit is left and the
stamp is armed again at ``S + 6``. A conflict fired at ``S - 3`` would still
have been captured, at ``S + 4``, and is then erased with its bit. Writing
``0x00000200`` alone leaves bit 20 set: the stamp stays disarmed and its
registers keep 100 and ``0x00100200``.

``CYCLE`` and the stamp wrap together. A conflict fired in cycle 2^32 - 1 is
captured after the counter has wrapped, and ``CONFLICTCYCLE`` still reads
``0xFFFFFFFF``, because the stamp is taken modulo 2^32.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more slots on one bank in one cycle
     - Lowest slot wins; losing loads return zero, losing stores are dropped;
       ``CONFLICT`` bit set.
   * - A store and a load to one word in successive cycles
     - Performed in fire order: the later load sees the store.
   * - A slot access and a DMA word on one bank
     - The slot access is performed; the DMA word waits in the bank for a
       cycle that no slot request uses. Between a DMA access and schedule
       accesses to one word the order is free, except that a DMA read
       returns a slot store fired 12 or more ``array_clk`` cycles before its
       address is offered, and slot loads fired after a write's response see
       its words.
   * - A DMA read and a DMA write in flight to one word
     - The order is free: the read returns the old or the new word, unless
       the write's response was received before the read's address was
       offered, when it returns the new word.
   * - A configuration write to a stream while it fires
     - Fires sampled before the edge that samples the write's address phase
       use the old value; fires sampled after the edge that ends its data
       phase use the new value. Fires in between use either, the same for
       every field of the register.
   * - A read of ``ADDR`` while its stream fires
     - Returns the address at one edge between the read's address phase and
       the end of its data phase.
   * - A bank map write while accesses are in flight
     - The order is free; the map is changed only while the array is idle.
       Idle means that no slot fires from 14 ``array_clk`` cycles before the
       write's address phase until its data phase ends, and that no DMA
       burst is outstanding.
   * - A conflict in the cycles around a write to ``CONFLICT`` (release
       1.1)
     - A conflict fired at edge ``S - 1`` keeps its bit and keeps the stamp
       from arming; one fired at ``S`` or later is the first that an arming
       write can stamp; one fired at ``S - 2`` or earlier is cleared, and if
       the stamp captured it, arming sets the stamp to zero again.
   * - Two conflicts after the stamp is armed (release 1.1)
     - Only the earlier fire cycle is stamped. Banks that conflict in that
       same cycle are all in ``CONFLICTFIRST``; a later conflict sets only
       its ``CONFLICT`` bit.
   * - A read of ``CONFLICT``, ``CONFLICTCYCLE`` or ``CYCLE`` beside a
       conflict (release 1.1)
     - Reads see conflicts and the cycle count as the table in the time
       stamp section gives, counted from edge ``S`` of the read.
   * - A fabric reset while a write to ``CONFLICT`` is in flight (release
       1.1)
     - The write may or may not clear its bits, and may or may not arm the
       stamp. The counter and a captured stamp are not affected.
   * - AHB or AXI4 during a reset
     - See the reset section below.

Resets
------

Each reset is asserted asynchronously in its own clock domain and released
there through a two-flop synchronizer. The other domain sees it only through
a two-flop synchronizer of its own, so the logic that keeps running takes it
on its own clock edges, both when it asserts and when it releases. Inside the
block every
register that can take a fire, a DMA word or a configuration access is reset
from the last stage of the array reset pipeline, so no port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``array_rst_n`` alone
     - Streams, configuration registers, the bank map and the conflict log are
       cleared. From release 1.1 ``CYCLE`` restarts (cycle 0 ends at edge 5)
       and the stamp is cleared and armed, so a conflict in the first fire
       cycle that is taken is stamped as cycle 0. Loads due at the first three ``array_clk`` edges after the assertion
       still return with their data; later loads are dropped (no
       ``slot_rvalid``). Stores
       fired in the last 8 cycles before the assertion may or may not be
       written. SRAM contents are otherwise kept. The DMA engine and every
       DMA word held in a bank are cleared. An AHB transfer under way ends
       with ERROR, or with OKAY where its answer had already left the
       configuration registers; what it wrote is cleared by the reset either
       way. ``axi_awready`` and ``axi_arready`` fall within 4
       ``fabric_clk`` edges of the assertion, and a burst accepted in those
       edges is handled like any other accepted burst. Each accepted write
       burst has its remaining beats taken and discarded and gets SLVERR on
       B. Each accepted read burst is completed with zero data and SLVERR up
       to ``axi_rlast``, after the beats that had already reached the fabric
       side, which keep their data and OKAY. A beat or response already
       offered is held until it is accepted. Words of an interrupted write
       burst may or may not have been written.
   * - ``fabric_rst_n`` alone
     - The AXI4 and AHB-Lite front ends are cleared: ``axi_awready``,
       ``axi_wready``, ``axi_bvalid``, ``axi_arready`` and ``axi_rvalid`` are
       low from the assertion on. From the first ``fabric_clk`` edge after
       the assertion ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY,
       except that an ERROR response under way at the assertion takes its
       second cycle there, and a transfer offered while the reset is held
       ends with ERROR. Bursts in
       flight end when the array side takes the reset, on the third or fourth
       ``array_clk`` edge after the assertion: the DMA engine aborts them,
       drops its queues and collected results and cancels the DMA words held
       in banks. Words already written stay, and a word of such a burst that
       a bank writes before the engine is held may or may not have been
       written. Slot traffic and the configuration registers are not
       affected. An AHB write in flight may or may not have been performed.
       From release 1.1 ``CYCLE`` keeps counting and the stamp keeps its
       state.

Either reset also takes the link between the two domains down, in three
steps that each side takes on its own clock:

1. The array side holds the DMA engine and the configuration sequence, on
   the third ``array_clk`` edge after an array reset asserts, or once its
   synchronizer shows a fabric reset. The engine raises ``dma_cancel`` and
   drops its link-ready flag.
2. The fabric side clears its half of the crossing FIFOs and of the AHB-Lite
   handshake when its synchronizer shows the flag low. Until then it keeps
   that state as it is, and its front ends, held by their own reset or closed
   by an array reset seen through a synchronizer, move nothing across.
3. The array side clears its own half when its synchronizer shows that the
   fabric side has cleared, also while an array reset is still held.

A side therefore never reads the other's pointers or toggles while they are
being cleared. Once both resets are released and the array side has cleared,
the engine runs its clearing period of 7 ``array_clk`` cycles with
``dma_cancel`` still high, in which it ignores ``dma_done`` and
``dma_rvalid``. Only then does it raise the link-ready flag, and the fabric
side reopens when it sees the flag. At the minimum reset length
``dma_cancel`` is high for at least 12 cycles. Every ``dma_done`` or
``dma_rvalid`` pulse that a quadrant does not drop must reach the spine
within 11 cycles of ``dma_cancel`` rising at its port.

The minimum assertion of either reset is 4 cycles of the slower clock in the
mode (4 ns in functional mode, 16 ns in scan shift). The other domain's
synchronizer needs one cycle of its clock of it. The link's steps do not
depend on the length, because each waits for the step before it.

First legal access after a reset. Edges are counted from the first rising
edge of the clock that comes at least a setup time after the reset's
release.

.. list-table::
   :header-rows: 1

   * - Port
     - First access that is taken
   * - Slot fire
     - The fire sampled at ``array_clk`` edge 5 after ``array_rst_n`` rises.
       Fires sampled at edges 1 to 4 are ignored.
   * - AXI4 address
     - When ``axi_awready`` or ``axi_arready`` rises, at most 16
       ``fabric_clk`` edges after the later of the two releases in functional
       mode. Earlier offers wait.
   * - AHB-Lite transfer
     - A transfer whose address phase is sampled at ``fabric_clk`` edge 16
       or later after the later of the two releases is served. Transfers at
       edges 1 to 9 end with ERROR. At edges 10 to 15 a transfer is either
       served or ends with ERROR, depending on when the link-ready flag
       crosses, so a master must not rely on either answer there.

The AXI4 figure comes from the link release. After an array reset the
quadrants leave reset at ``array_clk`` edge 4. The array side clears its half
of the link at edge 5 and releases the engine at edge 6, and the clearing
period ends at edge 13, which is at most 9.3 ns after the release. The fabric
side's synchronizer passes the link-ready flag by ``fabric_clk`` edge 12, and
the ready outputs rise at edge 13 at the latest. After a fabric reset alone
the array side releases the engine 3 ``array_clk`` edges after the release at
the earliest, or once the fabric side has cleared if that comes later.

Quadrant ports
--------------

``mic_quad`` holds slots ``4q`` to ``4q+3`` and banks ``8q`` to ``8q+7`` of
quadrant ``q``, but is the same for all four copies and never needs its own
index. Local slot ``l`` is slot ``4q + l`` and local bank ``j`` is bank
``8q + j``. All ports are on ``clk``; every input is registered inside the
quadrant and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Array clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the last stage of the array reset pipeline
   * - ``slot_fire``, ``slot_stream``, ``slot_wdata``
     - in
     - 4, 4W, 128
     - The four slots' inputs as registered by the edge stations (E1)
   * - ``slot_rvalid``, ``slot_rdata``
     - out
     - 4, 128
     - Load results (E9), to the edge stations
   * - ``req_out_valid``
     - out
     - 16
     - Bit ``4l + q``: local slot ``l`` requests a bank of quadrant ``q``
       (E3)
   * - ``req_out_bank``, ``req_out_row``, ``req_out_write``,
       ``req_out_wdata``
     - out
     - 12, 32, 4, 128
     - Local slot ``l``'s request: bank within the quadrant, row, store flag,
       store data
   * - ``req_in_valid``
     - in
     - 16
     - Bit ``s``: slot ``s`` requests a bank of this quadrant (the spine
       wires valid bit ``q`` of each request to quadrant ``q``)
   * - ``req_in_bank``, ``req_in_row``, ``req_in_write``,
       ``req_in_wdata``
     - in
     - 48, 128, 16, 512
     - The requests of all 16 slots (registered at E4)
   * - ``bank_rdata``
     - out
     - 256
     - Word ``j``: local bank ``j``'s read word for the load that won it,
       zero otherwise (E7)
   * - ``bank_tag``
     - out
     - 128
     - Bits ``[16j+15:16j]``: one-hot slot of the load that won local bank
       ``j``, zero otherwise (E7)
   * - ``ret_rdata``
     - in
     - 128
     - Returned word of each local slot, the OR of both return-select halves
       (E8, through the spine's OR)
   * - ``dma_valid``, ``dma_bank``, ``dma_row``, ``dma_write``,
       ``dma_wdata``
     - in
     - 1, 3, 8, 1, 32
     - One DMA word for a local bank. The engine sends one only to a bank
       that holds none.
   * - ``dma_cancel``
     - in
     - 1
     - While high, banks drop their held DMA words and undelivered read
       results and report nothing.
   * - ``dma_done``
     - out
     - 8
     - Bit ``j`` pulses once for each DMA word that local bank ``j`` has
       finished: a write when performed, a read when its word is on
       ``dma_rdata``. The bank is then free.
   * - ``dma_rvalid``, ``dma_rbank``, ``dma_rdata``
     - out
     - 1, 3, 32
     - One DMA read word a cycle, with its local bank
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 11, 32
     - One configuration access, valid for one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid from ``CFG_READ_CYCLES`` (4) cycles after
       ``cfg_valid`` until the next read
   * - ``cfg_conflict``
     - out
     - 8
     - The conflict bits of the local banks
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan enable and the four chains

Quadrant configuration map (``cfg_addr``, bytes): ``0x100l + 0x40k + offset``
for stream ``k`` of local slot ``l``, with the stream offsets above;
``0x400 + 4i`` for ``BANKMAPi`` (write only; each quadrant keeps its own
copy); ``0x430`` for the local conflict bits (write 1 to clear, bits 7:0).
The spine decodes AHB addresses ``0x1000`` to ``0x1FFF`` into quadrant
``(addr >> 10) & 3`` and local address ``addr[9:0]``.

Scan
----

``scan_en`` selects shift in every scan flop and opens every clock gate. The
block has 19 chains: ``scan_in[4q+i]`` to ``scan_out[4q+i]`` is chain ``i``
of quadrant ``q``; chains 16 and 17 hold the spine's array-clock registers and
chain 18 its fabric-clock registers. Synchronizer flops, the five AXI4
handshake flops that the fabric reset clears asynchronously (``axi_awready``,
``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``) and SRAMs
are not in any chain. In functional mode ``scan_en`` is low and the scan outputs are
not used.
