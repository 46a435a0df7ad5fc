==========================================
R10: Release Run of Release 1.1
==========================================

.. sectnum::

Run
===

R10 is the run of release 1.1. It ran in two fresh clones on the 15-core machine of 48 GB, on 21 December 2026, with empty HOME folders and the flow's pinned thread counts (8, and 12 for detailed routing).

* Clone A: ``make signoff`` on commit efea814 with an empty build folder, from 00:48 UTC. It built the block to the finish stage's ``6_final``. There sign-off and the ECO stage both read one hold miss: -0.25 ps at SS from ``scan_in[8]`` to the SI pin of ``u_ctrl/timestep_count[4]``, in both modes (``signoff run --only timing`` on ``6_final``). The ECO stage then took its placement and routing path: 36 hold buffers and 72 nets to route. Its incremental detailed routing left 1,001 violations after the first iteration and 936 after the second (26 min 38 s, 34.8 GB at most), and it was stopped in its third iteration at 04:19, since it was not converging.
* Clone B: commit f710306, which adds the ECO stage's delay-cell swap and the clock report at TT and changes nothing that a stage before the ECO stage reads, cloned fresh, with clone A's build folder copied up to the finish stage. Every stage from synthesis to the finish has the same inputs at both commits, which the content hashes of the Makefile confirmed (all eight stages unchanged), so only the ECO stage ran again. ``make eco`` swapped one buffer to a delay cell and kept every wire (section ECO Stage), and ``make signoff`` then ran the ECO stage's check and every sign-off step and project script, from 04:22 to 04:58 UTC.

The release database ``7_eco`` is therefore clone B's, built from commit f710306. No single ``make signoff`` ran from synthesis to the summary on that commit; the split is recorded here as it happened. Synthesis and placement wrote R7's netlist and placed database byte for byte (``1_2_yosys.v`` and ``3_place.odb`` have R7's checksums), so every difference from release 1.0 comes from the tree stage on.

The following table gives the stages' times and what each decided.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 15 min
     - R7's netlist and placed database, byte for byte
   * - tree (``4_1_cts``)
     - 25 min 49 s
     - 915 tree buffers downsized to 731 BUFx4, 149 BUFx5 and 35 BUFx8. The gated branch means of ``clk`` at SS went from 352.8 to 421.8 ps to 412.3 to 435.0 ps with 155 BUFx2 in front of the gates. The banks lead their slice's registers by 38.9 to 56.7 ps at SS. Repair inserted 19 setup buffers and 1,524 HB4xp67 for 1,454 hold endpoints; 96,012 cells after the stage.
   * - global routing
     - 16 min 12 s
     - no overflow; 91 setup buffers and 39 hold cells for 38 endpoints
   * - detailed routing
     - 71 min 11 s
     - 15,572, 1,223, 607, 8 and 0 violations after its five iterations (R7: 15,730, 1,304, 648, 23, 0); 30.3 GB at most
   * - finish
     - 7 min
     - ``6_final``
   * - ECO stage (clone A)
     - stopped after 56 min
     - hold -0.25 ps at SS; 36 hold buffers, incremental routing left 1,001 and 936 violations after two iterations
   * - ECO stage (clone B)
     - 7 min
     - one BUFx2 swapped to HB2xp67, hold +2.3 ps at SS and +5.2 ps at FF, no wire changed
   * - sign-off steps (clone B)
     - 35 min
     - SIGNOFF PASS, 27 checks; 9 of the 10 project steps passed, the clock report failed on a fault of its own (section Sign-off)

ECO Stage
=========

The routed database met setup at every corner without a threshold swap: +30.6 ps at SS, where release 1.0's routed database missed by 0.79 ps and took 34 SLVT swaps. The worst path of R7, from ``charge_weight[15]`` of the index unit into the charge lane, launched on a gated branch 49 ps later than its capture, and the balanced branches removed that skew.

Hold missed once, by 0.25 ps at SS. The path starts at the scan input ``scan_in[8]``, whose minimum input delay of 0 ps counts from the register nearest the clock's mean arrival, and ends on the scan input of a control register on the ungated branch of ``clk``, clocked 76 ps after that reference at SS. Hold repair at global routing aims at 12 ps on estimated parasitics, and the extracted wires took more than that from this path.

The ECO stage now tries a delay-cell swap before any placement or routing. A BUFx2 or BUFx3 on a failing path is swapped to HB2xp67 or HB3xp67, which has the same size and an input pin that covers the buffer's. The delay cell's output pin keeps only the right-hand bar of the buffer's, so the stage decodes the output net's wire and swaps only where every M1 via inside the cell lands on the delay cell's pin. The following table is ``7_eco.rpt`` of clone B. Its row "cells swapped to SLVT" counts the delay-cell swap as well, and no cell went to SLVT.

::

  7_eco (ps)                         before    swapped   estimate      after
  setup slack, slow                    30.6       30.6        n/a       30.6
  hold slack, slow                     -0.2        2.3        n/a        2.3
  setup slack, fast                   231.3      231.3        n/a      231.3
  hold slack, fast                      2.3        5.2        n/a        5.2
  hold TNS                             -0.2        0.0        n/a        0.0
  hold endpoints failing                  1          0        n/a          0
  cells swapped to SLVT                              1
  cells added, resized, removed                                      0, 0, 0

``7_eco_delay_swaps.rpt`` holds the one swap: ``input232``, the input buffer of ``scan_in[8]``, from BUFx2 to HB2xp67, at -0.17 ps of hold slack in the stage's own timing. Its output via lies on the bar that both cells share. DRC and LVS of the sign-off run judge the swapped layout (section Sign-off).

Sign-off
========

Clone B's ``make signoff`` ran every check of ``signoff run signoff/csu.toml --record`` on ``7_eco`` in modes ``func`` and ``shift`` at SS, TT and FF. The verdict was ``SIGNOFF PASS csu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``. The lock check had nothing to compare, because the clone lay outside the project's own folder with no copy of the locked files beside it. ``signoff run signoff/csu.toml --release`` then ran on commit bcfb102 in the same clone, with the locked files copied beside it, and ended ``SIGNOFF PASS csu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the lock and the record checked. The project's own rows of ``signoff/pending`` (the missed release targets) did not stop the release bars.

The following table compares the main figures with R7's. Power is at TT on the sustained workload, and the standard-cell figures leave out the banks' 13.09 mW.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R7 (release 1.0)
     - R10 (release 1.1)
   * - setup slack, func, SS / TT / FF (ps)
     - +30.2 / +155.9 / +216.7
     - +30.6 / +168.1 / +230.9
   * - setup slack, shift, SS (ps)
     - +275.0
     - +283.3
   * - hold slack, SS / TT / FF (ps)
     - +7.3 / +6.4 / +4.4
     - +2.2 / +11.4 / +5.2
   * - mean insertion of ``clk`` at SS / TT / FF (ps)
     - 278.2 / 206.5 / 165.9
     - 377.6 / 270.1 / 208.4
   * - ``clk_reg`` mean after ``clk`` at SS (ps)
     - -4.1
     - +25.2
   * - skew of ``clk`` over all registers at SS (ps)
     - 73.8
     - 47.0
   * - port-register skew of ``clk`` at SS / TT / FF (window 44.45 ps)
     - 33.6 / 25.7 / 22.2 ps
     - 23.2 / 24.0 / 24.7 ps
   * - worst clock pin slew at TT (limit 60 ps)
     - 38.7 ps
     - 48.9 ps
   * - placed cells, standard-cell area
     - 98,388, 12,426.3 um2
     - 96,194, 12,171.4 um2
   * - utilization after routing
     - 50.06%
     - 49.20%
   * - wire length, vias
     - 386,988 um, 883,278
     - 385,818 um, 872,823
   * - SLVT share
     - 0.45%
     - 0.32%
   * - power at full load (banks), standard cells
     - 46.03 mW (13.09 mW), 32.94 mW
     - 43.92 mW (13.09 mW), 30.84 mW
   * - clock network power (sign-off's group)
     - 6.15 mW
     - 4.10 mW
   * - power idle (banks), standard cells
     - 14.61 mW (13.03 mW), 1.58 mW
     - 14.59 mW (13.03 mW), 1.55 mW
   * - standard-cell idle over sustained power
     - 4.80%
     - 5.04%
   * - standard-cell leakage at full load
     - 0.111 mW
     - 0.102 mW
   * - static drop, VDD / VSS
     - 1.32% / 1.60%
     - 1.35% / 1.61%

The project's own steps of ``make signoff`` gave the following results (logs in ``build/signoff/steps``).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Step
     - Result
   * - ``power-idle``
     - passed: 14.59 mW, of which banks 13.03 mW
   * - ``utilization-floorplan``, ``utilization-final``
     - passed: 47.25% and 49.20% with taps
   * - ``scan-shift``
     - passed: all 16 chains of ``7_eco.v`` shift
   * - ``four-state``
     - FOUR-STATE PASS
   * - ``clock-report``
     - FAILED at SS: "no register on the branch of u_slice[0].../wclk". The report matched a bank's gate copy to its slice's gate by all their inputs, and the copy now takes its clock from above the slice's delay chain. Commit 98a10aa matches them by enable and test enable, and ``make clock-report`` then ran again at SS, TT and FF in the same clone and passed at each: mean insertion of ``clk`` 377.6, 270.1 and 208.4 ps, branch means 360.3 to 415.0 ps at SS, port registers from -17.2 to +23.2 ps of their clock's mean at SS (+24.0 at TT, +24.7 at FF) against the 34.45 ps allowed, worst clock pin slew 48.9 ps at TT, bank lead 35.3 to 71.6 ps at SS and 22.3 to 40.2 ps at FF, SLVT share 0.32%
   * - ``hold-buffers``
     - passed: 1,563 hold cells (201 scan link, 0 bank inputs, 1,326 functional, 36 shared), all HB4xp67, and 97 gated and free branches
   * - ``power-ratio``
     - 5.04% (1.55 mW over 30.84 mW), at most 15%
   * - ``power-split``
     - passed: 30.836 mW of standard cells at full load and 1.554 mW idle, in nine causes (section Power by Cause)

The hand-off views were built from ``7_eco`` in clone B: ``make handoff`` wrote the ten files, ``make handoff-check`` ended HANDOFF-CHECK PASS, and ``make handoff-check-fault`` failed on each of its three faults in the named step and on the damaged pin, as it must. ``doc/integration.rst`` holds the comparison table of the read-back.

Power by Cause
==============

``make power-split`` split sign-off's power of R10 as R8 split R7's. The following table gives both, in mW at TT, full load and idle.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Cause
     - R7, full load
     - R10, full load
     - R7, idle
     - R10, idle
   * - clock gates
     - 0.331
     - 0.156
     - 0.041
     - 0.040
   * - clock tree buffers and inverters
     - 5.822
     - 3.947
     - 1.076
     - 1.052
   * - register clock pins (estimate)
     - 6.000
     - 6.033
     - 0.335
     - 0.336
   * - registers without clock pins
     - 3.821
     - 3.844
     - 0.027
     - 0.027
   * - combinational logic
     - 14.463
     - 14.488
     - 0.091
     - 0.091
   * - hold buffers
     - 0.204
     - 0.029
     - 0.005
     - 0.001
   * - repair buffers
     - 2.294
     - 2.324
     - 0.005
     - 0.005
   * - port and scan enable buffers
     - 0.008
     - 0.014
     - 0.002
     - 0.002
   * - standard cells
     - 32.942
     - 30.836
     - 1.582
     - 1.554

The clock tree's cells by name at full load were: ``clkbuf_leaf`` 303 cells and 1.530 mW (R7 2.253 mW), ``clkbuf`` 610 and 1.511 mW (R7 2.964 mW), ``delaybuf`` 41 and 0.380 mW, the balancing chains ``csu_branch_delay`` 155 and 0.315 mW, and the banks' clock buffers ``csu_bank_clock`` 9 and 0.187 mW. The tree builder inserted 41 delay buffers (BUFx12) in the flow's two-corner session despite ``-delay_buffer_derate 0``, where the trials' one-corner sessions had none. Their names are not ``clkbuf``, so the downsizing passed them by, and they toggle ungated above the gates at 0.38 mW in both runs, as R7's 39 did. Downsizing them too, or leaving their work to the chains, is the largest saving left in the tree.

The clock gates fell from 0.33 to 0.16 mW because the bank gate copies now drive their banks through a buffer that carries the banks' pin load. Leakage fell from 0.111 to 0.102 mW with the smaller tree and hold cells. Idle power is almost unchanged, because idle is mostly the ungated trunk, the chains and the builder's delay buffers.

Hold Buffers and Branches
=========================

The hold and repair buffers of ``7_eco``, by class (``make hold-buffers``, R10 against R7):

::

  class              hold    other    total   HB cells    R7 hold
  scan link           201       52      253        201        614
  bank inputs           0       80       80          0         32
  functional         1326     1543     2869       1326       2860
  shared               36      286      322         36         76
  total              1563     1961     3524       1563       3582

Every hold cell is an HB4xp67. No bank input needs one, because the banks now lead their slice's registers. The scan links fell from 614 to 201 cells and the functional paths from 2,860 to 1,326. The one delay-cell swap of the ECO stage (``input232``, the input buffer of ``scan_in[8]``) is not counted here. The functional hold cells lie on 47 branch pairs, against 80 in R7. The following lines are the largest from the report (shift is the capturing branch's mean less the launching branch's, at FF and SS, in ps):

::

  buffers  launching branch          capturing branch          FF ps   SS ps
      186  free clk_reg              u_ctrl/_2538_             -31.6   -32.5
      172  u_ctrl/_2538_             u_ctrl/_2537_              -1.5    -2.2
      160  port clk                  u_atom_skid/_1030_         +6.4    +2.1
      105  free clk                  u_regs/_3542_             +10.3    +9.8
      102  u_atom_skid/_1031_        u_front/u_transform/_22211_ -0.3   -0.8
       99  port clk                  u_atom_skid/_1031_         +6.5    +3.4
       72  port clk_reg              u_regs/_3543_              +6.9   +12.2
     1326  total in 47 pairs, class count 1326

The two largest groups are the crossings between the clocks (291 cells), whose hold uncertainty is 28 ps, and the atom inputs (259), whose minimum input delay is 0 ps. Most of the rest lie on pairs shifted by less than 10 ps, where the paths are shorter than the hold time, uncertainty and margin together.

Release Targets
===============

The following table gives release 1.1's own targets against R7, each measured on the signed-off database of R10 by the same command as in R7.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Target
     - Limit
     - R10
     - R7
     - Met
   * - standard-cell power at full load
     - 30.30 mW
     - 30.84 mW
     - 32.94 mW
     - no
   * - standard-cell power idle
     - 1.58 mW
     - 1.55 mW
     - 1.58 mW
     - yes
   * - standard-cell leakage at full load
     - 0.111 mW
     - 0.102 mW
     - 0.111 mW
     - yes
   * - hold cells after routing
     - 1,000
     - 1,563
     - 3,582
     - no
   * - placed cells
     - 95,400
     - 96,194
     - 98,388
     - no
   * - standard-cell area
     - 12,180 um2
     - 12,171.4 um2
     - 12,426.3 um2
     - yes
   * - port-register skew of ``clk``, SS / TT / FF
     - 34.45 ps
     - 23.2 / 24.0 / 24.7 ps
     - 33.6 / 25.7 / 22.2 ps
     - yes
   * - SLVT share
     - 2%
     - 0.32%
     - 0.45%
     - yes

The three misses stand in ``signoff/pending``. Power fell by 2.11 mW, and sign-off's clock group by 2.05 mW of that: the tree's own buffers, the dummy loads and the builder's ungated delay buffers. The registers' clock pins, the logic and the repair buffers of placement were not changed by the tree stage, and the trials found no tree setting that saved the other 0.54 mW (R9: power recovery 0.01 mW, a looser slew target 0.06 mW, delay cells in the chains too coarse). The hold cells lie mostly on paths that no skew explains, and the margin of 12 ps is what R7's drift in routing allows (R9). F2's margin of 10 ps gave 1,240 cells after the tree, which would still have missed 1,000.

Not Run and Unchecked
=====================

* No single ``make signoff`` ran from synthesis to its summary on the release commit: clone A built the stages to the finish on commit efea814, and clone B ran the ECO stage and every sign-off step on commit f710306 with clone A's build folder (section Run). ``make signoff``'s summary in clone B was written after the clone had moved to commit bcfb102, which adds ``runs/signoff.csv`` and ``signoff/pending`` only.
* The ECO stage's placement and routing path was stopped in clone A after two iterations that did not converge (1,001 and 936 violations). It did not run in clone B.
* The ``clock-report`` step of ``make signoff`` failed on a fault of the report itself (section Sign-off), and its results come from ``make clock-report`` run again after the fix.
* ``make model`` was not run for release 1.1; the RTL has not changed since release 1.0, on which it passed.
* The power figures rest on the banks' 1.5 mW each and their placeholder view, and every SRAM timing figure on the kit's typical-only model, so they are estimates.
* The tree trials' power figures are estimates of a session that is not in the project (R9).
