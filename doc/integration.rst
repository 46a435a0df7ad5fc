==========================================
Charge Spreader Integration Notes
==========================================

.. sectnum::

The charge spreader is a flat hard macro with one supply pair, two clocks and three interfaces on three edges. The chip carries eight copies, one per simulation replica. These notes give what the top level must provide and what it receives.

Views
=====

The macro is handed over as the views in the following table, all built by ``make views`` from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - layout of the macro, kit cells included
   * - LEF
     - abstract with pins on M4 to M7 and supply pins on M9
   * - Liberty
     - timing models at the SS and FF corners, each written in a session of its own
   * - Verilog
     - final netlist with scan
   * - SPEF
     - extracted parasitics of the final layout
   * - SDC
     - constraints of modes ``func`` and ``shift``

Clocks
======

``clk`` (889 ps) and ``clk_reg`` (1778 ps) come from one source. ``clk_reg`` is divided by two outside the macro, and each of its rising edges must coincide with a rising edge of ``clk``. Paths between the two domains inside the macro are timed with 20 ps of extra uncertainty each way, so the skew between the ``clk`` and ``clk_reg`` pins, at every corner, must stay within 20 ps. A larger skew can break hold inside the macro, and the Liberty model does not show these internal paths.

In scan shift both clocks run at 10 ns with coincident edges, and ``scan_en`` is 1. In functional operation ``scan_en`` must be held at 0.

Resets
======

``rst_n`` and ``rst_reg_n`` are asynchronous and low active, and each is synchronized inside the macro. Each must stay low for at least four edges of its clock. The two resets may be used apart. The effect of each alone is given in the Charge Spreader Interface, section 5.

Interfaces
==========

The following table gives the timing budgets outside the macro, from the mean clock arrival at its registers.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 40

   * - Ports
     - Clock
     - Budget
     - Edge and neighbour
   * - ``atom_*``
     - ``clk``
     - 400 ps
     - west, pair-list block
   * - ``mesh_*``
     - ``clk``
     - 355 ps
     - east, FFT block close by
   * - ``s_axil_*``
     - ``clk_reg``
     - 890 ps
     - north, register bus

Power
=====

The macro's supply pins are on M9 and its grid reaches M1 through M8 and M9 straps. Signals use M1 to M7 only, so M8 and M9 above the macro belong to the chip's power. Static drop inside the macro is held within 3% of each rail at full load, counting 1.5 mW for each SRAM. The drop of the chip grid above it adds to that figure and must be budgeted at the top level.
