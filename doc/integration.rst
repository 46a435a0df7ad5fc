==========================================
Charge Spreader Integration Notes
==========================================

.. sectnum::

The charge spreader (``csu``) is a flat ASAP7 hard macro of 200.016 x 155.52 um with one supply pair, two clocks from one source, and three interfaces on three edges. It takes atoms from the pair-list block at its west edge, streams the finished charge mesh to the FFT block at its east edge, and is configured over AXI4-Lite at its north edge. The chip carries eight copies, one per simulation replica. These notes give what the chip top level must provide and what it receives. Figures that come from a run name it. R10 is the run of release 1.1, whose sign-off ended SIGNOFF PASS, and whose database ``7_eco`` the views of release 1.1 are written from. R14 is the run of release 1.2, which adds the read-only REVISION register (Charge Spreader Interface, section Registers) as an ECO on ``7_eco``; its views are written from the ECO's database ``8_revision`` (section Views). R7 was the run of release 1.0. Unless a figure names R13 or R14, whose figures are equal, it is R10's; release 1.2 keeps release 1.1's pins, outline, clock tree and placement.

Pins and Neighbours
===================

Pins lie on the edge that faces the logic they serve, as the following table gives. Positions are from the south-west corner of the die, and the core starts 2.16 um inside each edge. Every signal pin sits on one of the two layers of its edge. The exact shapes are in the abstract (``csu.lef``).

.. list-table::
   :header-rows: 1
   :widths: 9 35 9 22 25

   * - Edge
     - Ports
     - Layers
     - Range along the edge
     - Neighbour
   * - west
     - ``atom_valid``, ``atom_data[127:0]``, ``atom_last``, ``atom_ready`` (131 pins)
     - M4, M6
     - 47.52 to 108.00 um from the south edge
     - pair-list block
   * - east
     - ``mesh_valid``, ``mesh_data[255:0]``, ``mesh_last``, ``mesh_ready`` (259 pins)
     - M4, M6
     - 47.52 to 108.00 um from the south edge
     - FFT block, close by
   * - north
     - ``s_axil_*`` (106 pins)
     - M5, M7
     - 2.16 to 56.96 um from the west edge
     - register bus
   * - south
     - ``clk``, ``clk_reg``, ``rst_n``, ``rst_reg_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]`` (37 pins)
     - M5, M7
     - 56.96 to 90.22 um from the west edge
     - clock, reset and test control

The west and east pins take the middle 40% of the core height, so the two streams pass straight through the block from the pair-list block to the FFT block. The AXI pins lie over the register file in the north-west, and the south pins lie between the front end and the south row of banks, clear of the banks. Signals inside the block route on M1 to M7. M8 and M9 carry the block's supply mesh, and no signal of the top may cross the block on any layer.

Clocks
======

``clk`` and ``clk_reg`` come from one source. ``clk_reg`` is divided by two outside the block, and each of its rising edges coincides with a rising edge of ``clk``. Every path between the two domains inside the block is timed as synchronous, so the block has no synchronizer between them. The following table gives the clocks of each mode.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - func
     - shift
     - Drives
   * - ``clk``
     - 889 ps
     - 10 ns
     - datapath, banks, readout, core control, counters, scan chains 0 to 14
   * - ``clk_reg``
     - 1778 ps
     - 10 ns
     - AXI4-Lite slave and staging registers, scan chain 15

The rising edges of the two clocks must reach the ``clk`` and ``clk_reg`` pins within 20 ps of each other, at every corner and in both modes. The block's paths between the domains are timed with these 20 ps added to the uncertainty each way (47 ps for setup and 28 ps for hold). A larger skew between the pins can break setup or hold inside the block, and the timing views do not show these internal paths.

The block's own trees start at the two pins. The following table gives their insertion from the pin to the registers, which the chip tree must take into account to balance the block's registers with those of its neighbours. The ``clk_reg`` tree is balanced to the mean of ``clk`` inside the block. The timing views carry the earliest and latest insertion of each pin at their corner (``min_clock_tree_path`` and ``max_clock_tree_path``).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Run
   * - ``clk`` mean insertion
     - 377.6 ps
     - 208.4 ps
     - R10
   * - ``clk`` skew over all registers
     - 47.0 ps
     - 37.3 ps
     - R10
   * - ``clk_reg`` mean insertion after the mean of ``clk``
     - +25.2 ps
     - +28.7 ps
     - R10

Resets
======

Each clock domain has its own low-active reset pin, ``rst_n`` for ``clk`` and ``rst_reg_n`` for ``clk_reg``. The pins are asynchronous, so they may fall and rise at any time, with no timing relation to the clock. Each pin is sampled by a two-flop synchronizer in its own domain, and no flop of the block has an asynchronous reset. Assertion and release both take effect through the synchronizer, so the domain's clock must run while its reset is low, and a reset must be held low for at least four rising edges of its clock. The wire from each pin to its first synchronizer stage is held within 400 ps.

Counted in rising edges of the domain's clock, with E1 the first edge at which the pin is sampled low, the domain's ready and valid outputs are low from just after E2, and its registers take their reset values at E3. After the pin rises, the outputs may rise again just after the second edge at which it is sampled high, so the first transfer can complete at the third. The following table gives the ports during and after each reset alone. The Charge Spreader Interface, section 5, gives the effect on the registers and the mesh.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Reset
     - Ports
     - During reset
     - After release
   * - ``rst_n``
     - ``atom_ready``
     - low from just after E2, and an atom taken at E1 or E2 is discarded
     - low through CLEAR and IDLE (Charge Spreader Interface, section Timestep Sequence), until the first CTRL.APPLY
   * - ``rst_n``
     - ``mesh_valid``, ``mesh_last``
     - low from just after E2, and a stream in progress is abandoned
     - low until the next READOUT
   * - ``rst_n``
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - low from the first ``clk_reg`` edge after the core enters reset. A write accepted just before waits, and a response already owed is still given.
     - high again from the first ``clk_reg`` edge after the core leaves reset
   * - ``rst_reg_n``
     - every AXI ready and valid output
     - low from just after E2, and a transaction in progress is abandoned without a response
     - a request may be offered in the first cycle after release and is accepted once the ready outputs rise
   * - ``rst_reg_n``
     - ``atom_*``, ``mesh_*``
     - unaffected, and the core keeps running with its working set
     - unaffected

Port Budgets
============

Every output comes from a register at its edge, and every input reaches a register at its edge through at most a skid buffer's multiplexer. Budgets count from the mean clock arrival at the block's registers, so a chip tree that balances the block's registers with the neighbour's gives the neighbour's register the same reference. The outside budget is the time that the neighbour and the top's wiring may take, before uncertainty: for an input, from the launching edge to the pin, and for an output, from the pin to the capturing edge. The minimum outside delay is 0 ps on every port. The following table gives the budgets of each mode.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Ports
     - Clock
     - Outside, func
     - Outside, shift
     - Inside, func, before uncertainty
   * - ``atom_valid``, ``atom_data``, ``atom_last``, ``atom_ready``
     - ``clk``
     - 400 ps
     - 400 ps
     - 489 ps
   * - ``mesh_ready``, ``mesh_valid``, ``mesh_data``, ``mesh_last``
     - ``clk``
     - 355 ps
     - 355 ps
     - 534 ps
   * - ``s_axil_*``
     - ``clk_reg``
     - 890 ps
     - 890 ps
     - 888 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 400 ps
     - 4000 ps
     - 489 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_reg``
     - 400 ps
     - 4000 ps
     - 1378 ps
   * - ``scan_en``
     - ``clk``
     - held at 0
     - held at 1
     - the whole period
   * - ``rst_n``, ``rst_reg_n``
     - none
     - 400 ps from the pin to the first synchronizer stage
     - same
     - none

The top's wiring gets what remains of the outside budget after the neighbour's own part: its clock to output for an input of the block, and its input setup for an output of the block, both counted from the neighbour's mean register arrival. The budgets hold with the block's inputs driven by a four-drive buffer (BUFx4) and its outputs loaded with 4 fF, which are the sign-off's conditions. The timing views give the block's own part at the pin, for zero input slew and for any output load (section 7).

Power
=====

The block has one supply pair, VDD and VSS, and both pins are straps on M9. Its grid (``flow/pdn.tcl``) has M1 and M2 rails, M5 and M6 straps on a 5.4 um pitch, sparse M7 straps, and an M8 and M9 mesh on a 21.6 um pitch. The M9 straps run north to south over the core, 1.6 um wide, with nine of each net. VSS straps start at x = 5.36 um and VDD straps at x = 16.16 um, each repeating every 21.6 um. The chip grid must land on every strap. The following table gives the block's power figures.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - Value
     - Run
   * - power at full load (sustained workload), of which banks
     - 43.92 mW, 13.09 mW
     - R10
   * - current at full load, at 0.70 V
     - 62.7 mA
     - R10
   * - power when idle, of which banks
     - 14.59 mW, 13.03 mW
     - R10
   * - current when idle, at 0.70 V
     - 20.8 mA
     - R10
   * - static drop inside the block at full load, from the M9 pins
     - 1.61% (11.3 mV)
     - R10
   * - share of the 3% left for the chip grid up to the M9 pins
     - 1.39% (9.7 mV)
     - R10

The drops of the block and of the chip grid add, and together they must stay within 3% of the supply on each rail. The chip grid's share is what the block's own drop leaves, so it shrinks if a later run of the block has a larger drop. The bank power in these figures is an estimate (section 8).

Scan
====

The block has full scan, with 16 chains as the following table gives. No chain crosses from one clock to the other, and the banks are not scanned. ASAP7's scan flop has only an inverted output, so every flop of a chain inverts the data that passes it, and the pattern generator must read the chain order from the netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Chains
     - Clock
     - Flops per chain
     - Ports
     - Run
   * - 0 to 14
     - ``clk``
     - 599 or 600
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - R10
   * - 15
     - ``clk_reg``
     - 407
     - ``scan_in[15]``, ``scan_out[15]``
     - R10

The chains hold 9,394 flops in all (R10). Each chain is ordered by falling clock arrival, so its order comes from the netlist of the run, not from placement alone. They shift at 100 MHz, with both clocks at 10 ns and their rising edges coincident, and ``scan_en`` at 1. ``scan_en`` switches only between shift and capture and takes the whole period to reach every flop and clock gate. In functional operation ``scan_en`` must be held at 0, ``scan_in`` must be driven to a fixed level, and ``scan_out`` carries the last flop of each chain, which toggles with the function.

Views
=====

The block is handed over as the views of the following table, all written by ``make handoff`` from one routed database into ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Content
   * - ``csu.gds``
     - layout with top cell ``csu``, the standard cells included. The banks are empty cells, which the chip fills from the kit.
   * - ``csu.lef``
     - abstract: outline, signal pins on their edges and layers, VDD and VSS on the M9 straps, obstructions over the whole block on M1 to M8
   * - ``csu_ss_late.lib``, ``csu_ff_late.lib``
     - late timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), for max delays, with clock pin insertion, setup and hold at the inputs, the latest clock to output, leakage and area
   * - ``csu_ss_early.lib``, ``csu_ff_early.lib``
     - early timing models at the same corners, for min delays, equal to the late ones except for the earliest clock to output
   * - ``csu.v``
     - final netlist, flat, with the eight banks as instances of ``fakeregfile_128x64`` that it does not define
   * - ``csu_nominal.spef``
     - extracted parasitics, one file for each model of the kit's extraction rules (ASAP7 has one, which both corners use)
   * - ``csu.sdc``
     - constraints of modes ``func`` and ``shift`` (``SIGNOFF_MODE``), which read no other file
   * - ``MANIFEST``
     - size and SHA-256 of every file, the commit, the run and the database that made them

Release 1.2's views are written the same way from ``8_revision`` by ``make revision-handoff`` into ``build/handoff_revision``, and read back by ``make revision-handoff-check`` (R14: HANDOFF-CHECK PASS, every fault of ``make revision-handoff-check-fault`` caught). Their abstract is byte for byte release 1.1's (``make revision-lef-check``), so a top that placed release 1.1 takes release 1.2 without a change of its floorplan or pins. The netlist, GDS, parasitics and timing models differ by the nine cells of the ECO and their nets. Against the read-back table below (R10), the read-back table of R13 and R14 (``build/handoff_check_revision/clean/comparison.rst``) moved by at most 0.6 ps: the late insertion at the ``clk_reg`` pin reads 418.5 ps at SS (417.9 in R10) and 246.3 ps at FF (246.0), and the AXI4-Lite outputs' late clock to output 688.3 ps at SS (687.9), because the clock trunk nets' extraction changed slightly (runs/r13_release.rst, section Timing by Corner).

The SDC is ``constraints/csu_integration.sdc`` with the two reference registers of the port budgets named for the database, so that the budgets count from the mean clock arrival as in sign-off. It reads no other file and sets no driving cell. The timing views are written from it with the references left empty, and their setup, hold and clock to output do not depend on the port budgets. The models carry no derate and no uncertainty, so the top applies its own.

Early and Late Views
--------------------

Each corner has a late and an early view of one cell ``csu``, in libraries named after their files (``csu_ss_late`` and ``csu_ss_early``, for example). The two have the same pins and arcs, and differ only in the values of the clock-to-output tables. The top must read both views of a corner, the late one for max delays and the early one for min delays, as the following table gives. In OpenSTA that is ``read_liberty -max csu_ss_late.lib`` and ``read_liberty -min csu_ss_early.lib`` before the netlist is linked. Other timers take them as the max and min library of one corner. Neither view may be used alone for both checks, because the late and early clock to output of one output differ by up to 159.6 ps (``s_axil_wready`` rising at SS).

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Check at the top
     - View
     - Arcs that it uses
   * - setup into an input of the block
     - late
     - ``setup_rising`` at the pin
   * - hold into an input of the block
     - early
     - ``hold_rising`` at the pin
   * - setup from an output of the block
     - late
     - ``rising_edge``, the latest arrival and slew at the pin
   * - hold from an output of the block
     - early
     - ``rising_edge``, the earliest arrival and slew at the pin
   * - clock tree balancing
     - either
     - ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk`` and ``clk_reg``

OpenROAD's model writer gives each output a single arc, taken from the latest register that reaches it, and leaves out part of the wire delay from the last driver to the pin. Several outputs have a much earlier path as well, because the synchronized reset gates the ready and valid outputs through one gate. ``make handoff`` therefore keeps the writer's pins, input arcs and clock insertion, and replaces every clock-to-output table by the block's own timing. For each entry of a table's load index (1.44 to 92.16 fF, or 5.76 to 368.64 fF where the last driver is large), the load is set on every output, the output nets are read again from the SPEF, and the arrival and slew at the output pin are taken, the latest for the late view and the earliest for the early view. The tables thus include the block's own output net, so the output pins of both views carry no capacitance and the index is the top's load alone. Every view is written in a session with only its own corner loaded.

The following table gives the early clock to output of the outputs that the reset gates, at 4 fF, in the single-arc views of release 1.0, in the early views and in the block itself. The figures are in ps and come from R7's database (``7_eco``, commit c194ecc) with the SPEF extracted from it. Every other output was optimistic in the single-arc views too, by up to 21.8 ps at SS (``scan_out[8]``), since its single arc is its latest path.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Output
     - SS, single arc
     - SS, early view
     - SS, block
     - FF, single arc
     - FF, early view
     - FF, block
   * - ``s_axil_wready``
     - 543.0
     - 387.5
     - 387.6
     - 309.0
     - 226.8
     - 226.8
   * - ``s_axil_awready``
     - 534.1
     - 389.2
     - 389.3
     - 302.2
     - 227.6
     - 227.6
   * - ``s_axil_arready``
     - 536.0
     - 391.9
     - 391.9
     - 303.4
     - 228.8
     - 228.8
   * - ``s_axil_bvalid``
     - 456.2
     - 382.6
     - 382.6
     - 264.2
     - 222.6
     - 222.6
   * - ``s_axil_rvalid``
     - 457.2
     - 391.1
     - 391.1
     - 264.1
     - 226.2
     - 226.2
   * - ``atom_ready``
     - 515.6
     - 438.0
     - 438.0
     - 291.8
     - 257.8
     - 257.8
   * - ``mesh_valid``
     - 526.0
     - 450.2
     - 450.3
     - 304.3
     - 264.3
     - 264.3
   * - ``mesh_last``
     - 454.0
     - 434.6
     - 434.6
     - 267.1
     - 260.3
     - 260.4

Read-back
---------

``make handoff-check`` reads the views back. OpenSTA links both Liberty views of each corner into a top that holds one ``csu`` instance, the late one for max and the early one for min delays, and checks that they pair arc for arc and that their pins match the netlist. OpenROAD reads the abstract and checks its outline, pin edges and layers, supply pins and obstructions. KLayout reads the GDS and checks the top cell, its outline and a label on the right layer over every pin of the abstract. The hand-off SDC is read on the netlist in both modes, with both reference registers found. Then every port is timed at zero outside delay and 4 fF, without uncertainty and derates, on the model and on the block's netlist with its SPEF at the same corner. Setup, hold, clock insertion and the late and early clock to output must each agree within 1 ps, and the two views of a corner must be identical outside the clock-to-output tables. The tables are judged at 4 fF only, and their other entries come from the same timing of the block.

``make handoff-check-fault`` damages a copy of the views three times and must see the check fail each time, in the named step and on the damaged pin: 30 ps more setup on ``mesh_ready`` in the late SS view (timing), an early clock to output of ``s_axil_wready`` 30 ps later in the early SS view (timing), and ``atom_valid`` left out of the abstract (abstract).

The following table compares the timing views with the block's own timing, from ``make handoff`` and ``make handoff-check`` on the ECO stage's database (``7_eco``) of run R10, commit f710306, with the SPEF of that database. Setup and hold are at the pin, clock to output runs from the clock pin to the output pin at 4 fF, and all figures are in ps. Late figures are read from the late view and early figures from the early view. Each entry is the worst port of its group at that corner, and the last column is the largest difference over all ports of the group at either corner. The table is written by ``scripts/handoff_compare.py`` (``build/handoff_check/clean/comparison.rst``).

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 10 10 10 10

   * - Ports
     - Figure
     - SS Liberty
     - SS block
     - FF Liberty
     - FF block
     - Largest difference
   * - ``atom_valid``, ``atom_data``, ``atom_last``
     - setup at the pin
     - -22.1
     - -22.1
     - -4.7
     - -4.7
     - 0.00
   * - ``atom_valid``, ``atom_data``, ``atom_last``
     - hold at the pin
     - 269.0
     - 269.0
     - 159.7
     - 159.7
     - 0.00
   * - ``atom_ready``
     - clock to output, late
     - 618.5
     - 618.6
     - 349.7
     - 349.7
     - 0.08
   * - ``atom_ready``
     - clock to output, early
     - 529.8
     - 529.9
     - 306.4
     - 306.4
     - 0.09
   * - ``mesh_valid``, ``mesh_data``, ``mesh_last``
     - clock to output, late
     - 624.8
     - 624.8
     - 353.5
     - 353.5
     - 0.12
   * - ``mesh_valid``, ``mesh_data``, ``mesh_last``
     - clock to output, early
     - 442.3
     - 442.3
     - 243.9
     - 243.9
     - 0.19
   * - ``mesh_ready``
     - setup at the pin
     - 24.1
     - 24.1
     - 24.3
     - 24.3
     - 0.00
   * - ``mesh_ready``
     - hold at the pin
     - 278.9
     - 278.9
     - 154.3
     - 154.3
     - 0.00
   * - AXI4-Lite inputs
     - setup at the pin
     - -123.8
     - -123.8
     - -87.4
     - -87.4
     - 0.00
   * - AXI4-Lite inputs
     - hold at the pin
     - 302.3
     - 302.3
     - 182.7
     - 182.7
     - 0.00
   * - AXI4-Lite outputs
     - clock to output, late
     - 687.9
     - 687.9
     - 383.9
     - 383.9
     - 0.06
   * - AXI4-Lite outputs
     - clock to output, early
     - 497.2
     - 497.3
     - 285.7
     - 285.7
     - 0.12
   * - ``scan_in``
     - setup at the pin
     - -144.4
     - -144.4
     - -72.4
     - -72.4
     - 0.00
   * - ``scan_in``
     - hold at the pin
     - 348.9
     - 348.9
     - 193.5
     - 193.5
     - 0.00
   * - ``scan_out``
     - clock to output, late
     - 696.8
     - 696.8
     - 395.3
     - 395.3
     - 0.15
   * - ``scan_out``
     - clock to output, early
     - 475.8
     - 475.9
     - 259.5
     - 259.4
     - 0.18
   * - ``clk`` pin
     - insertion early
     - 292.6
     - 292.6
     - 158.8
     - 158.8
     - 0.00
   * - ``clk`` pin
     - insertion late
     - 390.6
     - 390.6
     - 227.1
     - 227.1
     - 0.00
   * - ``clk_reg`` pin
     - insertion early
     - 384.1
     - 384.1
     - 227.3
     - 227.3
     - 0.00
   * - ``clk_reg`` pin
     - insertion late
     - 417.9
     - 417.9
     - 246.0
     - 246.0
     - 0.00


Memory Estimates
================

The eight banks are ``fakeregfile_128x64`` macros of the kit, which has only a typical timing view and a placeholder power model. The block times them with a 10% derate at every corner, so every figure that depends on a bank's timing rests on the typical view and is an estimate. For power and drop each bank counts 1.5 mW at full load, the figure of the specification, in place of the view's clock pin energy, so the power and drop figures of section 5 are estimates too. The leakage in the timing views includes the banks' leakage from the kit's view. A real memory's views would change all of these.

Rebuilding
==========

The block and its views are rebuilt from a clean checkout with the following commands, in this order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Result
   * - ``make signoff``
     - on release 1.2's commit: synthesis through routing, fill, GDS and the ECO stage of release 1.1 (``7_eco.odb``, ``7_eco.gds``), the REVISION ECO (``8_revision.odb``, ``8_revision.gds``), every sign-off check of ``signoff/csu_revision.toml`` on that database, the project's own scripts, the hand-off views of ``8_revision`` and their read-back, with one summary (run R13, 5 h 21 min on 15 cores, 34.4 GB at most, in the ECO's detailed routing; R14 built the layout in 1 h 15 min and signed it off in 48 min on a faster machine). On release 1.1's and 1.0's commits it builds and signs off ``7_eco`` (runs R10 and R7).
   * - ``make signoff-base``
     - on release 1.2's commit: release 1.1's sign-off steps on ``7_eco``
   * - ``make final``, ``make signoff-full``
     - the same in two steps: the build alone, then the sign-off checks alone
   * - ``make handoff HANDOFF_RUN=name``
     - the views and their manifest in ``build/handoff``, from the ECO stage's database unless ``HANDOFF_STAGE`` names another stage
   * - ``make handoff-check``
     - the read-back of section 7, with the comparison table in ``build/handoff_check/clean/comparison.rst``
   * - ``make handoff-check-fault``
     - the read-back on damaged copies, which must fail
