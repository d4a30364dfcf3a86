Cattail-MIC
===========

Cattail-MIC is the memory-interface column of a CGRA tile: sixteen slots, 32
SRAM banks, an AXI4 port for DMA and an AHB-Lite port for configuration, in
ASAP7 at 1.4 GHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   dft
   own_checks
   releases
   ci
