==========================================
R6: Closure Run
==========================================

.. sectnum::

Run
===

R6 took the frozen RTL through the whole flow again, from synthesis to the ECO stage, with the changes that the misses of R5 called for. The stages up to detailed routing and the finish stage ran with the flow inputs of commit de5b05d, and the ECO stage with its script of commit 9295339. Placement, the tree stage and global routing were judged before detailed routing started, and the tree stage was run three times on one placed database. Every figure below names the database it was measured on. Timing up to global routing is the flow's own, at SS for setup and FF for hold, with both corners loaded.

Clock Gates and Tree
====================

Synthesis put 65 register-enable gates below the units' own gates, so the readout and parts of the front end sat two gate levels deep, and the tree builder balanced them against one-level branches with delay buffers. ``flow/gate_flatten.tcl`` now moves each inner gate onto the root clock at the floorplan, with the AND of both enables, so every gated branch starts at the same level. Both latches of a nested pair are transparent while the clock is low, so the gated clock is unchanged, and the sign-off's equivalence check proves gates as enables. ``flow/cts_pre.tcl`` also moves each of the 87 gates to the centroid of its registers (22.5 um on average). Clock wires are routed on M4 to M7 (the platform's clock layers) and estimated on M5.

Two trials with ``scripts/cts_trial.tcl`` on the placed database (SS, placement parasitics, no repair) then compared the stock leaf clusters with clusters of at most 20 sinks within 25 um:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Leaf clusters
     - ``clk`` mean / min / max (ps)
     - Worst clock pin slew (ps)
     - Tree buffers
   * - stock
     - 308.7 / 276.3 / 348.5
     - 84.3
     - 1,170
   * - 20 sinks, 25 um
     - 309.1 / 274.9 / 355.6
     - 33.5
     - 915

With the stock clusters a readout output register (``mesh_data[50]``) sat 53 um from its leaf buffer, 36 ps early and at 77 ps of slew at TT. That is the same kind of leaf net that missed the clock pin slew in R5. ``flow/clock_route.mk`` now sets the smaller clusters.

The following table compares the tree stage's database with R4's (``make clock-report``, placement parasitics).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R4
     - R6
   * - ``clk`` mean insertion at SS (ps)
     - 466.6
     - 311.9
   * - ``clk`` skew at SS / FF (ps)
     - 127.9 / 72.0
     - 75.5 / 44.4
   * - ``clk_reg`` mean minus ``clk`` mean at SS (ps)
     - +7.7
     - -10.2
   * - branch means at SS (ps)
     - n/a
     - 284.9 to 356.6 over 88 branches
   * - port registers against the mean at SS (ps)
     - n/a
     - -14.0 to +31.8 (750 registers)
   * - worst clock pin slew at SS (ps)
     - n/a
     - 33.3
   * - bank lead over its slice's flops at SS (ps)
     - 25.0 to 33.9
     - 19.5 to 27.6

What limits the insertion now is the depth of the front end's small gated branches (eight registers each, up to 357 ps), which the tree builder reaches through the same root tree as the large branches. The banks' lead stays under the planned 50 ps, because a slice's branch below its gate is only two buffer levels deep.

Scan Order and Hold Buffers
===========================

The chains are stitched by clock net after global placement (``CSU_SCAN_ORDER = clock``), and ``flow/scan_reorder.tcl`` puts each chain in order of falling clock arrival by leaf net after the tree, before repair. Leaf nets within 3 ps of each other are taken by location. The strict order doubled the link wire to 54 mm for 390 fewer hold buffers in a trial on the placed database, so the window keeps the wire near its old length. Each chain first began on its latest flop and ended on its earliest, which put five chain-end registers 36 to 45 ps late against the port-register window. The flops nearest the mean arrival now stand at both ends of each chain. The following table gives the hold buffers of the tree stage (``scripts/hold_buffers.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Tree stage
     - Hold buffers
     - On scan links
     - Bank inputs
     - Functional
   * - R5 (order by location)
     - 13,635
     - n/a
     - n/a
     - n/a
   * - R4 trial (order by clock)
     - 4,372
     - n/a
     - n/a
     - n/a
   * - R6, order by clock
     - 4,774
     - 1,848
     - n/a
     - n/a
   * - R6, reordered, chain ends at the mean
     - 3,382
     - 544
     - 32
     - 2,734

A further 72 hold buffers drive more than one class. Most functional hold buffers sit on paths between gated branches whose means differ by up to 70 ps.

Global and Detailed Routing
===========================

Global routing had no overflow on any layer (M2 35.6%, M3 27.7%, M4 12.3%, M5 3.2%, M6 3.9%, M7 0.2%). Its repair on global-route parasitics, with slew and capacitance repaired to 80% of their limits (``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20), buffered 19 nets and fixed 127 setup endpoints to the 10 ps margin (32 buffers, 233 cells resized, nearly all to SLVT), and added 201 hold buffers. The stage took 17 minutes, 8 of them in pin access.

Detailed routing ran on twelve threads and reached zero violations in the fifth iteration, as the following table gives. It took 1 h 11 min and 30.2 GB at most, against 2 h 12 min on eight threads in R5.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Iteration
     - Violations after it
     - Time (min)
   * - pin access
     - n/a
     - 6
   * - 0
     - 15,730
     - 20
   * - 1
     - 1,304
     - 26
   * - 2
     - 648
     - 11
   * - 3
     - 23
     - 5
   * - 4
     - 0
     - 1

Wire length after detailed routing is 386,988 um, with 883,278 vias (R5: 393,873 um and 933,572 vias).

Sign-off
========

The ECO stage found, on the flow's own extraction of the finished database, one setup path at -0.79 ps at SS and no slew, capacitance or fanout violation. Its repair added 12 buffers. Its incremental detailed routing stopped on DRT-1231 (a scan enable pin of a slice register without an access point), and the session was then killed by the kernel for lack of memory at 29 GB, because the sign-off, the clock reports and the idle power run were running beside it. Started again alone, the stage met DRT-1231 on the same pin, destroyed that net's wires and routed again (FLW-0971), and this second route was running when this record was written, so ``7_eco`` was not finished. The sign-off was therefore run in full on the ``6_final`` database (``signoff run signoff/csu.toml -D stage=6_final --out build/signoff/final6``, without ``--record``). The verdict was SIGNOFF FAIL with 25 checks passed and four failed: ``slack`` on that one path, ``clocks`` and ``electrical`` only because the rows of ``signoff/pending`` for R5's misses had nothing left under them, and ``record`` because ``runs/signoff.csv`` still holds R5's figures. The following table compares the main figures with R5's.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R5
     - R6 (``6_final``)
   * - setup slack, func, SS / TT / FF (ps)
     - +38.4 / +167.5 / +229.6
     - -0.79 / +155.9 / +216.7
   * - setup slack, shift, SS (ps)
     - +309.2
     - +275.0
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +12.3 / +10.2 / +2.2
     - +7.3 / +6.4 / +4.4
   * - ``clk`` skew, sign-off figure (ps)
     - 132.7
     - 73.8
   * - port-register skew (window 44.45 ps)
     - 68.0 ps, missed
     - 33.6 ps, met
   * - clock pin slew at TT (limit 60 ps)
     - 93.4 ps, missed
     - met
   * - slew on the ``scan_en`` tree (limit 320 ps)
     - 339 ps, missed
     - met
   * - placed cells, standard-cell area
     - 109,545, 13,294 um2
     - 98,388, 12,426 um2
   * - hold buffers (scan link / bank inputs / functional / shared)
     - 13,635 in the tree stage alone
     - 3,582 (614 / 32 / 2,860 / 76)
   * - utilization after routing
     - 53.0%
     - 50.1%
   * - power of the sustained workload (banks)
     - 48.35 mW (13.10 mW)
     - 46.03 mW (13.09 mW)
   * - power of the idle run (banks)
     - 14.57 mW (13.03 mW)
     - 14.61 mW (13.03 mW)
   * - standard-cell idle over sustained power
     - 4.37%
     - 4.80%
   * - static IR drop
     - 1.67% (11.7 mV)
     - 1.60% (11.2 mV)
   * - ``clk`` mean insertion at SS / TT / FF (ps), clock report
     - 433.2 / n/a / 259.8
     - 278.2 / 206.5 / 165.9
   * - port registers against their clock's mean at SS (ps), clock report
     - n/a
     - -12.5 to +33.6 (750 registers, 34.45 allowed)
   * - worst clock pin slew at SS / TT (ps), clock report
     - n/a / 93.4
     - 42.9 / 38.7
   * - bank lead over the slice's flops at SS (ps)
     - 21.6 to 29.9
     - 17.2 to 25.9
   * - SLVT share
     - 0.59%
     - 0.42%
   * - DRC, LVS, routing
     - pass
     - pass

The flow's last figures beside sign-off's, both on extracted parasitics, were: setup at SS -0.79 ps in the ECO stage's reading of the flow's SPEF against -0.79 ps in sign-off, and hold at FF +4.5 ps against +4.4 ps. At global routing the flow read +10.1 ps of setup (its margin) and +15.0 ps of hold, so extraction took about 11 ps of setup and 10 ps of hold.

The idle power came from ``signoff run signoff/csu.toml --only power -D stage=6_final -D workload=test=idle -D from=idle_start_ns -D to=idle_end_ns``, and ``scripts/power_ratio.py`` on the two reports gave 4.80%. ``scripts/scan_shift.sh`` passed on all 16 chains of ``6_final.v``, and ``scripts/hold_buffers.tcl`` and ``scripts/utilization.tcl`` (50.06%) ran on the same database. ``scripts/clock_report.tcl`` ran at SS, TT and FF on it with sign-off's extracted parasitics and passed at all three. Its port registers reach +33.6 ps at SS, so the 10 ps that the report keeps free is met by 0.85 ps only.

Worst Paths
===========

The worst setup path at SS runs from the index unit's charge weight into the charge lane's first product stage, as in R5. Its launch register hangs on an index gate whose branch arrives 49 ps after the charge lane's, which costs the path that much of its period. The following lines are from ``timing/func/SS/setup.rpt``.

::

  Startpoint: u_front/u_index/charge_weight[15]$_SDFF_PP0_
  Endpoint: u_front/u_index/u_charge_lane/piece[94]$_DFF_P_
                      0.3040 ^ u_front/u_index/charge_weight[15]$_SDFF_PP0_/CLK
                      1.1007   data arrival time
                      1.1444 ^ u_front/u_index/u_charge_lane/piece[94]$_DFF_P_/CLK
             -0.0270  1.1174   clock uncertainty
              0.0153  1.1327   clock reconvergence pessimism
                      1.0999   data required time
                     -0.0008   slack (VIOLATED)

The worst hold path at FF is the port link from ``scan_in[0]`` to the first flop of chain 0, at +4.4 ps (``timing/func/FF/hold.rpt``). The next are an atom input and two slice read registers, at +6.6 to +8.2 ps.

Misses and Open Items
=====================

* ``slack``: setup at SS misses by 0.79 ps on one endpoint of 20,030 on ``6_final``. The ECO stage is the fix, and its run had not finished.
* The ECO stage's incremental routing reruns pin access and a first pass over the whole block, and met DRT-1231 on a pin that the repair did not touch. Its retry destroyed the wires of the named net and started the route again, which takes another pin access and first pass. The stage needs about 29 GB and must run alone.
* ``make signoff`` from a clean checkout has not been run. The stages of this run were built one by one in the project's build folder, and the full sign-off was run by hand on ``6_final``.
* The banks lead their slice's flops by about 17 to 26 ps at SS, not the planned 50 ps.

``make model`` ran once during this run, outside CI, on the committed models: 8 passed, 0 failed, in 1 min 36 s.
