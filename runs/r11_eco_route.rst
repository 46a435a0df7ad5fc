==========================================
R11: Routing of an ECO on the Routed Block
==========================================

.. sectnum::

Run
===

R11 finds why the ECO stage's incremental routing did not converge in release 1.1's run R10, and tries the fix on the same case. Both trials ran on R10's ``6_final`` (clone B's database, whose stages equal clone A's) in a scratch checkout, on 21 December 2026, with 8 threads, the ECO stage's threshold and delay-cell swaps off (``ECO_SWAP=0``) and everything else as in ``make eco``. That is R10's first-clone case: one hold miss of -0.25 ps at SS, which placement and routing repair meets with 36 hold buffers and 72 nets to route.

* Trial 1: ``flow/eco.tcl`` of commit 19f64b4, with a report of the nets whose wires were kept, destroyed or left unrouted, the database written before detailed routing, and detailed routing stopped after its first iteration (``DETAILED_ROUTE_END_ITERATION=0``), so that the violation report is written.
* Trial 2: commit a7d1151 (``flow/eco_route.tcl`` with the fix of section Fix), to the end.

Cause
=====

Trial 1 repeated clone A's first iteration exactly (446 violations at 30%, 999 at 100%, 1,001 at the end):

.. code-block:: text

   [INFO FLW-0970] ECO: 36 cells added, 0 resized, 0 removed, 72 nets to route
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 446 violations.
       Completing 100% with 999 violations.
       elapsed time = 00:27:37, memory = 32477.42 (MB).
   [INFO DRT-0199]   Number of violations = 1001.

The ECO kept the wires of 96,883 nets (detached during repair and attached again), destroyed the wires of the 36 nets that the new buffers split, and left the 36 new nets without wires. Yet the DEFs written before and after the first iteration differ in the routing of 258 nets: the 72 nets of the ECO, and every one of the 186 nets that carry a non-default rule (``CTS_NDR_*``, the clock tree's trunk nets from each root and gate to its first buffers). No other net changed. Detailed routing thus rips up and reroutes every net with a non-default rule, changed or not.

The following table gives the violation report by rule and layer, and by the nets that each violation names.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Rule and layer
     - Count
     - Nets named
   * - metal spacing, M1
     - 746
     - every one a trunk net, at its buffers' pins (103 of them beside VDD or VSS)
   * - metal spacing, M2
     - 189
     - 185 a trunk net, 4 the ECO's nets
   * - shorts, end-of-line and cut spacing, M2 to M4
     - 66
     - 65 the ECO's nets, 1 a trunk net
   * - total
     - 1,001
     - 932 a trunk net, 69 the ECO's nets

No violation names one of the 36 new cells, whose supply pins were still unconnected then (the stage connected them only after routing). The 746 M1 violations lie at the pins of the trunk's buffers, which the rerouted trunk nets reach with the rule's double spacing. The second iteration in clone A changed none of them (746 before and after), because the cells and the other wires around them are fixed in an ECO. The 69 violations of the ECO's own nets are of the kind that later iterations clear; trial 2's first iteration ended with the same 69.

Fix
===

``flow/eco_route.tcl``, which both ECO stages now use, takes the non-default rule off every unchanged net before detailed routing and puts it back after it, so the router keeps the trunk nets' wires as routed. The supply pins of new cells are connected before routing.

The following table compares the two trials.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Trial 1 (as in R10)
     - Trial 2 (fix)
   * - nets rerouted by detailed routing
     - 258
     - 72
   * - violations after iterations 1, 2, 3, 4
     - 1,001 (stopped)
     - 69, 5, 5, 0
   * - first iteration
     - 27 min 37 s
     - 16 min 15 s
   * - detailed routing
     - not converging (R10: stopped after 3 iterations)
     - 32 min 42 s, 33.7 GB at most
   * - hold slack at SS after the ECO
     - n/a
     - -0.1 ps, 1 endpoint
   * - setup slack at SS after the ECO
     - n/a
     - +30.6 ps

Trial 2 routed to zero violations with no antenna violation. Its DEF differs from ``6_final``'s in the wires of the 72 nets of the ECO only. The trunk nets keep their geometry, but detailed routing writes every wire back to the database, so their segments now read ``TAPER`` (default width and spacing) under the restored rule in the DEF. Their width and spacing on the layout are unchanged.

The repair itself was judged on placement estimates, as before, and left one hold endpoint at -0.1 ps at SS after extraction. Release 1.1's ECO stage meets that miss by its delay-cell swap first, so its placement and routing path does not run in ``make``, and ``7_eco`` rebuilt with ``flow/eco_route.tcl`` (commit a7d1151) has R10's DEF and netlist, byte for byte (``make revision-start-check``).

Not Run
=======

Trial 2 was not run through sign-off, since release 1.1 does not use its database. ``make eco-fault`` was not rerun here; its first iteration leaves 69 violations, so it still fails as it must.
