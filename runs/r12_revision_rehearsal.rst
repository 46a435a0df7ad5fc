==========================================
R12: Rehearsal of Release 1.2
==========================================

.. sectnum::

Run
===

R12 ran release 1.2's ``make signoff`` on release 1.1's database, to try the REVISION ECO, its sign-off configuration and every step of the summary before the release run. It ran on 21 December 2026 on the 15-core machine of 48 GB, in a fresh clone with run R10's build folder (clone B's) copied in, so it is not the release run: no stage before the ECO stage was built in it.

* Commit a7d1151: the stages up to the finish have R10's inputs, so the Makefile's content hashes kept them. The ECO stage ran again, because ``flow/eco.tcl`` now sources ``flow/eco_route.tcl``. It swapped the same buffer and kept every wire, and its ``7_eco.def`` and ``7_eco.v`` have R10's SHA-256 sums (``make revision-start-check``). The REVISION ECO then routed to zero violations, but sign-off's idle power run failed at its first read of the netlist: a new cell and its output net shared the name ``u_regs/revision_data_1``, which Yosys refuses (``Cannot add cell `\u_regs/revision_data_1' because a signal with the same name was already created``). The run was stopped there.
* Commit 0c4ef51: the cells are named ``u_regs/eco_revision_*`` (commit 8f43a2f), and the hand-off views run beside the sign-off checks. ``make signoff`` ran again in the same clone; ``7_eco`` was kept by its hash and the REVISION ECO ran again.

ECO
===

The script found the five registers of the change by name and the read-error term (``u_regs/_1814_``) behind RRESP's D input, added nine cells and connected their supply pins, and legalised them with every other cell locked (largest move 0.9 um from the mean place of their connections):

.. code-block:: text

   [INFO FLW-0986] REVISION: 9 cells added, read-error term u_regs/_1814_
   [INFO FLW-0970] ECO: 9 cells added, 0 resized, 0 removed, 23 nets to route
   [INFO FLW-0976] ECO: non-default rules of 186 unchanged nets taken off for the route

Detailed routing left 38, 4, 4 and 0 violations after its four iterations (34 min 39 s, 33.4 GB at most), and no antenna violation. The stage's own timing on its extraction is unchanged, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (ps)
     - ``7_eco``
     - ``8_revision``
   * - setup slack, SS
     - +30.6
     - +30.6
   * - hold slack, SS
     - +2.3
     - +2.3
   * - setup slack, FF
     - +231.3
     - +231.2
   * - hold slack, FF
     - +5.2
     - +5.2
   * - cells without fill
     - 100,970
     - 100,979
   * - nets rerouted
     - n/a
     - 23

Sign-off steps
==============

The sign-off group then ran side by side in the same clone. These results were read from their logs while the run went on:

* ``signoff run signoff/csu_revision.toml --record``: passed placement, size, grid, structure, macros, bench, design, coverage, crossings, mutants, parasitics, electrical, slack, corners, frozen (6 of 6 items), gatesim, equiv, lvs, power, rtl, exceptions, constrained, clocks, sdc, ir, drc, routing and goals (10 of 10 items); lock was not applicable, because the clone had no locked files beside it, and antenna, rebuilt and levels were not applicable. Its faults and record checks were still running.
* Passed: the four-state reset simulation of the patched RTL, the patched bench on release 1.1's RTL (it failed there on REVISION, as it must), the locked bench on the patched RTL, the cone comparison of the two syntheses and its fault case (five registers), the abstract against release 1.1's and its fault case (the abstracts are equal), the idle power (14.585 mW in total), scan shift on every one of the 16 chains of ``8_revision.v``, the start check and its fault case, utilization (49.20% after routing), and the hand-off views with their read-back (HANDOFF-CHECK PASS, every fault caught).

The machine was then stopped, and every run with it, before sign-off's faults and record checks ended and before the second group (the clock report, the power ratio and ``--release``) started. The build folder did not survive. So R12 has no verdict and no recorded figures: ``runs/signoff.csv`` holds none of its rows, and the figures above are read from logs that are not kept. Release 1.2's run, from a clean clone of the release commit, is R13 (``r13_release.rst``).
