==========================================
R9: Tree Trials for Release 1.1
==========================================

.. sectnum::

Run
===

R9 chose the tree stage of release 1.1. R8 showed that the clock network takes 12.15 of the 32.94 mW of standard-cell power at full load, 5.82 mW of it in the tree's buffers (921 BUFx12 among them), and that the 3,582 hold buffers sit mostly on short paths and between gated branches whose means spread over 69 ps at SS. Every trial started from R7's placed database (``3_place.odb`` of commit e439f67, rebuilt unchanged), so that only the tree stage differed.

Two kinds of trial ran:

* ``scripts/cts_trial.tcl`` with ``TRIAL_POST=1``: the tree builder with the trial's options, then ``flow/cts_post.tcl`` up to the ``clk_reg`` balance (downsizing, branch balancing and bank gate copies), at SS with placement parasitics and without timing repair, on four threads. Each trial took 12 to 16 minutes.
* The flow's own tree stage and global routing (``make grt`` in a copy of the checkout with R7's placed database), with repair at both corners, on eight threads: F1 with a hold margin of 15 ps, F2 with 10 ps (F2 was stopped after its tree stage).

The power of each trial database was estimated by a scratch OpenROAD session that is not kept in the project: the kit's TT Liberty, placement parasitics, and the activity file of R7's sign-off run (``activity/activity.tcl``), whose pin names cover every cell but the new tree cells, which take the clock's own activity. On R7's ``4_cts.odb`` this estimate reads 33.09 mW of standard-cell power against the 32.94 mW that sign-off measured on R7's routed database, so the trial figures below are high by about 0.15 mW.

Trials
======

The following table gives each trial's tree, its worst clock pin slew and mean insertion of ``clk`` at SS, the spread of the gated branch means of ``clk`` after balancing, and the estimated power. The buffer list of the builder was BUFx12 alone for R7 and A2, and BUFx4, BUFx5, BUFx8 and BUFx12 for the others, with BUFx12 at the root.

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 10 14 11 11

   * - Trial
     - Tree
     - Slew (ps)
     - Mean (ps)
     - Branch means (ps)
     - Clock cells (mW)
     - Std cells (mW)
   * - R7
     - release 1.0's ``4_cts``, repaired, no balancing
     - 
     - 
     - 250 to 319 (routed)
     - 5.873
     - 33.093
   * - A2
     - R7's options, branches balanced with 141 BUFx2
     - 33.5
     - 352.5
     - 336.4 to 360.8
     - 6.158
     - 33.115
   * - D
     - BUFx8 leaves and levels, 172 BUFx2
     - 41.1
     - 371.4
     - 354.1 to 377.5
     - 5.541
     - 32.505
   * - G2
     - D without dummy loads or the builder's delay buffers, then downsized to 45 ps (leaves from BUFx4, levels from BUFx8), 143 BUFx2
     - 46.3
     - 378.8
     - 360.6 to 389.4
     - 3.914
     - 30.931
   * - H2
     - G2 with every buffer from BUFx4 (731 BUFx4, 149 BUFx5, 35 BUFx8), 147 BUFx2
     - 47.6
     - 424.1
     - 400.7 to 427.8
     - 3.789
     - 30.808
   * - K
     - H2 with 102 HB1xp67 in the chains
     - 47.6
     - 425.9
     - 399.2 to 442.9
     - not measured
     - not measured
   * - L
     - H2 downsized to 55 ps, 135 BUFx2
     - 57.2
     - 423.9
     - 409.4 to 430.6
     - 3.713
     - 30.747
   * - M
     - H2 with leaf clusters of 30 within 30 um
     - 92.7
     - 423.7
     - 408.4 to 427.3
     - not measured
     - not measured

The builder's own sizing is what cost power. Its leaf and level buffers were sized for the longest segment of each tree, so that most of them drove a few loads with a BUFx12. Downsizing each buffer to the smallest that keeps 45 ps of output slew at SS (G2, H2) took the clock cells from 5.87 to 3.79 mW. The dummy loads (404 cells in R7) and the builder's delay buffers (39 BUFx12 that toggled ungated above the gates, 0.38 mW) went with it in these one-corner trials. The flow's own tree stage, with both corners loaded, still inserted 41 of them in R10. The price is insertion delay: 424 ps at SS against 353 ps with BUFx12.

The balancing puts a chain of buffers in front of each gate whose branch is early and leaves the branch means within 27 to 30 ps of each other, most of them within 15 ps, where R7's spread over 69 ps. BUFx2 adds about 18 ps a step at SS. HB1xp67 costs half its energy but adds about 28 ps, too coarse a step (K: 44 ps of spread). A slew target of 55 ps (L) saved only 0.06 mW more, with the clock pin slew at 57 ps at SS against the 60 ps limit at TT. Leaf clusters of 30 (M) left one register 93 ps of slew. H2's settings went into the flow.

The bank gate copies take their clock from above their slice's delay chain. With the chains in place, the banks lead their slice's registers by 37 to 60 ps at SS (L), where R7's led by 17 to 26 ps against the planned 50 ps.

Hold Repair
===========

F1 ran the flow's tree stage with G2's tree and HB4xp67 allowed for hold repair. All 2,043 hold cells inserted after the tree were HB4xp67, which adds about 28 ps at FF where BUFx2 adds 11 ps, against 3,381 BUFx2 in R7's tree stage. Global routing then found 48 hold endpoints and inserted 50 BUFx2 (the flow bars the delay cell again at that stage, which ``flow/grt_pre.tcl`` now prevents), with no overflow, in 19 minutes. F1 had 96,533 cells after the tree stage. F2, with a hold margin of 10 ps, found 1,277 hold endpoints after the tree and inserted 1,240 HB4xp67.

R7's sign-off hold slacks at FF show how far routing moved the repaired paths: of its 20,028 hold endpoints in mode ``func``, 528 ended under 15 ps, 12 under 10 ps and one under 5 ps (4.4 ps, at ``scan_in[0]``), after repair to 15 ps at global routing. The paths that moved most were a scan input port (10.6 ps), the atom input ``atom_last``, slice reads into the readout's buffer and bank inputs. A margin of 10 ps would have left the scan input short, so the flow now repairs hold to 12 ps, between F1's 2,043 and F2's 1,240 hold cells. The rest of the hold cells are short paths that no skew explains: the atom inputs with their minimum input delay of 0 ps, and the crossings between ``clk`` and ``clk_reg``, whose hold uncertainty is 28 ps.

Tried and Not Taken
===================

* Power recovery (``repair_timing -recover_power 100 -setup_margin 10``) on R7's ``4_cts.odb`` resized 1,236 cells, took 0.4% of area and 3.4 minutes, lowered the worst setup slack from 10.0 to 5.0 ps, and saved 0.01 mW in the estimate. It is not used.
* HB1xp67 in the balancing chains (K): coarse steps, see above.
* A slew target of 55 ps (L) and leaf clusters of 30 (M): see above.

Not Run
=======

The trial power figures are estimates on placement parasitics from a session that is not in the project. Setup and hold after repair were judged only in F1 and F2, whose trees differ from H2's in the floor of the level buffers. The flow with H2's tree ran for the first time in the release run of release 1.1.
