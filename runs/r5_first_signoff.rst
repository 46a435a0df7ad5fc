==========================================
R5: Routed Design and First Full Sign-off
==========================================

.. sectnum::

Run
===

``make final VARIANT=main`` took the tree database of R4 (commit a5cccc7; the later commits up to the run, 34cd134 and f604e40, changed no input of a flow stage) through global routing with repair, detailed routing, fill and GDS. ``make signoff-full`` then ran every check of ``signoff run signoff/csu.toml`` on the final database and GDS, in modes ``func`` and ``shift`` at SS, TT and FF, and recorded ``runs/signoff.csv``. The verdict was SIGNOFF FAIL with 26 checks passed and two failed (``clocks`` and ``electrical``). Every failed item stands in ``signoff/pending``.

.. image:: images/routed_layout.png

The picture shows the routed design, with the fill cells in grey. The banks stand in the north and south rows, the front end fills the west and the slices and the readout the east half of the centre band.

Routing
=======

Global routing had no overflow on any layer. Its repair on global-route parasitics fixed 167 setup endpoints (31 buffers, 236 cells swapped to SLVT) and inserted 376 more hold buffers. Detailed routing on eight threads took 1 h 56 min and 29 GB (2 h 12 min with its set-up), and reached zero violations in the seventh iteration, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Iteration
     - Violations after it
     - Time (min)
   * - pin access
     - n/a
     - 14
   * - 0
     - 16,507
     - 38
   * - 1
     - 1,420
     - 41
   * - 2
     - 740
     - 19
   * - 3
     - 27
     - 9
   * - 4 and 5
     - 2
     - 1
   * - 6
     - 0
     - 8

The congestion report of global routing gave these uses: M2 36%, M3 28%, M4 13%, M5 4%, M6 4% and M7 0.2%. Wire length after detailed routing is 393,873 um, with 933,572 vias.

Sign-off Figures
================

The following table gives the main figures of the run.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +38.4 / +167.5 / +229.6 ps
   * - hold slack, func, SS / TT / FF
     - +12.3 / +10.2 / +2.2 ps
   * - setup slack, shift, SS
     - +309.2 ps
   * - ``clk`` mean insertion, SS / FF
     - 433.2 / 259.8 ps
   * - ``clk`` skew (sign-off figure)
     - 132.7 ps
   * - port-register skew, worst
     - 68.0 ps (window 44.45 ps)
   * - clock pin slew at TT, worst
     - 93.4 ps (limit 60 ps)
   * - placed cells, standard-cell area
     - 109,545, 13,294 um2
   * - utilization after routing
     - 53.0%
   * - power of the sustained workload
     - 48.35 mW (13.10 mW of banks)
   * - power of the idle run
     - 14.57 mW (13.03 mW of banks)
   * - standard-cell idle over sustained power
     - 4.37%
   * - static IR drop
     - 1.67% (11.7 mV)
   * - DRC, LVS, routing
     - no violation, no open or short

The idle figure comes from ``make power-idle``, which runs the same power analysis on the idle run, and the ratio from ``make power-ratio``. The banks' power is the 1.5 mW per bank of the specification plus the leakage of the kit's view, so power and drop are estimates. The deck ran on 68 of 336 windows of the die, and 28,710 markers of rules that stock blocks break too were not judged.

``make clock-report`` on the final database gives the banks 21.6 to 29.9 ps ahead of their slice's flops at SS (17.9 to 25.3 ps at FF), ``clk_reg`` 13.0 ps after the mean of ``clk`` at SS, and an SLVT share of 0.59%. ``make scan-shift`` passed all 16 chains of the final netlist.

Worst Paths
===========

The worst setup path at SS in mode ``func`` runs from the index unit's charge weight through the charge lane's first product stage. Its launch clock passes two levels of clock gates (the front end's and a synthesized register gate) and the tree builder's delay buffers, 456 ps in all. The following lines are from the sign-off's ``timing/func/SS/setup.rpt``.

::

  Startpoint: u_front/u_index/charge_weight[2]$_DFF_P_
  Endpoint: u_front/u_index/u_charge_lane/piece[68]$_DFF_P_
                                          1.1951   data arrival time
                               -0.0270    1.2200   clock uncertainty
                                0.0377    1.2577   clock reconvergence pessimism
                                          1.2335   data required time
                                          0.0384   slack (MET)

The worst hold path at FF is a scan link from a slice register to the control unit's timestep counter, which stitching by location placed next to each other in one chain. The following lines are from ``timing/func/FF/hold.rpt``.

::

  Startpoint: u_slice[4].u_acc_slice/a2_value[10]$_DFF_P_
  Endpoint: u_ctrl/timestep_count[5]$_SDFFE_PP0P_
                                          0.3094   data arrival time
                                          0.3073   data required time
                                          0.0021   slack (MET)

Misses
======

* ``clocks``: port-register skew of 68.0 ps at SS (32 of 653 registers) and 46.3 ps at TT (one register), all in the readout's ``mesh_data`` output stage. Its branch sits below two levels of clock gates and arrives early. The stage needs its own delay on the branch, or the tree builder's clusters need to follow the gates.
* ``clocks``: two clock pins of ``u_readout/high_data[0][229]`` reach 93.4 ps of slew at TT.
* ``electrical``: up to 339 ps of slew against 320 ps on 34 scan enable pins at SS. The ``scan_en`` tree was repaired on global-route parasitics and came out slower after detailed routing.

All three can be mended by an ECO on the routed database (buffer or resize, then incremental routing), which this run did not attempt.

Not Checked
===========

The hand-off views (``make handoff``) were not written. The slack figures are sign-off's, and the flow's own final report was not compared with them.
