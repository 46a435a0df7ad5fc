==========================================
R7: Release Run
==========================================

.. sectnum::

Run
===

R7 is the run of release 1.0. It built commit c194ecc twice, each time in a fresh clone with an empty build folder, on the 15-core machine of 48 GB:

* Clone A: ``make signoff``, the one command, from the clone to the summary. The stages ran with the flow's pinned thread counts (8, and 12 for detailed routing). Its detailed routing was held stopped (SIGSTOP) from 17:25 to 17:45 UTC while the detailed routing of clone B finished, because two routing runs need about 60 GB; a stopped process resumes where it stood, so the results do not depend on it.
* Clone B: ``make finish`` at commit d9f53e3, then ``git pull`` to c194ecc, which changed only the ECO stage's script and settings (``flow/eco.tcl``, ``mk/eco.mk``) and removed ``signoff/pending``, then ``make eco``, ``signoff run signoff/csu.toml --only timing``, ``make handoff``, ``make handoff-check``, ``make handoff-check-fault`` and ``make final-images``. The stages up to the finish stage have the same inputs at both commits, so their content hashes and results are those of commit c194ecc.

Clone A's ``make signoff`` started at 16:32 and ended at 19:43 UTC (3 h 11 min of wall time, 20 min of it held), with the summary ``signoff: 9 passed, 0 failed`` and the verdict ``SIGNOFF PASS csu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. The summary also says "with uncommitted changes": that is ``runs/signoff.csv``, which the run's own ``--record`` renewed, and which commit e439f67 then took in unchanged. Its stages took 2 min 54 s (synthesis), 5 min 45 s (global placement), 15 min 12 s (tree), 21 min 26 s (global routing), 1 h 37 min 30 s (detailed routing, 20 min held; 30.9 GB at most), 8 min 45 s (finish) and about 9 min (ECO stage), then 23 min for the parallel sign-off steps and 4 min for the clock report and the power ratio. Clone B's detailed routing took 1 h 17 min and 31.1 GB, beside clone A's earlier stages.

Every stage up to the finish stage repeated run R6 exactly, as runs at a fixed thread count do: global routing's repair added the same 32 setup and 201 hold buffers, detailed routing left 15,730, 1,304, 648, 23 and 0 violations after its five iterations in both clones as in R6, and the ECO stage read the same -0.79 ps of setup at SS on ``6_final`` that sign-off measured on R6's. The figures of R6's record for the tree, scan order, hold buffers by class and routing therefore stand for R7, and are not repeated here.

ECO Stage
=========

The one setup miss of R6 (-0.79 ps at SS, from the index unit's ``charge_weight[15]`` into the charge lane's ``piece[94]``) is a path whose launching register hangs on a gated branch 49 ps later than the capturing one's. R6's ECO stage repaired it with 12 buffers, which needed an incremental detailed route of the whole block (about 29 GB, and DRT-1231 on an untouched pin, so that the stage never finished in that run).

The ECO stage now first swaps LVT cells of the failing paths to their SLVT twins (``flow/eco.tcl``, section Threshold swap). The kit's LVT and SLVT cell LEFs differ only in the threshold implant layer, and the stage checks that each pair has the same size and pin shapes before it swaps, so no cell moves and no wire changes, and the flow's extraction stays valid. Only combinational cells of the data paths are swapped: no register, clock gate or cell on a clock net. A swap is made only where every pin of the cell keeps 10 ps of hold slack at both corners before and after it, and is undone otherwise. The swaps go on, the worst 20 paths of each group at a time, until the worst setup slack of each corner reaches 3 ps. Placement and routing repair then runs only where a miss is left, and here none was, so the routed wires of ``6_final`` were kept as they were. The following table is ``7_eco.rpt`` of clone B; clone A's is the same, and both clones wrote byte-identical ``7_eco.def`` and ``7_eco.v``. Their ``7_eco.gds`` files differ in bytes (the header holds the time of writing) and are equal in content by KLayout's ``LayoutDiff``.

::

  7_eco (ps)                         before    swapped   estimate      after
  setup slack, slow                    -0.8       30.2        n/a       30.2
  hold slack, slow                      7.6        7.6        n/a        7.6
  setup slack, fast                   216.8      216.8        n/a      216.8
  hold slack, fast                      4.5        4.5        n/a        4.5
  setup TNS                            -0.8        0.0        n/a        0.0
  hold TNS                              0.0        0.0        n/a        0.0
  setup endpoints failing                 1          0        n/a          0
  hold endpoints failing                  0          0        n/a          0
  max slew violations                     0          0        n/a          0
  max capacitance violations              0          0        n/a          0
  max fanout violations                   0          0        n/a          0
  cells without fill                 103164     103164        n/a     103164
  antenna violations                                                       0
  cells swapped to SLVT                             34                      
  cells added, resized, removed                                      0, 0, 0

The 34 swapped cells lie on the two worst paths, both from ``charge_weight[15]`` into the charge lane (``7_eco_swaps.rpt``). After the two rounds the worst setup slack was +30.2 ps, on a third path from the same register (into ``piece[95]``); whether that path shares swapped cells was not looked at. Hold did not move. ``make eco`` took 9 min 10 s on eight threads, GDS included, where R6's stage with its incremental route had not finished when that run was recorded. Its placement and routing path (buffers, legalization among locked cells, incremental global and detailed routing, antenna repair and fill) did not run in the release build. ``make eco-fault``, which turns the swaps off and stops detailed routing after its first iteration, ran afterwards in clone B on the same ``6_final`` (74 min, about 33.5 GB at most): the repair added 12 buffers (23 nets to route), detailed routing stopped on DRT-1231 at a scan enable pin (``u_slice[4].u_acc_slice/read_data[17]``), the stage destroyed that net's wires and routed again (FLW-0971), and the first iteration left 630 violations, on which the stage failed with FLW-0973, as the fault case must.

The flow's own last figures beside sign-off's, both on extracted parasitics of ``7_eco``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ECO stage (``7_eco.rpt``, after)
     - Sign-off (clone A)
     - Sign-off (clone B, ``--only timing``)
   * - setup at SS, func (ps)
     - +30.2
     - +30.2
     - +30.2
   * - setup at FF, func (ps)
     - +216.8
     - +216.7
     - +216.7
   * - hold at SS (ps)
     - +7.6
     - +7.3
     - +7.3
   * - hold at FF (ps)
     - +4.5
     - +4.4
     - +4.4

The ECO stage times the slow and fast corners only, in one session; sign-off also times TT, where setup is +155.9 ps and hold +6.4 ps in both clones.

Sign-off
========

Clone A's ``make signoff`` ran every check of ``signoff run signoff/csu.toml --record`` on ``7_eco`` in modes ``func`` and ``shift`` at SS, TT and FF, and every script of the project's own, as the following table gives (logs in ``build/signoff/steps``).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Step
     - Result
   * - ``signoff-full``
     - SIGNOFF PASS, 28 checks passed. Not applicable, with sign-off's reasons: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no view is listed), ``levels`` (no hardened block inside), ``faults`` (none listed) and ``record`` (22 figures written to ``runs/signoff.csv``, not compared, because the run recorded them)
   * - ``power-idle``
     - the idle run's power analysis passed: 14.61 mW, of which banks 13.03 mW
   * - ``utilization-floorplan``
     - 47.25% with taps (target 47 +- 1%)
   * - ``utilization-final``
     - 50.06% with taps
   * - ``scan-shift``
     - all 16 chains of ``7_eco.v`` shift (15 of 599 or 600 flops on ``clk``, one of 407 on ``clk_reg``)
   * - ``four-state``
     - FOUR-STATE PASS
   * - ``hold-buffers``
     - 3,582 hold buffers: 614 on scan links, 32 at bank inputs, 2,860 functional, 76 shared
   * - ``clock-report``
     - passed at SS and FF (the step does not run TT); figures below
   * - ``power-ratio``
     - standard-cell idle over sustained power 4.80% (1.58 mW over 32.94 mW), at most 15%

The following table compares the main figures with R6's on ``6_final``. Figures not listed are R6's, unchanged.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R6 (``6_final``)
     - R7 (``7_eco``, clone A)
   * - verdict
     - SIGNOFF FAIL, 25 passed
     - SIGNOFF PASS, 28 passed
   * - setup slack, func, SS / TT / FF (ps)
     - -0.79 / +155.9 / +216.7
     - +30.2 / +155.9 / +216.7
   * - setup slack, shift, SS (ps)
     - +275.0
     - +275.0
   * - hold slack, SS / TT / FF (ps)
     - +7.3 / +6.4 / +4.4
     - +7.3 / +6.4 / +4.4
   * - port-register skew at SS, ``clk`` (window 44.45 ps)
     - 33.6 ps
     - 33.6 ps
   * - worst clock pin slew at TT (limit 60 ps)
     - 38.7 ps
     - 38.7 ps
   * - worst data slew (limit 320 ps)
     - met
     - 284 ps at FF, 264 ps at SS
   * - placed cells, standard-cell area
     - 98,388, 12,426 um2
     - 98,388, 12,426 um2
   * - SLVT share
     - 0.42% (409 cells)
     - 0.45% (443 cells)
   * - power of the sustained workload (banks)
     - 46.03 mW (13.09 mW)
     - 46.03 mW (13.09 mW)
   * - power of the idle run (banks)
     - 14.61 mW (13.03 mW)
     - 14.61 mW (13.03 mW)
   * - standard-cell idle over sustained power
     - 4.80%
     - 4.80%
   * - static IR drop, VDD / VSS
     - 1.60% worst
     - 1.32% (9.2 mV) / 1.60% (11.2 mV)
   * - wire length
     - 386,988 um
     - 386,988 um
   * - DRC, LVS, routing
     - pass
     - pass

The clock report (``scripts/clock_report.tcl`` on sign-off's extracted parasitics) gave the following, the same as R6's.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - SS
     - FF
   * - ``clk`` mean insertion, skew (ps)
     - 278.2, 73.8
     - 165.9, 44.6
   * - ``clk_reg`` mean insertion, skew (ps)
     - 274.1, 29.1
     - 167.8, 18.5
   * - ``clk_reg`` mean minus ``clk`` mean (ps)
     - -4.1
     - +1.9
   * - port registers against their clock's mean (ps), 34.45 allowed
     - -12.5 to +33.6
     - -9.1 to +22.2
   * - worst clock pin slew (ps)
     - 42.9
     - 38.0
   * - bank lead over its slice's flops (ps)
     - 17.2 to 25.9
     - 14.8 to 23.4

Hand-off
========

``make handoff`` wrote the views from ``7_eco`` into ``build/handoff`` in clone B, and ``make handoff-check`` read them back: the manifest, the netlist with its eight black-box banks, both Liberty views linked into a top, the abstract in OpenROAD, the GDS in KLayout (top cell, outline, pin labels) and the integration SDC in both modes all passed, and the views' interface timing matched the block's own within the tolerances (largest differences: setup, hold and insertion 0.00 ps, late clock to output 7.08 ps; the early clock to output, which is not judged, differs by up to 155.5 ps). ``make handoff-check-fault`` saw the check fail on a shifted arc (timing step) and on a pin dropped from the abstract (abstract step), as it must. The comparison table stands in the integration notes, section Views. In clone A, after its ``make signoff`` and on commit e439f67, ``make handoff HANDOFF_RUN=R7``, ``make handoff-check`` and ``make handoff-check-fault`` ran again and gave the same results (11 min 46 s, 7 min 57 s and 7 min 51 s); these are the views of release 1.0. By the SHA-256 sums of the two manifests, the abstract, netlist, SDC and both Liberty views of the two clones are byte-identical, the SPEF differs only in its ``*DATE`` line and the GDS only in the time of writing in its header, and the two comparison tables are identical. The Liberty views give an area of 31,106.5 um2 and a leakage of 2.020 mW at SS and 1.090 mW at FF.

Release
=======

In clone A, on commit e439f67, ``signoff run signoff/csu.toml --release --out build/signoff/release`` ran every check again with the release bars, beside the hand-off. It ended ``SIGNOFF PASS csu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in 29 min 15 s, with ``release`` true in its ``report.json``. ``record`` now passed, comparing the run's figures with the committed ``runs/signoff.csv``. Its notes name the surviving control mutant (``u_front.u_index.advance`` stuck at 1) and 11 of 29,714 compare points of ``rtl`` that rest on 20,000 random cycles rather than a proof, as in earlier runs.

``make model`` ran once on c194ecc (clone B): 8 passed, 0 failed, in 1 min 42 s. ``.ci/run`` on a fresh clone of c194ecc with an empty HOME passed in 16 min 10 s, beside clone A's finish and ECO stages.

Release 1.0 is commit e439f67: commit c194ecc, on which ``make signoff`` ran, with the ``runs/signoff.csv`` that run recorded. The commits after it add records and documents only.

Worst Paths
===========

The worst setup path at SS is still the index unit's charge weight into the charge lane's first product stage, now into ``piece[95]``, at +30.2 ps (``build/signoff/full/timing/func/SS/setup.rpt``, lines of the path):

::

  Startpoint: u_front/u_index/charge_weight[15]$_SDFF_PP0_
  Endpoint: u_front/u_index/u_charge_lane/piece[95]$_DFF_P_
                      0.3040 ^ u_front/u_index/charge_weight[15]$_SDFF_PP0_/CLK
                      1.0701   data arrival time
                      1.1445 ^ u_front/u_index/u_charge_lane/piece[95]$_DFF_P_/CLK
             -0.0270  1.1175   clock uncertainty
              0.0153  1.1328   clock reconvergence pessimism
                      1.1003   data required time
                      0.0302   slack (MET)

The worst hold path at FF is the port link from ``scan_in[0]`` to the first flop of chain 0 (``u_front/u_index/charge_weight[46]``), at +4.4 ps (``timing/func/FF/hold.rpt``).

Not Run, Misses and Open Items
==============================

* The ECO stage's placement and routing repair did not run in the release build, because the swaps left no miss. ``make eco-fault`` took that path through repair, the DRT-1231 retry and one routing iteration, and failed on the 630 violations left, as it must; a full incremental route to zero violations on this block has not been seen, and the path needs about 33.5 GB and over an hour.
* The threshold swaps take every cell of a failing path in one round (34 cells for two paths), where fewer would have met the 3 ps margin.
* The banks lead their slice's flops by 17.2 to 25.9 ps at SS, not the planned 50 ps.
* 3,582 hold buffers remain, 2,860 of them on functional paths between gated branches.
* The Liberty views give each output one arc, so their early clock to output is overstated by up to 155.5 ps (``s_axil_wready`` at SS); the integration notes tell the top to use the block's own early figures.
* The port registers reach +33.6 ps at SS against the 34.45 ps that the clock report allows, so the 10 ps it keeps free are met with 0.85 ps to spare.
* The flow's own IR analysis in the finish stage (clone A's ``6_report.log``: 27.4 mV or 4.36% on VDD and 31.1 mV on VSS, at SS, on the flow's own power estimate, whose activity and bank power were not read) and sign-off's (9.2 mV and 11.2 mV, on the workload's activity with 1.5 mW per bank) differ by about a factor of three. The difference was not traced; the limit is judged on sign-off's figure.
* The clock report ran at SS and FF only; TT's clock pin slew and port skew come from sign-off's ``clocks``.
* Clone A's make signoff ran at commit c194ecc; its summary line counts the renewed ``runs/signoff.csv`` as an uncommitted change.
