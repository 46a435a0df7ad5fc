==========================================
R3: Placed Timing at 889 ps
==========================================

.. sectnum::

Cause and Fix
=============

Runs R1 and R2 missed the period at global placement by 315 ps and 193 ps. Two causes were found in the worst paths. The index unit formed each B-spline weight from the cubic products and the division by six in one stage, and ABC's speed script mapped the adders of the lanes and the transform into long chains of complex gates. The front end was split into more stages where the paths ran long (index, transform, weights, wrap and lanes, commit 88fb382), and synthesis now uses ABC's delay script (``ABC_AREA = 1`` in ``flow/config.mk``), which met the period where the speed script missed by 193 ps, for about 23% more cell area. The bench passes all twelve runs on the pipelined RTL.

The choice of ABC script was judged on one netlist of the pipelined RTL at global placement, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ABC script
     - Std-cell area (um2)
     - WNS (ps)
     - TNS (ns)
   * - speed (``ABC_AREA = 0``)
     - 8,580
     - -193
     - -29.3
   * - delay (``ABC_AREA = 1``)
     - 10,522
     - +23
     - 0

Figures
=======

The run was ``make place VARIANT=main`` on commit 88fb382, with constraints and flow of commit 8300d45. The following table compares it with R1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - R1
     - R3
   * - LANES
     - 8
     - 4
   * - synthesized cells
     - 75,508
     - 92,969
   * - placed cells (taps excluded)
     - n/a
     - 92,999
   * - standard-cell area after placement (um2)
     - n/a
     - 11,829
   * - core (um)
     - n/a
     - 195.7 x 151.2
   * - utilization at the floorplan
     - n/a
     - 46.8%
   * - WNS at global placement, mode flow (ps)
     - -315
     - -5.6
   * - WNS after detailed placement, mode flow (ps)
     - n/a
     - -1.9
   * - WNS after detailed placement, mode func (ps)
     - n/a
     - +62.9
   * - hold slack, mode func (ps)
     - n/a
     - +11.4
   * - SLVT cells
     - n/a
     - 0

The worst path of mode ``flow`` after detailed placement starts at ``scan_en`` and ends at the scan enable of a slice flop. It is a shift path timed at the functional period, because the flow's constraints leave ``scan_en`` free; sign-off times it at 10 ns in mode ``shift``. In mode ``func`` the worst paths of each group are::

    Startpoint: u_front/u_weights/lane_wxy[57]$_DFF_P_
    Endpoint: u_front/u_lane[3].u_lane/piece[39]$_DFF_P_
    Path Group: clk
                              62.9   slack (MET)
    Startpoint: u_core_reset_sync/second_stage$_DFF_P_
    Endpoint: u_regs/staged_h22[0]$_SDFFE_PP0P_
    Path Group: clk_reg
                             134.6   slack (MET)

The placed cell count is 92,999, almost twice the planned 50,000, and the standard-cell area is 60% over the plan's 7,400 um2. The count stays under the specification's ceiling of 100,000 cells. The delay script and the extra pipeline stages account for most of the growth.

Floorplan
=========

The early sign-off (``signoff run --early`` on the placed database) passed lock, placement, exceptions, constrained and sdc in both modes. The floorplan check passed all 89 items, including utilization, aspect ratio, bank rows and orientation, pin sides and ranges, routing layers, scan flops and clock gate test enables.

The density map (``images/placed_density.png``) shows the standard cells between 50% and 65% of the free area across the centre band, with no hot spot beside the banks. The lanes sit between 0.42 and 0.90 of the core width, further east than the plan's 0.28 to 0.55, next to the crossbar and the slices that they feed. The index and transform units fill the west third as planned, and the readout sits at 0.75 W. No region guide was added, since timing met without one. The eight accumulate slices (1,640 um2 with their gates) do not fit the 15 um channels between the banks of each pair, where about 410 um2 per pair is free after the halos, so they spill into the centre band next to their banks. The channel width of the plan or its wording has to change before RTL freeze.

.. image:: images/placed_placement.png

Not Run
=======

Clock tree synthesis, routing, the fast corner, extracted parasitics, power, IR drop and the scan chains (flops are swapped to scan flops but not yet stitched) were not run. The hold figure above rests on ideal clocks.
