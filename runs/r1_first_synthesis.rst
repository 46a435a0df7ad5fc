==========================================
R1: First Synthesis and the Choice of LANES
==========================================

.. sectnum::

Result
======

The first full synthesis ran at LANES = 8 on commit 96544b3 with the flow's own synthesis script (LVT first, no adder map, ABC's speed script). It gave 75,508 cells and 12,064 um2 including the eight banks (2,201 um2), against the 42,000 cells and 7,400 um2 of standard cells that the plan estimated. The largest parts are given in the following table, from ``synth_stat.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Area (um2)
   * - lanes (8)
     - 26,200
     - 3,139
   * - index
     - 8,673
     - 1,020
   * - accumulate slices (8, without banks)
     - 8,456
     - 1,285
   * - whole block
     - 75,508
     - 12,064

Global placement of that netlist missed the 889 ps period by 315 ps (TNS -84,665 ps). The worst path ran inside the index unit, from the cubic term ``spline_v3`` through the division by six into ``weight0``, about 30 cells deep::

    Startpoint: u_front/u_index/spline_v3[1]$_DFF_P_
    Endpoint: u_front/u_index/weight0[10]$_DFF_P_
    1140.5   data arrival time
     825.2   data required time

Decision
========

The plan sets LANES to the legal value nearest the planned size once the cells are counted. With about 13,000 cells in four of the eight lanes, LANES = 4 lies nearer to the planned 50,000 placed cells than LANES = 8, and the requirements accept 4 to 8 grid updates per cycle. The top's default is now LANES = 4 (commit c041b31), so the block takes one atom every 16 cycles at 4 updates per cycle. The bench measures exactly that (``FIGURE cycles_per_atom 16``, ``FIGURE updates_per_cycle 4``), which meets the goal of 64 update slots per atom. The Python vectors were written again with LANES = 4 conflict counts.

What was not settled here
=========================

The index path was left to the RTL pipelining of run R3. Cell counts at LANES = 4 with the final synthesis settings are in that record.
