==========================================
R13: Release Run of Release 1.2
==========================================

.. sectnum::

Run
===

R13 is the run of release 1.2. ``make signoff`` ran once, on commit ee9a77b, in a fresh clone beside the locked files, with an empty HOME folder, an empty build folder and the flow's pinned thread counts (8, and 12 for detailed routing), on 21 December 2026, on the 15-core machine of 48 GB. It built release 1.1's database from synthesis to ``7_eco``, applied the REVISION patches to copies of the RTL and the testbench, ran the REVISION ECO on ``7_eco``, synthesised the patched RTL, and then ran every sign-off step of release 1.2 with one summary. A clean run of ``.ci/run`` on the same commit (another clone, empty HOME) ran beside its first half hour and passed its 15 steps in 14 min 28 s.

The following table gives the stages' times (ORFS logs of the run; memory is the largest resident size).

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Stage
     - Time
     - Notes
   * - synthesis (``1_2_yosys``)
     - 2 min 19 s
     -
   * - floorplan, macros, taps, power grid
     - 1 min 4 s
     -
   * - placement
     - 9 min 15 s
     - global placement 5 min 29 s
   * - clock trees (``4_1_cts``)
     - 25 min 47 s
     -
   * - global routing (``5_1_grt``)
     - 17 min 18 s
     -
   * - detailed routing (``5_2_route``)
     - 70 min 53 s
     - 12 threads, 30.8 GB at most
   * - fill, merge, final report
     - 6 min 59 s
     -
   * - ECO stage of release 1.1 (``7_eco``)
     - about 9 min
     - one delay-cell swap, every wire kept
   * - REVISION ECO (``8_revision``)
     - about 60 min
     - detailed routing 36 min 50 s, 33.6 GB at most
   * - synthesis of the patched RTL
     - about 2 min
     -
   * - sign-off group, side by side
     - about 55 min
     - sign-off with its fault case, beside the project's steps and the hand-off views
   * - clock report, power ratio, ``--release``
     - about 61 min
     - ``--release`` ran every check again, its fault case included, beside the runs named in sections Timing by Corner and Not Run
   * - whole run
     - 5 h 20 min 47 s
     - 10:09 to 15:30 UTC; 34.4 GB at most (``/usr/bin/time -v``)

Start Database
==============

``7_eco`` is release 1.1's. Synthesis to the finish stage ran with release 1.1's inputs, and the ECO stage of release 1.1, now with the shared routing procedure ``flow/eco_route.tcl``, swapped the same buffer (``input232``, BUFx2 to HB2xp67) and kept every wire. Its report equals R10's line by line:

::

  7_eco (ps)                         before    swapped   estimate      after
  setup slack, slow                    30.6       30.6        n/a       30.6
  hold slack, slow                     -0.2        2.3        n/a        2.3
  setup slack, fast                   231.3      231.3        n/a      231.3
  hold slack, fast                      2.3        5.2        n/a        5.2
  hold endpoints failing                  1          0        n/a          0
  cells without fill                 100970     100970        n/a     100970
  cells added, resized, removed                                      0, 0, 0

``make revision-start-check`` compared its DEF and netlist with the SHA-256 sums of R10's, which ``eco/revision/release_1_1.sha256`` holds, and both matched:

::

  7_eco.def: OK
  7_eco.v: OK

Its fault case, a DEF with one via moved, failed the comparison, as it must. The database file itself is not compared, because its bytes differ between equal runs (runs/r12_revision_rehearsal.rst).

The Change
==========

Release 1.2 adds the read-only REVISION register at offset 0x03C (word 0x00F). A read returns OKAY and 0x0004_0102; a write returns SLVERR, changes nothing and sets STATUS.ERROR (doc/interface.rst; doc/specification.rst, section Releases and ECOs). ``eco/revision/rtl.patch`` adds one decode row to the register file's read multiplexer, and ``eco/revision/tb.patch`` adds the bench's REVISION and hole tests.

``make revision-cones`` compared the patched RTL's synthesis with release 1.1's register by register (``scripts/netlist_cones.py``). Exactly the five registers of ``eco/revision/changed_registers.txt`` differ in their next state: ``s_axil_rdata[1]``, ``s_axil_rdata[8]`` and ``s_axil_rdata[18]`` (the bits that are 1 in 0x0004_0102), ``s_axil_rresp[1]`` (SLVERR) and ``error`` (STATUS.ERROR). Every other register, clock-gate enable and output was proved equal (18 by BDD, 1,036 exhaustively). Its fault case, release 1.1's synthesis compared with itself against that list, was refused as it must.

The ECO
=======

``eco/revision/eco.tcl`` found the five registers by name, the read address bits and the read-error term (``u_regs/_1814_``) by the structure around them, and added nine cells, named ``u_regs/eco_revision_*``, whose output nets are ``u_regs/revision_*``:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Cell
     - Type
     - Inputs and function
   * - ``eco_revision_low``
     - OR4x1
     - the read address register's inverted bits 3:0 (``_0299_`` to ``_0302_``); low when bits 3:0 are all 1
   * - ``eco_revision_high``
     - AND5x1
     - the inverted bits 8:4 (``_0262_``, ``_0295_`` to ``_0298_``); high when bits 8:4 are all 0
   * - ``eco_revision_upper``
     - NAND2x1
     - ``revision_high`` and the inverted bit 9 (``_0403_``); low when bits 9:4 are all 0
   * - ``eco_revision_hit``
     - NOR2x1
     - ``revision_low_n`` and ``revision_high_n``: word 0x00F is read
   * - ``eco_revision_miss``
     - OR2x2
     - ``revision_low_n`` or ``revision_high_n``: not word 0x00F
   * - ``eco_revision_data_1``, ``_8``, ``_18``
     - OR2x2
     - the read data bits' next state (``_0631_``, ``_0624_``, ``_0614_``) or ``revision_hit``
   * - ``eco_revision_error``
     - AND2x2
     - the read-error term ``_1814_`` and ``revision_miss``, into RRESP and STATUS.ERROR

The placer put the nine cells in free sites next to the register file's read path with every other cell locked (largest move 0.9 um, total 3.6 um, HPWL unchanged). Their supply pins were connected before routing. The stage's log:

::

  [INFO FLW-0986] REVISION: 9 cells added, read-error term u_regs/_1814_
  [INFO FLW-0970] ECO: 9 cells added, 0 resized, 0 removed, 23 nets to route
  [INFO FLW-0976] ECO: non-default rules of 186 unchanged nets taken off for the route
  [INFO DRT-0199]   Number of violations = 38.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.

.. image:: images/revision_eco.png
   :width: 600

The picture (``make revision-image``, ``scripts/revision_image.tcl``, on R13's ``8_revision``) shows the block around the nine cells, 17 x 12 um near the north edge, with the cells highlighted in green, their output nets in yellow and every other wire hidden.

The 23 nets to route are the nine new output nets and the 14 nets whose pins the cells cut into (``8_revision_nets.rpt``): 23 changed, no wire destroyed, no detached wire kept. Detailed routing took 36 min 50 s (4 h 11 min of CPU on 12 threads, 33.6 GB at most) and left no antenna violation. The stage's own timing on its extraction:

::

  8_revision (ps)                    before      after
  setup slack, slow                    30.6       30.6
  hold slack, slow                      2.3        2.3
  setup slack, fast                   231.3      231.2
  hold slack, fast                      5.2        5.2
  hold endpoints failing                  0          0
  cells without fill                 100970     100979
  antenna violations                                 0
  cells added, resized, removed                9, 0, 0
  nets rerouted                                     23

Routing Cause and Fix
=====================

runs/r11_eco_route.rst gives the cause with the tool's own lines. In R10's first clone, the ECO stage's detailed routing rerouted every net that carries a non-default rule (the 186 clock trunk nets, ``CTS_NDR_*``) besides the 72 nets of its 36 hold buffers, and left 1,001 violations after its first iteration, 932 of them on trunk nets at their buffers' pins, where the fixed cells around them leave no room for double spacing. ``flow/eco_route.tcl``, the one routing procedure of both ECO stages, takes the rule off every unchanged net for the route and puts it back after it, and connects the new cells' supply pins first.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R10 case, as in R10 (R11 trial 1)
     - R10 case, fix (R11 trial 2)
     - REVISION (R13)
   * - nets rerouted
     - 258
     - 72
     - 23
   * - violations after each iteration
     - 1,001 (stopped)
     - 69, 5, 5, 0
     - 38, 4, 4, 0
   * - detailed routing
     - not converging
     - 32 min 42 s
     - 36 min 50 s

Sign-off
========

``signoff run signoff/csu_revision.toml --record`` ran every check on ``8_revision`` in modes ``func`` and ``shift`` at SS, TT and FF, and ended:

::

  SIGNOFF PASS csu_revision: 30 passed; not applicable: antenna, rebuilt, levels, record

The lock check compared the locked files with the clone's (2 of 2). ``frozen`` compared ``8_revision`` with ``7_eco`` and found no change of ports, pins, pin order, outline, clock tree or placement (6 of 6). ``equiv`` proved the final netlist equal to the patched RTL's synthesis (with ``scan_en`` = 0, scan outputs not compared) and ``rtl`` the synthesis equal to the patched RTL. The bench (16 runs) and gate simulation of ``8_revision.v`` (24 items) passed on the patched copies. Coverage of the patched RTL was 99.76% of lines and 99.74% of branches, and 100% of all and 95% of control mutants were caught, the one control survivor being release 1.1's, ``u_front.u_index.advance`` stuck at 1 (README, Open items). DRC, LVS, IR (1.61%, 11.3 mV) and power passed. ``goals`` passed 10 of 10, the ECO's four among them. ``faults`` ran the configuration's fault case ``revision_net_unrouted`` (``tests/cases/revision_unrouted.tcl`` takes the wires off ``u_regs/revision_hit``), and sign-off failed it in ``routing``, as it must:

::

  FAIL  routing      5 of 6 items passed, 890 s
        fail opens: 1 of 96932 signal nets open: u_regs/revision_hit (u_regs/eco_revision_data_18/B on M1 at 55.215 146.226 um does not reach u_regs/eco_revision_hit/Y)

The record check wrote 22 figures of ``csu_revision`` to ``runs/signoff.csv``. ``signoff run signoff/csu_revision.toml --release`` then ran in the same clone and ended ``SIGNOFF PASS csu_revision: 31 passed; not applicable: antenna, rebuilt, levels``, with the lock and the record (24 of 24 items) checked.

Timing by Corner
================

The following table gives sign-off's figures on ``8_revision`` beside those of release 1.1's ``7_eco``. The ``7_eco`` column was measured in the same clone by ``signoff run signoff/csu.toml --only slack,corners`` (release 1.1's configuration), after the release run's sign-off; its figures equal R10's in ``runs/signoff.csv`` (setup +30.557 ps, hold +2.175 ps at SS).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slack (ps)
     - ``7_eco`` (R10, R13)
     - ``8_revision`` (R13)
     - change
   * - setup, func, SS / TT / FF
     - +30.56 / +168.14 / +230.93
     - +30.62 / +167.00 / +230.99
     - +0.06 / -1.13 / +0.06
   * - hold, func, SS / TT / FF
     - +2.17 / +11.37 / +5.18
     - +2.68 / +10.24 / +5.17
     - +0.51 / -1.13 / -0.02
   * - setup, shift, SS / TT / FF
     - +283.34 / +312.98 / +328.99
     - +283.34 / +312.98 / +328.99
     - 0
   * - hold, shift, SS / TT / FF
     - +2.17 / +11.37 / +5.18
     - +2.68 / +10.24 / +5.17
     - +0.51 / -1.13 / -0.02

Setup is met at SS and hold at SS and FF in both modes, as the ECO's targets ask, and hold at SS did not fall below R10's +2.2 ps. The worst hold path at SS is the same in both (``scan_in[9]`` into the scan input of ``u_readout/low_data[1][122]``), and its data arrival moved by 0.5 ps. The change does not come from the read path: the input ports' delays count from the register nearest the clock's mean arrival (constraints/csu.sdc), and that reference moved. In ``7_eco`` it was ``u_readout/low_data[1][126]`` at 351.1 ps at SS, in ``8_revision`` ``u_front/u_index/charge_queue[33]`` at 351.7 ps. The root net ``clk`` itself reads 8.6346 fF in ``8_revision`` against 8.6419 fF in ``7_eco``, with the same wires: the trunk nets' wires are written back by detailed routing as ``TAPER`` wires under their restored rule (section Frozen Figures), and the extraction reads them slightly differently. Every port path therefore shifts by the same small step, +0.5 ps at SS and -1.1 ps at TT.

The clock report (``make revision-clock-report``) gave the same figures as R10's: port-register offsets within 23.2, 24.0 and 24.7 ps at SS, TT and FF (window 44.45 ps), worst clock pin slew 48.9 ps at TT, ``clk_reg`` 25.3 ps after ``clk`` at SS, and an SLVT share of 0.32%.

Frozen Figures
==============

Sign-off's ``frozen`` check and its figures, against ``7_eco``:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Figure
     - R13
     - Target
     - Note
   * - cells added
     - 9
     - at most 18
     - the change's estimate is 9
   * - cells moved
     - 0
     - 0
     - fill cells aside (the ``[frozen]`` table's reason)
   * - cells removed
     - 0
     - 0
     -
   * - cells resized
     - 0
     - none set
     -
   * - nets rerouted
     - 211
     - at most 300
     - see below
   * - ports, pins, pin order, outline, clock tree, placement
     - 0 changes
     - 0
     -

The stage counted 23 nets to route; sign-off counts 211 nets whose routing in the DEF differs. A comparison of the two DEFs that ``frozen`` wrote (``build/signoff/revision/frozen/start.def`` and ``final.def``, with names unescaped) splits them as follows:

* 9 new nets, the new cells' outputs;
* 14 nets whose pins changed, the nets that the new cells cut into (``_0262_``, ``_0295_`` to ``_0302_``, ``_0403_``, ``_0614_``, ``_0624_``, ``_0631_``, ``_1814_``);
* 3 neighbours whose wires detailed routing moved: ``net5964``, ``u_regs/_0681_`` and ``u_regs/net6459``;
* 185 clock trunk nets whose geometry is unchanged, but whose segments now read ``TAPER`` (runs/r11_eco_route.rst, section Fix).

So 26 nets changed their wires. The names of clock tree nets and cells are written with an escaped hierarchy separator in ``7_eco`` (``clknet_0_u_atom_skid\/_0576_``) and without one in ``8_revision``; ``frozen`` reads them as the same objects.

Other Steps
===========

The project's own steps of ``make signoff`` gave the following results (logs in ``build/signoff/steps`` of the clone). Each passed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - ``revision-start-check`` and its fault
     - ``7_eco.def`` and ``7_eco.v`` have R10's sums; a DEF with one via moved failed
   * - ``revision-cones`` and its fault
     - 1,059 functions of ``csu_regs`` compared (405 registers' D and enable, 249 output bits): 5 differ, the listed five; 18 equal by BDD, 1,036 exhaustively. Release 1.1's synthesis compared with itself against the list was refused
   * - ``revision-bench-locked``
     - the locked bench, unchanged, passed its 16 runs on the patched RTL
   * - ``revision-bench-fault``
     - the patched bench failed on release 1.1's RTL in the regs run, on REVISION: ``read of 03c gave RRESP 2 and RDATA 00000000, expected 0 and 00040102``
   * - ``four-state-revision``
     - FOUR-STATE PASS on the patched RTL: 322 falling edges checked, 14 in reset with every input but clocks, resets and ``scan_en`` unknown
   * - ``revision-scan-shift``
     - SCAN-SHIFT PASS: all 16 chains of ``8_revision.v`` returned their patterns (51 s)
   * - ``revision-utilization``
     - 49.20% with taps and banks, 48.73% without taps, as in R10
   * - ``revision-power-idle``, ``revision-power-ratio``
     - standard cells 1.554 mW idle against 30.836 mW at full load: 5.04% (limit 15%), R10's figures
   * - ``revision-lef-check-fault``
     - the abstracts of ``7_eco`` and ``8_revision`` are equal; one with a pin moved failed
   * - ``revision-handoff-all``
     - the ten views from ``8_revision`` in ``build/handoff_revision``, HANDOFF-CHECK PASS, and every fault of the read-back caught
   * - ``revision-clock-report``
     - PASS at SS, TT and FF (section Timing by Corner)
   * - ``revision-release``
     - ``SIGNOFF PASS csu_revision: 31 passed; not applicable: antenna, rebuilt, levels``

``make signoff`` ended:

::

  make signoff on ee9a77b with uncommitted changes:
    revision-signoff-full: passed
    ...
    revision-release: passed
    verdict: SIGNOFF PASS csu_revision: 30 passed; not applicable: antenna, rebuilt, levels, record
  signoff: 16 passed, 0 failed

The uncommitted change is ``runs/signoff.csv``, into which the record check of the same run wrote the 22 figures of ``csu_revision``; the hand-off manifest, written before that, names the commit as clean. Those rows are committed after the run, as they were written.

Not Run and Unchecked
=====================

* ``make signoff-base`` (release 1.1's configuration on ``7_eco``) was not run in R13; only its ``slack`` and ``corners`` checks ran, for the table of section Timing by Corner. ``7_eco``'s DEF and netlist equal R10's, which signed it off.
* ``make eco-fault`` (release 1.1's ECO stage with its swaps off and detailed routing cut after its first iteration, which must fail on the routing check) ran after the release run in R13's clone, after a first start beside ``--release`` had been stopped for memory. It placed the same 36 hold buffers, took the rule off 186 unchanged nets, and failed as it must: ``[ERROR FLW-0973] ECO: detailed routing left 69 violations``, then ``eco failed on routing cut short, as it must`` (31 min 30 s). The 69 equal R11's trial 2 after its first iteration.
* The fix of the ECO route was tried on R10's own ECO case (36 hold buffers) in R11, trial 2, which routed to zero violations; that case was not run again in R13, because release 1.1's ECO stage mends its miss by a delay-cell swap and keeps every wire.
* The trunk nets' ``TAPER`` wires: after the route, the restored rule's nets hold wires that the database marks as default-rule (tapered) wires. Their geometry is unchanged, but sign-off counts them as rerouted (185 of the 211), the extraction reads them slightly differently (section Timing by Corner), and a later router would treat them as default-rule wires. Restoring their wires from the start database after detailed routing, in place of the rule alone, would avoid it; that was not tried.
