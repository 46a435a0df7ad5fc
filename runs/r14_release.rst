====================================================
R14: Release Run of Release 1.2, REVISION from LANES
====================================================

.. sectnum::

Run
===

R14 signs off release 1.2 again on commit 7786447, after REVISION bits 23:16 were made to follow LANES. Release 1.2 had been declared on commit ee9a77b (run R13), whose RTL patch defined REVISION as the constant 0x0004_0102 in the register file, which had no LANES parameter, while the top instantiated it without passing LANES. A build at LANES = 8 therefore read 4 grid updates per cycle, although it takes an atom every 8 cycles at even dimensions. Commit 7786447 gives the register file a LANES parameter, passes the top's LANES to it and forms bits 23:16 from it; the bench patch checks those bits against LANES and against the rate at which atoms enter, and runs at LANES = 4 and at LANES = 8.

The run took place on 21 December 2026 on a new 15-core machine of 48 GB, in one fresh clone beside the locked files, with an empty HOME, an empty build folder and the flow's pinned thread counts (8, and 12 for detailed routing), in two invocations of make:

1. ``make revision-eco macro-power-lib`` on commit 699ed32 (the last commit of R13's release), 21:03 to 22:18 UTC (1 h 15 min 0 s, 34.4 GB at most, ``/usr/bin/time -v``): synthesis to release 1.1's ``7_eco``, then the REVISION ECO ``8_revision``. It was started first so that the layout could be built while the change was written, since neither depends on it.
2. ``make signoff`` on commit 7786447 in the same clone, from 22:24 UTC. The Makefile redoes a stage when the content of its inputs changes (``stage_hash``). Between the two commits no input of any stage up to ``8_revision`` changed: ``rtl/``, ``flow/``, ``constraints/``, ``mk/revision.mk``, ``eco/revision/eco.tcl`` and ``flow/eco_route.tcl`` are the same, and only the patches, ``mk/revision_signoff.mk``, ``mk/ci.mk``, ``scripts/revision_lanes.py`` and the documents differ. ``make signoff`` therefore synthesised the patched RTL, whose patch had changed, and then ran every step of the release with one summary.

The following table gives the stages' times (ORFS logs of the run).

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Stage
     - Time
     - Notes
   * - synthesis (``1_2_yosys``)
     - 48 s
     -
   * - floorplan, macros, taps, power grid
     - 24 s
     -
   * - placement
     - 3 min 45 s
     - global placement 2 min 12 s
   * - clock trees (``4_1_cts``)
     - 10 min 26 s
     -
   * - global routing (``5_1_grt``)
     - 7 min 12 s
     -
   * - detailed routing (``5_2_route``)
     - 24 min 40 s
     - 12 threads
   * - fill, merge, final report
     - 3 min 36 s
     -
   * - ECO stage of release 1.1 (``7_eco``)
     - about 4 min
     - one delay-cell swap, every wire kept
   * - REVISION ECO (``8_revision``)
     - about 20 min
     - detailed routing 12 min 8 s, 33.6 GB at most
   * - synthesis of the patched RTL
     - 56 s
     - in ``make signoff``
   * - sign-off group, side by side
     - about 24 min
     - sign-off with its fault case, beside the project's steps and the hand-off views
   * - clock report, power ratio, ``--release``
     - about 29 min
     - ``--release`` ran every check again, its fault case included
   * - ``make signoff`` in all
     - 48 min 24 s
     - 22:24 to 23:13 UTC; 12.2 GB at most (``/usr/bin/time -v``)

The stages ran about 2.5 to 3 times faster than in R13 on the machine of that day, with the same thread counts and the same results (sections Start Database and The ECO).

The Change
==========

``eco/revision/rtl.patch`` now gives ``csu_regs`` the parameter LANES (default 4), passes the top's LANES to it, and forms REVISION as ``{8'h00, 8'(LANES), 8'h01, 8'h02}``. No other value at the ports restates LANES: the patched bench passed every run at LANES = 8 but vectors (section LANES = 8), with the figures ``bench_cycles_per_atom=8`` and ``bench_updates_per_cycle=8``.

At LANES = 4 the logic is unchanged. In the working checkout, ``make revision-synth`` with release 1.2's former patch and with the new one gave netlists that differ only in 1,712 lines of ``(* src *)`` attributes, whose line numbers in ``csu.sv`` moved by two; with those lines removed the two files are equal. R14's own synthesis of the patched RTL (92,952 cells, as in R13) equals them in the same way. ``make revision-cones`` in R14 compared it with release 1.1's synthesis register by register: 1,059 functions of ``csu_regs``, exactly the five registers of ``eco/revision/changed_registers.txt`` differ (``s_axil_rdata[1]``, ``[8]``, ``[18]``, ``s_axil_rresp[1]`` and ``error``), and every other register, enable and output was proved equal. Its fault case was refused as it must.

LANES = 8
=========

``eco/revision/tb.patch`` takes REVISION's expected value from the bench's LANES, and the regs run's new ``revision_rate`` staged an 8 x 8 x 4 grid, sent 24 atoms without backpressure, measured the interval at which atoms entered from the eighth on, and checked bits 23:16 against LANES and against 64 divided by that interval. The bench does not override parameters, so ``make revision-lanes8`` makes copies of the patched RTL and bench with the top's default and the bench's setting at LANES = 8 (``scripts/revision_lanes.py``) and runs the bench on them. The vectors run is left out there, because its files in ``tests/cases`` hold the conflict counts of LANES = 4 (it failed on ``vectors_odd.hex``, 84 conflict cycles in the file against 250 at LANES = 8, when it was tried).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - new bench, new RTL, LANES = 4 (``revision-function`` in CI; sign-off's ``bench`` in R14)
     - 16 of 16 runs passed; ``revision: bits 23:16 read 4, LANES = 4, an atom every 16 cycles``
   * - new bench, new RTL, LANES = 8 (``make revision-lanes8``, R14)
     - 15 of 15 runs passed; ``revision: bits 23:16 read 8, LANES = 8, an atom every 8 cycles``
   * - new bench, register file instantiated without LANES, LANES = 8 (``make revision-lanes8-fault``, R14)
     - failed in the regs run, as it must: ``read of 03c gave RRESP 0 and RDATA 00040102, expected 0 and 00080102``
   * - new bench, release 1.2's former RTL patch, LANES = 8 (working checkout, once, before the mend was committed)
     - failed in the regs run on the same read, with the same message

Start Database
==============

``make revision-start-check`` compared ``7_eco.def`` and ``7_eco.v`` with R10's SHA-256 sums (``eco/revision/release_1_1.sha256``): both matched, and the fault case with one via moved failed. ``7_eco``'s stage swapped the same buffer as in R10 and R13.

The ECO
=======

``eco/revision/eco.tcl`` is unchanged. It added the same nine cells and routed the same 23 nets as in R13:

::

  [INFO FLW-0986] REVISION: 9 cells added, read-error term u_regs/_1814_
  [INFO FLW-0970] ECO: 9 cells added, 0 resized, 0 removed, 23 nets to route
  [INFO FLW-0976] ECO: non-default rules of 186 unchanged nets taken off for the route
  [INFO DRT-0199]   Number of violations = 38.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.

R13's ``8_revision`` files were on the machine that was replaced, so they could not be compared byte for byte. R14's have these SHA-256 sums, for later runs to compare with: ``8_revision.def`` 65d13869e19ca4b1ca3b6bc9c803ef4fa98ac2ab14339a5454edb38e097aee80, ``8_revision.v`` 0597f8b19cd6c0afd8787359663ca9013b1a5d073ccfcf8d709447adcfd86412.

Sign-off
========

``signoff run signoff/csu_revision.toml --record`` ran every check on ``8_revision`` in modes ``func`` and ``shift`` at SS, TT and FF, and ended:

::

  SIGNOFF PASS csu_revision: 30 passed; not applicable: antenna, rebuilt, levels, record

The record check wrote its 22 figures to ``runs/signoff.csv``, and they equal R13's rows there, so the file did not change. Sign-off's figures are therefore R13's:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - R14
     - R13
   * - setup slack, func, SS / TT / FF (ps)
     - +30.62 / +167.00 / +230.99
     - the same
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +2.68 / +10.24 / +5.17
     - the same
   * - setup slack, shift, SS / TT / FF (ps)
     - +283.34 / +312.98 / +328.99
     - the same
   * - cells added, moved, removed, resized
     - 9, 0, 0, 0
     - the same
   * - nets rerouted
     - 211
     - the same
   * - ports, pins, pin order, outline, clock tree, placement
     - 0 changes
     - the same
   * - placed cells, standard-cell area
     - 96,203; 12,172.3 um2
     - the same
   * - synthesized cells (patched RTL)
     - 92,952
     - the same
   * - power at full load, IR drop
     - 43.92 mW; 1.61% (11.3 mV)
     - the same
   * - utilization
     - 49.20%
     - the same

``equiv`` proved the final netlist equal to the patched RTL's synthesis (300 of 300 outputs, 9,410 of 9,410 registers' next states, with ``scan_en`` = 0 and the scan outputs not compared). ``rtl`` compared the synthesis with the patched RTL: 300 of 300 outputs and 9,421 of 9,432 registers' next states proved equal; the other 11, weight registers of the index unit (``u_front.u_index.charge_weight[63]``, ``finish_weight3[15]``, ``weight3[15]`` and 8 more), rest on 64 random runs of 20,000 cycles with no difference, which sign-off notes as not a full proof. Every register of the register file was proved. The bench passed its 16 runs, coverage and mutants passed (the one control survivor is release 1.1's, ``u_front.u_index.advance`` stuck at 1), and the configuration's fault case ``revision_net_unrouted`` failed in ``routing``, as it must.

``signoff run signoff/csu_revision.toml --release`` then ran in the same clone, as the last step of ``make signoff``, with the lock and the record (24 of 24 items) checked, and ended:

::

  SIGNOFF PASS csu_revision: 31 passed; not applicable: antenna, rebuilt, levels

The hand-off views' read-back table (``build/handoff_check_revision/clean/comparison.rst``) gives R13's figures, for instance 418.5 ps of late insertion at the ``clk_reg`` pin at SS, 246.3 ps at FF, and 688.3 ps of late clock to output on the AXI4-Lite outputs at SS.

Other Steps
===========

The project's own steps of ``make signoff`` (logs in ``build/signoff/steps`` of the clone):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - ``revision-start-check`` and its fault
     - ``7_eco.def`` and ``7_eco.v`` have R10's sums; a DEF with one via moved failed
   * - ``revision-cones`` and its fault
     - the five listed registers differ, every other function proved equal; the fault case was refused (section The Change)
   * - ``revision-bench-locked``
     - the locked bench, unchanged, passed its 16 runs on the patched RTL
   * - ``revision-bench-fault``
     - the patched bench failed on release 1.1's RTL in the regs run, on REVISION: ``read of 03c gave RRESP 2 and RDATA 00000000, expected 0 and 00040102``
   * - ``revision-lanes8`` and its fault
     - section LANES = 8
   * - ``four-state-revision``
     - FOUR-STATE PASS on the patched RTL
   * - ``revision-scan-shift``
     - SCAN-SHIFT PASS: all 16 chains of ``8_revision.v`` returned their patterns
   * - ``revision-utilization``
     - 49.20% with taps and banks, 48.73% without taps
   * - ``revision-power-idle``, ``revision-power-ratio``
     - standard cells idle over full load 5.04% (limit 15%)
   * - ``revision-lef-check-fault``
     - the abstracts of ``7_eco`` and ``8_revision`` are equal; one with a pin moved failed
   * - ``revision-handoff-all``
     - the views from ``8_revision`` in ``build/handoff_revision``, HANDOFF-CHECK PASS, and every fault of the read-back caught
   * - ``revision-clock-report``
     - PASS at SS, TT and FF, SLVT share 0.32%
   * - ``revision-release``
     - ``SIGNOFF PASS csu_revision: 31 passed; not applicable: antenna, rebuilt, levels``

``make signoff`` ended:

::

  make signoff on 7786447:
    revision-signoff-full: passed
    ...
    revision-lanes8: passed
    revision-lanes8-fault: passed
    ...
    revision-release: passed
    verdict: SIGNOFF PASS csu_revision: 30 passed; not applicable: antenna, rebuilt, levels, record
  signoff: 18 passed, 0 failed

The tree had no uncommitted change at the summary: the record check rewrote ``runs/signoff.csv`` with the same figures.

One Invocation
==============

After the release commit was recorded, ``make signoff`` ran once more on commit 7786447 in a second fresh clone with an empty HOME and an empty build folder, as one invocation, 23:18 to 01:28 UTC (2 h 9 min 48 s, 34.6 GB at most). It built release 1.1's database and the ECO from synthesis and ended with the same summary, ``signoff: 18 passed, 0 failed``, the same verdict and ``--release`` SIGNOFF PASS (31 passed). Its ``8_revision.def`` and ``8_revision.v`` have the sums of section The ECO, every figure of sign-off's report equals the first clone's but the ``rtl`` check's simulation time, and ``runs/signoff.csv`` was left unchanged again.

CI
==

``.ci/run`` on commit 7786447, in a clean clone with an empty HOME, beside the clock tree stage of the first invocation, passed its 17 steps in 6 min 37 s, the LANES = 8 bench and its fault case among them.

Not Run and Unchecked
=====================

* The first clone's two invocations are backed by the second clone's single one (section One Invocation).
* ``make signoff-base`` (release 1.1's configuration on ``7_eco``) was not run; ``7_eco``'s DEF and netlist equal R10's, which signed it off.
* ``make eco-fault`` was not run again; R13 ran it.
* The vectors run at LANES = 8 (its files hold the conflict counts of LANES = 4), and synthesis, layout or sign-off at LANES = 8, which is not a delivered build.
* The ``TAPER`` wires of the 185 trunk nets that sign-off counts as rerouted stay as in R13 (runs/r13_release.rst, section Not Run and Unchecked).
