Hand-off views, first run
=========================

Run ``handoff-1`` is ``make handoff`` at commit 3cbc6f4 on 2 threads, on copies of two builds. The quadrant's
inputs are the final database and DEF of ``quad-final-19`` and the parasitics of its whole sign-off run
``quad-signoff-6``. The top's inputs are the final database and DEF built at commit b123275 that the whole
run ``top-signoff-8`` read, and that run's parasitics. ``top-signoff-8`` was stopped after its lvs check, so
the top's SPEF comes from a run that did not finish, although its extraction step had ended. The MANIFEST of
each level gives the sha256 of every input (``final.odb`` f0b0fa28 at the top, e542d660 at the quadrant).

Cause and fix
-------------

The new GDS check reads the file's records directly. The first ``make handoff`` stopped on the top's GDS, and
the check, run by hand on the flow's own GDS, fails there in the same way:

::

  gds build/cattail_mic/final.gds: 325 cells, 3924362 references, top cattail_mic
  FAIL gds: 1 referenced cells not defined: fakeram7_256x32
  FAIL gds: 1 cells differ from build/mic_quad/final.gds: mic_quad

The SRAM has no layout in the kit, and the layout reader keeps such a master as a ghost cell, which the
writer leaves out. Both levels' files therefore referenced ``fakeram7_256x32`` without defining it. The
stream now takes ``--define-black-boxes``, which writes it as an empty cell, and the hand-off uses it. The
flow's own GDS is left as it was, because sign-off's runs on record read it in that form.

The top's ``mic_quad`` cell held every shape and instance of the quadrant twice (2,222,566 elements against
1,111,283 in the quadrant's own file). The reader had already filled the quadrant's placeholder from its
GDS, and the stream then copied the same content into it again. The stream now copies only into a
placeholder that is still empty (commit 5746d81), and the top's GDS comes out at 295 MB in place of 354 MB.
Sign-off's lvs traces the top's GDS only to the quadrant's pins, so it could not see this. ``make top-gds``
must be run again for the flow's own file.

Result
------

Both levels pass every check of ``make handoff`` (15 views each), and ``make handoff-bad`` sees each check
fail on its broken copy. The GDS check gives:

::

  gds build/handoff/work/mic_quad/layout.gds: 208 cells, 702312 references, top mic_quad
  empty stubs: fakeram7_256x32
  gds build/handoff/work/cattail_mic/layout.gds: 326 cells, 3222050 references, top cattail_mic
  empty stubs: fakeram7_256x32

Every loaded net of each model had parasitics. The arcs of the block's model at SS in functional mode
(``liberty.rpt``, pins with arcs over pins, and arcs of each kind):

.. list-table::
   :header-rows: 1

   * - Group
     - Pins with arcs
     - Setup
     - Hold
     - Output
   * - ``slot_``
     - 1,088 of 1,088
     - 560
     - 560
     - 1,056
   * - ``axi_``
     - 360 of 360
     - 214
     - 214
     - 292
   * - ``ahb_``
     - 86 of 87 (``ahb_htrans[0]`` has none)
     - 52
     - 52
     - 68
   * - ``scan_`` (shift mode)
     - 38 of 39 (``scan_en`` has none)
     - 19
     - 19
     - 38

The quadrant's models carry arcs on every pin of ``slot_``, ``req_in_``, ``req_out_``, ``bank_``, ``ret_``,
``dma_`` and ``rst_n``, and on 66 of the 85 ``cfg_`` pins. ``cfg_addr[1:0]`` and the upper bits of
``cfg_wdata`` have none.

Run ``handoff-2`` at commit 0a30b58 added the read-back of the stamped views and wrote the same views again,
with the new commit in their headers, in 38 s, since only the stamping and the read-back ran:

::

  handoff: mic_quad read back, 6 models, 291293 instances linked
  handoff: cattail_mic read back, 6 models, 1468319 instances linked

``make handoff-bad`` then saw all ten of its broken copies fail, in 73 s.

On 2 threads the quadrant's views took 2 min 17 s. At the top, each model took 61 to 75 s and at most
1.5 GB, the GDS stream 4 min 42 s and its check 63 s.

Not checked
-----------

The hand-off GDS was not taken through DRC or LVS, since sign-off reads the flow's GDS. The models' arcs were
not compared with the flat timing of ``own-timing`` nor read against the port budgets. The block's model at
SS gives ``array_clk`` a clock tree path of 292.6 ps (minimum) to 437.3 ps (maximum), rising at the smallest
input slew, where the flat timing of ``own-clock`` clocks the registers between 428.0 and 467.9 ps. The
minimum was not traced. It may come from sinks that ``own-clock`` leaves out (SRAMs, clock gates) or from the
early derate, and a chip team that balances its tree to the model should read it with that in mind. Why ``ahb_htrans[0]`` and the ``cfg_`` bits have no arcs was not traced in the netlist.
