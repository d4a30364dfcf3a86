Runs
====

One row for each run that decided something. Times are at SS. Figures that rest on a quadrant abstract or
on the SRAM's typical-only model are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - top-trial-1
     - cattail_mic
     - clock trees
     - -2043
     - -3540995
     - -1883
     - not reached
     - not run
     - 9216
     - `cattail_mic_first_trial.rst`_
   * - top-trial-2
     - cattail_mic
     - global route, first pass
     - -48.4
     - -351.3
     - -70.6 (placed)
     - 0
     - not run
     - 10390
     - `cattail_mic_first_trial.rst`_
   * - top-trial-2r
     - cattail_mic
     - global route, one setup repair
     - +30.2
     - 0
     - -72.9
     - 0
     - not run
     - 10390
     - `cattail_mic_first_trial.rst`_

.. _cattail_mic_first_trial.rst: cattail_mic_first_trial.rst
