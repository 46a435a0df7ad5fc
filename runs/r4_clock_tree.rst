==========================================
R4: Clock Trees
==========================================

.. sectnum::

Buffer Choice
=============

The trees were first built on the placed database of R3 with ``scripts/cts_trial.tcl``, at SS with placement parasitics, clock wires estimated on M5 and no repair. The bank clock pins were taken off, as in the flow. Each trial used one buffer list, and the following table gives the insertion delay over the register clock pins.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Buffers
     - clk mean (ps)
     - clk min (ps)
     - clk max (ps)
     - clk_reg mean (ps)
     - clk_reg spread (ps)
     - Buffers used
   * - stock (BUFx24)
     - 497
     - 440
     - 559
     - 223
     - 39
     - 1,017
   * - BUFx12
     - 477
     - 415
     - 536
     - 210
     - 34
     - 1,258
   * - BUFx8 and BUFx12
     - 491
     - 426
     - 578
     - 219
     - 42
     - 1,431
   * - BUFx4
     - 619
     - 481
     - 730
     - 260
     - 46
     - 1,770

BUFx12 gave the shortest insertion, so ``CTS_BUF_LIST`` names it. The option ``-balance_levels`` changed nothing, and sink clusters of 30 within 40 um saved 400 buffers but stretched the latest sink to 558 ps. The spread of about 120 ps on ``clk`` comes from the clock gates. The front end, the readout and the slices gate their own branches, and the readout has a second level of gates, which the tree builder balances against the free branches with delay buffers (99 in each trial).

Banks
=====

The banks' clock pins load 25 fF each, which is twice a flop row's share. Hung on the slice gate's output (ICGx1) they arrived 150 to 200 ps after the slice's flops, and hung on the first net of the slice's branch, 12 to 45 ps before them. ``flow/cts_post.tcl`` therefore gives each bank a copy of its slice's gate in the four-drive ICG, on the same clock, enable and test enable, placed beside the bank's pins. The copy brings the bank 25 to 34 ps ahead of the mean of the slice's flops at SS (19 to 27 ps at FF), not the planned 50 ps. The slice's branch below its gate is only two buffer levels deep, so no point of the gated clock is 50 ps ahead of the flops, and the bank's input hold is left to hold repair.

Tree Stage
==========

``make cts`` on commit a5cccc7 built the trees with BUFx12, hung the banks, put 11 BUFx4 at the root of ``clk_reg`` to bring its mean insertion to that of ``clk`` (from 206 ps to 471 ps against 467 ps), read the constraints again against the built trees and repaired setup at SS and hold at FF with margins of 10 ps and 15 ps. The following table gives the figures of ``scripts/clock_report.tcl`` on the resulting database (placement parasitics).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - SS
     - FF
   * - ``clk`` insertion min / mean / max (ps)
     - 398.5 / 466.6 / 526.4
     - 241.0 / 277.6 / 313.0
   * - ``clk`` skew (ps)
     - 127.9
     - 72.0
   * - ``clk_reg`` insertion min / mean / max (ps)
     - 464.7 / 474.3 / 489.1
     - 279.2 / 285.0 / 293.7
   * - ``clk_reg`` mean minus ``clk`` mean (ps)
     - +7.7
     - +7.4
   * - bank lead over its slice's flops (ps)
     - 25.0 to 33.9
     - 19.3 to 26.9
   * - SLVT share
     - 0.39% (431 of 109,138 cells)
     - same

Setup repair mended 68 endpoints with 29 buffers. Hold repair found 6,492 endpoints under the margin, nearly all scan inputs (SI), with a worst of -103 ps, and inserted 13,635 hold buffers. The chains were stitched by location only, so neighbouring flops of a chain often sit on different gated branches, whose insertion differs by up to 128 ps. The worst slack after repair was +10.1 ps for setup and +13.4 ps for hold (flow's mode, both corners, placement parasitics).

Scan Order
==========

A second run took the same floorplan through placement and the tree stage with ``CSU_SCAN_ORDER = clock``, which strings the flops of each clock net together before cutting the chains, so that a link changes branch only where one gate's flops end. The following table compares it with the stitching by location (SS, placement parasitics).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - location
     - clock
   * - hold endpoints under the margin after the tree
     - 6,492
     - 3,677
   * - hold buffers inserted
     - 13,635
     - 4,372
   * - standard cells after the tree stage
     - 109,138
     - 101,250
   * - ``clk`` mean insertion and skew (ps)
     - 466.6 and 127.9
     - 441.8 and 129.7
   * - worst setup and hold slack after repair (ps)
     - +10.1 and +13.4
     - +10.5 and +12.7

The routed run R5 used the order by location, because it was already in detailed routing when this result came. The order by clock is the option for the next run.

Open Items
==========

* Clock skew of ``clk`` is 128 ps at SS. The gated branches of the front end, the readout (two levels of gates) and the slices are balanced against the free branches with delay buffers only.
* The readout's ``mesh_data`` output registers are clocked early, and 32 of them lie outside sign-off's port-register window after routing (run R5).
* 13,635 hold buffers for the scan links, where the order by clock needs 4,372.
