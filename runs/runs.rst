==========================================
Charge Spreader Runs
==========================================

.. sectnum::

Table of Runs
=============

Every flow run that decided something is listed below, with the stage it reached. Timing is at the SS corner with 5% derates and 27 ps of setup uncertainty, on ideal clocks and placement parasitics up to detailed placement, and on the built trees from the clock tree stage on (hold at FF). R5, R6 and R7 give sign-off's figures on extracted parasitics, with hold at its worst corner (FF). Mode ``flow`` leaves ``scan_en`` free, so it also times the shift paths at 889 ps.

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

   * - R4
     - a5cccc7
     - clock tree
     - flow
     - +10.1
     - 0
     - +13.4
     - 109,138
     - 13,263
   * - R5
     - a5cccc7
     - routed, sign-off
     - func
     - +38.4
     - 0
     - +2.2
     - 109,545
     - 13,294
   * - R6
     - de5b05d
     - clock tree
     - flow
     - +10.0
     - 0
     - +14.1
     - 98,113
     - n/a
   * - R6
     - de5b05d
     - routed, sign-off
     - func
     - -0.79
     - -0.79
     - +4.4
     - 98,388
     - 12,426
   * - R7
     - c194ecc
     - ECO stage, sign-off
     - func
     - +30.2
     - 0
     - +4.4
     - 98,388
     - 12,426
   * - R9 (F1)
     - 4c95190
     - global route
     - flow
     - n/a
     - n/a
     - n/a
     - 96,533
     - n/a
   * - R10
     - efea814
     - clock tree
     - flow
     - +11.9
     - 0
     - +11.6
     - 96,012
     - n/a
   * - R10
     - f710306
     - ECO stage, sign-off
     - func
     - +30.6
     - 0
     - +2.2
     - 96,194
     - 12,171
   * - R11 (T2)
     - a7d1151
     - ECO trial, routed
     - func
     - +30.6
     - 0
     - -0.1
     - 96,230
     - n/a
   * - R13
     - ee9a77b
     - REVISION ECO, sign-off
     - func
     - +30.6
     - 0
     - +2.7
     - 96,203
     - 12,172
   * - R14
     - 7786447
     - REVISION ECO, sign-off
     - func
     - +30.6
     - 0
     - +2.7
     - 96,203
     - 12,172

Cells are synthesized cells at global placement and placed cells (taps excluded) after detailed placement and later stages. R2 was an intermediate netlist whose counts were not kept. R9's F1 is the tree trial with the flow's own tree stage (cells after that stage, on R7's placed database), whose timing after global routing was not measured. R10's worst hold is at SS (+5.2 ps at FF). R11's T2 is the ECO stage's placement and routing path on R10's ``6_final`` with its swaps off (36 hold buffers), timed by the stage on its own extraction; its database is not released. R12 rehearsed release 1.2 on R10's database and was cut off before its verdict, so it has no row. R13's and R14's cells are placed cells of ``8_revision``; their worst hold is at SS (+5.2 ps at FF).

Records
=======

The records of the runs are:

* ``r1_first_synthesis.rst``: the first synthesis and placement at LANES = 8, and the choice of LANES.
* ``r3_placed_timing.rst``: the pipelined front end and the delay-mapped netlist at 889 ps, with the density map and the layout picture.
* ``r4_clock_tree.rst``: the clock tree's buffers, the banks' clocks, the balance of ``clk_reg`` and the hold repair of the scan links.
* ``r5_first_signoff.rst``: routing and the first full sign-off run, with the layout picture and its misses. Its figures are in ``signoff.csv``.
* ``r6_closure.rst``: the closure run, with clock gates on one level, the planned ``scan_en`` tree, chains ordered by clock arrival, the tree, routing and the full sign-off of the finished database.
* ``r7_release.rst``: the run of release 1.0: ``make signoff`` from a fresh clone, the ECO stage's threshold swaps, SIGNOFF PASS, the hand-off views and their read-back. ``signoff.csv`` holds its figures.
* ``r8_baseline.rst``: release 1.0's database split by cause (power at full load and idle, leakage, units, hold buffers by class and branch pair, gated branches), the baseline of release 1.1.
* ``r8_ir_drop.rst``: the flow's and sign-off's static IR drop on release 1.0's database, traced factor by factor.
* ``r9_tree_trials.rst``: the tree trials on release 1.0's placed database that chose release 1.1's tree stage (downsized buffers, balanced gated branches, delay-cell hold repair).
* ``r10_release.rst``: the run of release 1.1: ``make signoff`` from a fresh clone, its figures beside release 1.0's by cause, the hand-off views and what was missed. ``signoff.csv`` holds its figures.
* ``r11_eco_route.rst``: why the ECO stage's detailed routing did not converge in R10 (every net with a non-default rule was rerouted), and the fix, routed to zero violations on R10's case.
* ``r12_revision_rehearsal.rst``: the rehearsal of release 1.2's ``make signoff`` on R10's database, cut off by a machine stop before its verdict.
* ``r13_release.rst``: the run of release 1.2: ``make signoff`` from a fresh clone, release 1.1's database rebuilt with R10's sums, the REVISION ECO, its frozen figures, timing beside R10 and the hand-off views. ``signoff.csv`` holds its figures (rows ``csu_revision``).
* ``r14_release.rst``: the run of release 1.2 on commit 7786447, after REVISION bits 23:16 were made to follow LANES: the unchanged netlist at LANES = 4, the bench at LANES = 4 and 8 with its fault cases, and sign-off with R13's figures.
