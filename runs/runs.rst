==========================================
Charge Spreader Runs
==========================================

.. sectnum::

Table of Runs
=============

Every flow run that decided something is listed below, with the stage it reached. Timing is at the SS corner with 5% derates and 27 ps of setup uncertainty, on ideal clocks and placement parasitics. Mode ``flow`` leaves ``scan_en`` free, so it also times the shift paths at 889 ps. No run has reached global routing yet, so overflow and DRC counts are not available.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 12 11 11 10 10 10

   * - Run
     - Commit
     - Stage
     - Mode
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Std area (um2)
   * - R1
     - 96544b3
     - global place
     - flow
     - -315
     - -84,665
     - 11
     - 75,508
     - 9,862
   * - R2
     - c041b31
     - global place
     - flow
     - -193
     - -29,302
     - 11
     - n/a
     - n/a
   * - R3
     - 88fb382
     - global place
     - flow
     - -5.6
     - -188
     - n/a
     - 92,969
     - 11,226
   * - R3
     - 88fb382
     - detailed place
     - flow
     - -1.9
     - -24.6
     - 11.4
     - 92,999
     - 11,829
   * - R3
     - 88fb382
     - detailed place
     - func
     - +62.9
     - 0
     - +11.4
     - 92,999
     - 11,829

Cells are synthesized cells at global placement and placed cells (taps excluded) after detailed placement. R2 was an intermediate netlist whose counts were not kept.

Records
=======

The records of the runs are:

* ``r1_first_synthesis.rst``: the first synthesis and placement at LANES = 8, and the choice of LANES.
* ``r3_placed_timing.rst``: the pipelined front end and the delay-mapped netlist at 889 ps, with the density map and the layout picture.
