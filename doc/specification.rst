==========================================
Charge Spreader Specification
==========================================

.. sectnum::

Design
======

The charge spreader (``csu``) spreads point charges onto a periodic 3-D mesh with fourth-order B-splines, for one replica of a molecular dynamics simulation. It is a flat ASAP7 macro that runs at 1.125 GHz and holds its replica's whole charge mesh, up to 16 x 16 x 8 points, in eight two-port SRAM banks.

An atom enters on a 128-bit stream at the west edge. Its position is multiplied by the upper-triangular inverse box matrix and reduced to fractional box coordinates, which are scaled by the grid dimensions and turned into a 4 x 4 x 4 stencil of 64 weighted charges. Eight lanes multiply the charge by the stencil weights, and an 8 x 8 crossbar steers each product to one of eight banks, where a read-add-write adds it to the stored point. At the end of a timestep the mesh streams out at the east edge, 256 bits per cycle, and is cleared as it is read. Configuration is written over AXI4-Lite at the north edge.

The ports, registers, data formats and the outcome of every collision are given in the Charge Spreader Interface. This document gives the arithmetic, the internal organisation, the floorplan and the clocking.

Clocks, Resets and Modes
========================

The block has two clocks from one source. ``clk_reg`` is ``clk`` divided by two outside the block, and its rising edges coincide with rising edges of ``clk``. Every path between the domains is timed, so no synchronizer stands between them. The following table lists the clocks of each mode.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Clock
     - func
     - shift
     - Use
   * - ``clk``
     - 889 ps
     - 10 ns
     - datapath, banks, readout, core control, counters
   * - ``clk_reg``
     - 1778 ps
     - 10 ns
     - AXI4-Lite slave and staging registers

Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock in every mode. Paths between ``clk`` and ``clk_reg`` carry another 20 ps each way for the skew allowed between the two clock pins (Charge Spreader Integration Notes, section 2), so 47 ps for setup and 28 ps for hold. In mode ``func`` ``scan_en`` is held at 0, and in ``shift`` at 1. The flow's own constraints leave ``scan_en`` free so that placement and hold repair also see the shift paths.

Each reset pin passes through its own two-flop synchronizer (``csu_reset_sync``) in its domain and is then a synchronous reset. No flop has an asynchronous reset, so every flop has a scan equivalent. The synchronized reset also gates the ready and valid outputs of its domain in the cycle in which the logic behind them enters reset, so no transfer completes into logic that is being reset. The core reset also holds the AXI address and data ready outputs low, and a write that would take effect while the core is in reset waits until the reset has ended, because the command would otherwise be lost. The edge-by-edge behaviour is in the Charge Spreader Interface, section 5.

Counters live in the ``clk`` domain, because a conflict cycle can repeat every cycle. A CTRL command is a register pulse of one ``clk_reg`` cycle, two ``clk`` cycles long, so the core acts on its rising edge only.

Datapath
========

The units in data flow order are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 20 46 20

   * - Unit
     - Module
     - Function
     - Rate
   * - Input
     - ``csu_atom_skid``
     - two-entry skid buffer on the atom stream
     - 1 atom per cycle
   * - Transform
     - ``csu_transform``
     - fractional coordinates from the inverse box
     - 1 atom per 8 cycles
   * - Index
     - ``csu_index``
     - grid index, four B-spline weights per dimension, and the four charge products qz of the atom
     - 1 atom per 8 cycles
   * - Wrap
     - ``csu_wrap``
     - stencil indices modulo K, bank mapping, group schedule
     - 8 points per cycle
   * - Weights
     - ``csu_weights``
     - weight products wxy of each group, passed with the group's qz pair
     - 1 group per cycle
   * - Lanes
     - ``csu_lane``
     - point product, LANES copies
     - 1 point per lane per cycle
   * - Crossbar
     - ``csu_crossbar``
     - steers LANES points to 8 banks
     - 8 points per cycle
   * - Accumulate
     - ``csu_acc_slice``
     - read-add-write with forwarding, readout read and clear, 8 copies
     - 1 point per bank per cycle
   * - Bank
     - ``csu_bank_ram``
     - wrapper of ``fakeregfile_128x64``, 8 copies
     - 1 read and 1 write per cycle
   * - Readout
     - ``csu_readout``
     - mesh stream with credits and backpressure
     - 256 bits per cycle
   * - Control
     - ``csu_ctrl``
     - timestep sequence, pending and working configuration, counters
     -
   * - Registers
     - ``csu_regs``
     - AXI4-Lite slave and staging registers
     -
   * - Clock gate
     - ``csu_clock_gate``
     - wrapper of the ASAP7 ICG cell
     -
   * - Reset
     - ``csu_reset_sync``
     - two-flop reset synchronizer
     -

The front end (``csu_front``) groups the transform, index, wrap, weights, lanes and crossbar. LANES is the sizing parameter, with legal values 4 and 8. Values 5 to 7 would need a scheduler that mixes atoms in one cycle and are not built. The first synthesis at LANES = 8 gave 75,508 cells, against the 42,000 planned, so LANES is set to 4, the legal value nearest the planned size (section 9). The block then does 4 grid updates per cycle and takes one atom every 16 cycles at even dimensions.

Arithmetic
==========

Every step below is exact integer arithmetic, and the result of each step is the one stated. Two rounding functions are used:

* rnd16(v) = floor((v + 2^15) / 2^16), for any signed integer v, which rounds to nearest with ties toward plus infinity,
* div6(a) = floor((a + 3) / 6), for a >= 0, which rounds a / 6 to nearest with ties up.

Transform
---------

The coordinates x, y and z are signed 32-bit integers with 20 fraction bits, and the coefficients H00, H01, H02, H11, H12 and H22 are signed 32-bit integers with 30 fraction bits. The transform forms the exact sums

* Sx = H00 x + H01 y + H02 z,
* Sy = H11 y + H12 z,
* Sz = H22 z,

each with 50 fraction bits. The fractional coordinate fd (d = x, y, z) is bits 49 to 18 of Sd in two's complement, read as an unsigned 32-bit fraction. This is frac(Sd / 2^50) truncated to 32 bits, and it lies in [0, 1) for negative sums too. Only the low 50 bits of each product contribute.

Index
-----

For each dimension with grid size Kd the index unit forms the 37-bit product ud = fd Kd. The grid index md is bits 35 to 32 of ud and lies in 0 to Kd - 1. The weight fraction wd is bits 31 to 16, an unsigned 16-bit fraction (truncated).

B-spline weights
----------------

The four weights W0 to W3 of one dimension are unsigned 16-bit fractions computed from w (the dimension's wd) as follows, with v = 65536 - w:

* w2 = rnd16(w w) and w3 = rnd16(w2 w),
* v2 = rnd16(v v) and v3 = rnd16(v2 v),
* W0 = div6(v3), the value (1 - w)^3 / 6,
* W3 = div6(w3), the value w^3 / 6,
* W2 = div6(65536 + 3 w + 3 w2 - 3 w3), the value (-3 w^3 + 3 w^2 + 3 w + 1) / 6,
* W1 = 65536 - W0 - W2 - W3, the value (3 w^3 - 6 w^2 + 4) / 6.

v, v2 and v3 reach 65536 at w = 0 and need 17 bits. W1 never falls below 1/6, so it is the one derived from the others. The four weights then sum to exactly 65536 and none is negative. At w = 0 they are (10923, 43690, 10923, 0), and at w = 65535 they are (0, 10923, 43691, 10922).

Stencil offset i = 0 to 3 in dimension d has weight Wd_i (W_i of that dimension) and grid index gd_i = (md - 3 + i) mod Kd. Since md is at most Kd - 1, only md - 3 + i < 0 wraps, by adding Kd.

Point values
------------

The point at stencil offset (i, j, k) receives

* wxy_ij = rnd16(Wx_i Wy_j), an unsigned 16-bit fraction,
* qz_k = rnd16(q Wz_k), a signed 32-bit value with 28 fraction bits,
* p_ijk = rnd16(qz_k wxy_ij), a signed 32-bit value with 28 fraction bits,

and the mesh point (gx_i, gy_j, gz_k) becomes its old value plus p_ijk modulo 2^32. Mesh points use the charge's format. Because wrapping addition is associative and commutative, the final mesh does not depend on the order of updates.

Banks, Groups and Conflicts
===========================

A grid point (gx, gy, gz) lives in bank b = 4 gz[0] + 2 gy[0] + gx[0]. Its word address is {gx[3:1], gy[3:1], gz[2]} (7 bits) and its half is gz[1]. Half 0 is bits 31:0 of the 64-bit word and half 1 bits 63:32. The grid is at most 16 x 16 x 8 points, so each bank holds 256 points in 128 words.

The 64 stencil points of an atom are issued in eight groups, one for each choice of the high bits (ax, ay, az) of the three offsets. Group (ax, ay, az) holds the offsets i = 2 ax + bx, j = 2 ay + by, k = 2 az + bz for the eight choices of (bx, by, bz), a 2 x 2 x 2 cube of grid points. At LANES = 8, lane 4 bz + 2 by + bx carries the point (bx, by, bz). Groups issue in the order 4 az + 2 ay + ax, which cannot be seen at the ports.

Two adjacent offsets of one dimension have different parity unless the pair wraps an odd dimension (gd = Kd - 1 followed by 0). A group has one point in each bank when no pair wraps an odd dimension. When pairs in n dimensions wrap an odd dimension, the eight points fall into 2^(3-n) banks with 2^n points each. A bank takes one point per cycle, so the group takes

* max(1, 2^n) cycles at LANES = 8,
* max(2, 2^n) cycles at LANES = 4.

The cycles beyond the group's minimum (1 at LANES = 8, 2 at LANES = 4) are conflict cycles, counted in CONFLICTS. For example, at Kx = Ky = 9, Kz = 5 and m = (2, 2, 2) the offsets give the indices (8, 0, 1, 2) in x and y and (4, 0, 1, 2) in z. Group (0, 0, 0) puts all eight points into bank 0 and takes 8 cycles. The atom takes 27 cycles with 19 conflict cycles at LANES = 8, and 28 cycles with 12 conflict cycles at LANES = 4. With even dimensions an atom takes 8 cycles at LANES = 8 and 16 at LANES = 4.

The wrap unit computes the bank of every point and the one-hot crossbar selects one cycle ahead of the lanes. It registers each bank's word address, half and valid at the stage of the lane registers, so the crossbar itself selects only the 32-bit product. Only the product, the word address and the half cross to the slices, so the SRAM read never crosses the die.

Accumulate Pipeline
===================

Each bank has its own accumulate slice, placed beside it. The slice stages are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Stage
   * - A0
     - slice input register (word address, half, product, valid)
   * - A1
     - read address captured by the SRAM
   * - A2
     - read data and half select registered
   * - A3
     - forwarding select and 32-bit add, sum registered
   * - A4
     - write with the write mask of the half, captured by the SRAM

The read address to write-back distance is 3 cycles. A read that meets a write to the same word on the same edge returns the old data. An update therefore takes the youngest matching value among the sums of the three older updates still in flight, or the read data if none matches. Matching compares the word address and the half. The two halves of a word are written through the per-bit write mask, so an update to one half never disturbs the other. The cycle-by-cycle rule, and the model that checks it, are in the Accumulate Pipeline Model.

Timestep, Readout and Clear
===========================

The core runs CLEAR after a core reset, writing zero to every word of every bank, and then waits in IDLE for the first APPLY. In ACCUMULATE it passes atoms from the input buffer to the front end, until an atom marked last leaves the buffer or a FLUSH ends the timestep (Charge Spreader Interface, section 3.2). DRAIN waits until the front end and every slice are empty. READOUT streams and clears the mesh, and ACCUMULATE then resumes. The input buffer keeps ``atom_ready`` a flop output, so it may take up to two atoms of the next timestep after ``atom_last``. It holds them until ACCUMULATE resumes.

The working set of GRID and coefficients is loaded from the pending set only while the front end is empty, as the Charge Spreader Interface, section 3.1, states. The front end and readout use the working set throughout the timestep.

Readout reads the same word from all eight banks in one cycle, which gives 16 points in two beats. Words are read in beat order, word {bx, by, bz[1]} for beats (bx, by, bz), and a word gives one beat only where Bz is odd and bz[1] reaches its upper value. Reads are issued against credits from an output buffer of at least six beats, which covers the read latency across the die and sustains one beat per cycle. Each word is written to zero in the cycle after its read, which is safe because the buffer has already reserved room for its data. ``mesh_ready`` drives the output stage's load enable directly. The readout clears every word that the timestep can have written, because all indices lie below the working dimensions.

Memories
========

The eight banks are ``fakeregfile_128x64`` macros of ASAP7, 8.36 x 33.6 um, with one read port and one write port on separate clock pins and a per-bit write mask. Both clock pins of a bank are on the slice clock. Their pins lie on one long edge on M4, and M1 to M4 are blocked over the macro. The kit ships only a typical Liberty view, so the macro is timed with a 10% derate. Clock to output is then 240 ps, and setup and hold are 50 ps.

The project simulates the banks with its own model (``fakeregfile_128x64`` in ``rtl/models``), which has the macro's real ports: ``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``, ``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in`` and ``wmask_in``. Enables and mask bits are active high. A read returns the word as it was before any write on the same edge.

The kit's view gives each clock pin a placeholder energy of 1.345 pJ per edge, about 6 mW per bank at full rate. Power and IR analysis therefore use a run-time copy of the view without its power tables, and count 1.5 mW for each bank. Macro power in every report is this estimate.

Size
====

The plan estimated 42,000 synthesized cells at LANES = 8 and about 50,000 placed cells with scan, clock tree and repair buffers, of which about 10,500 flops. The largest parts were to be the lanes (about 12,000 cells), the front end (8,000), the accumulate slices (7,000), the readout with its buffer (3,000) and the crossbar (3,000). The first synthesis gave 75,508 cells at LANES = 8. At LANES = 4, with the front end split into more stages for 889 ps and ABC's delay script, the block has 92,969 synthesized and 92,999 placed cells (9,394 flops) in 11,829 um2 of standard cells. The run records give the counts by unit.

The planned size is therefore the size measured at LANES = 4: about 93,000 synthesized cells, and 98,388 placed cells after closure (run R6), of which 3,582 are hold buffers. The first figure of 50,000 placed cells was an estimate, so neither the function nor LANES is changed to meet it.

The plan estimated 7,400 um2 of standard cells and 2,250 um2 of SRAM, a core of about 19,700 um2 (160 x 123 um at 1.3:1) at a starting utilization of 47% (standard cells and macros over the core). The floorplan script sizes the core from the synthesized area at 47%, which now gives 195.7 x 151.2 um. The outline is fixed at RTL freeze from the measured area.

Floorplan
=========

The floorplan follows the data flow from west to east. The regions are given in the following table as fractions of the core width W and height H.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Region
     - Place
   * - input, transform, index, wrap, weights
     - west, 0 to 0.28 W, below the register file
   * - register file and AXI4-Lite
     - north-west, 0 to 0.28 W, top 0.2 H
   * - lanes
     - 0.28 to 0.45 W at full height, and the centre band to 0.55 W
   * - crossbar
     - centre band, 0.55 to 0.75 W, at the centroid of the eight slices
   * - banks
     - two rows of four, flush with the north and south core edges, 0.45 to 0.93 W
   * - accumulate slices
     - in the channel between the two banks of each facing pair
   * - readout
     - centre band, 0.75 W to the east edge

Banks stand upright in facing pairs, one mirrored (MY) so that both pin edges face a shared channel of about 15 um that holds the two slices. The core is 195.696 x 151.2 um and the 33.6 um banks sit flush with both edges, so the centre band between the rows is 84.0 um high. The lanes, the densest logic, get about 6,700 um2 for about 1,700 um2 of cells. Macros keep a halo for taps and hold buffers. The regions are placement intent, checked on the density map, and become guides only where the placer strays.

Pins are on M4 and M6 on the west and east edges and on M5 and M7 on the north and south edges. The atom pins are centred on the west edge and the mesh pins on the east edge. The AXI pins lie over the register file, between 0 and 0.28 W on the north edge. Clock, reset and scan pins lie on the south edge between 0.28 and 0.45 W, clear of the south bank row.

Timing Budget
=============

At SS with 27 ps of uncertainty and 5% derates, about 700 ps of logic remains per stage after flop overhead and skew. Multipliers are pipelined to fit. The crossbar takes one full cycle from the lane register, through the one-hot AND-OR select, to the slice input register about 100 um away. The SRAM read stage uses about 350 ps, and the forwarding select and 32-bit add close in one cycle.

Every output comes from a flop at its edge. Every input reaches a flop at its edge through at most a skid buffer's mux, and ``mesh_ready`` drives the output stage's enable. The following table gives the port budgets before uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Ports
     - Clock
     - Outside
     - Inside
   * - ``atom_*``
     - ``clk``
     - 400 ps
     - 489 ps
   * - ``mesh_*``
     - ``clk``
     - 355 ps
     - 534 ps
   * - ``s_axil_*``
     - ``clk_reg``
     - 890 ps
     - 888 ps

Clock and Power
===============

Each clock has one tree from its south pin. The tree builder runs without dummy loads, and every tree buffer is then taken down to the smallest of BUFx4, BUFx5 and BUFx8 that keeps its output slew within 45 ps at SS, which leaves 15 ps of the 60 ps clock pin limit at TT. The builder balances each gated net on its own, so the gated branches of one clock arrive at different times. Each branch whose mean insertion lies below the latest branch of its clock, counting branches of 8 registers or more, gets a chain of BUFx2 in front of its gate, about 18 ps a step at SS. The ungated registers of each clock count as one branch, with the chain in front of their tree's first buffer. The builder still adds about 40 delay buffers of its own above the gates, which the downsizing does not touch.

The SRAM clock pins are detached before tree synthesis and then driven by a copy of their slice's clock gate, placed beside the bank, on the same enable and test enable. The copy takes its clock from above the slice's delay chain, so that the bank is clocked about 50 ps ahead of the slice's flops, which meets the SRAM's input hold with few buffers, and buffers behind the copy take up any excess lead. The ``clk_reg`` tree is balanced to the mean insertion of ``clk`` by buffers at its root, because the register file feeds the core's configuration.

Hold is repaired to 12 ps at FF after the tree and again at global routing, because routing took up to 10.6 ps from paths repaired to 15 ps in release 1.0. The repair may use the kit's delay cell HB4xp67, which adds about 28 ps at FF where BUFx2 adds 11 ps.

Clock gates are ``csu_clock_gate`` wrappers. Every ICG, including those that synthesis makes for register enables, has its test enable on ``scan_en``, so that shift reaches every flop. The front end, each lane, each slice and the readout have their own gate, and synthesis gates every register enable. When the block waits, only the control, the input buffer's valid and the register file are clocked.

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, sparse M7 straps and an M8 and M9 mesh. The block's power pins are on M9, and each SRAM gets M5 straps across its M4 supply pins. Static drop must stay within 3% of each rail at full load with 1.5 mW per SRAM.

Cells are LVT by default. SLVT is used only where repair needs it, and stays at or under 25% of cells. RVT may replace LVT on paths with slack to save leakage.

Test
====

Scan uses 16 chains, 15 on ``clk`` and one on ``clk_reg``, so no chain crosses clocks. ASAP7's scan flop has only QN, so chains invert. The SRAMs are not scanned, and no chain ends on a synchronizer's first stage. The chains are stitched after the first global placement: the flops of each clock net of ``clk`` are taken together, net after net from west to east, and that sequence is cut into fifteen chains of equal length. After the clock tree, each chain is reordered by falling clock arrival (Charge Spreader Integration Notes, section Scan). The chains hold 599 or 600 flops on ``clk`` and 407 on ``clk_reg``.

The testbench is written from this specification and the Charge Spreader Interface, and checks the mesh, the beat stream and the counters against its own reference. Its sustained workload at even dimensions prints ``FIGURE cycles_per_atom`` and ``FIGURE updates_per_cycle`` and gives the activity for power, and an idle run gives the idle power figure. The reference model in ``model/`` computes the same mesh, beat stream and counters in Python and writes test vectors into ``tests/cases/``.

Releases and ECOs
=================

Release 1.0 and release 1.1 are built from the RTL in ``rtl/`` by the flow in ``flow/``. Release 1.1 ends in the ECO stage's database ``7_eco``, which holds the timing repair that the extracted routing needed (one delay-cell swap in run R10).

Release 1.2 adds the read-only REVISION register at offset 0x03C, so that software can tell the releases apart. A read returns LANES, the grid updates per cycle, in bits 23:16, the major release in bits 15:8 and the minor release in bits 7:0, so the delivered LANES = 4 build reads 0x0004_0102. The register file takes LANES from the top. Releases 1.0 and 1.1 answer a read there with SLVERR, as at the other holes below 0x040. The Charge Spreader Interface, section Registers, gives the register and the outcome at every hole.

Release 1.2 is an ECO on release 1.1's routed database, so that the verified layout of release 1.1 is kept. Release 1.1's RTL, testbench and scripts stay as they are, and ``make`` still rebuilds ``7_eco``. The RTL and testbench changes are patches in ``eco/revision/``, which ``make revision-src`` applies to copies in ``build/revision/src``. The patched bench checks REVISION in its regs run, bits 23:16 against LANES and against the rate at which atoms enter, and ``make revision-lanes8`` runs it on copies built at LANES = 8, every run but vectors, whose files hold the conflict counts of LANES = 4. The patched RTL is synthesised as the flow variant ``revision`` with release 1.1's synthesis settings. Its netlist is the reference for equivalence, and ``scripts/netlist_cones.py`` compares it with release 1.1's synthesis register by register. Exactly five registers of the register file change their next state: ``s_axil_rdata[1]``, ``s_axil_rdata[8]``, ``s_axil_rdata[18]``, ``s_axil_rresp[1]`` and ``error``. Every other register, clock-gate enable and output is proved equal.

The ECO script ``eco/revision/eco.tcl`` makes that change on ``7_eco`` with nine cells, which the following table lists. The cells are named ``u_regs/eco_revision_*`` and their output nets ``u_regs/revision_*``, because a cell and a net of one name cannot stand in the written netlist.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Cell
     - Type
     - Function
   * - ``eco_revision_low``
     - OR4x1
     - low unless read address bits 3:0 are all 1
   * - ``eco_revision_high``
     - AND5x1
     - high when read address bits 8:4 are all 0
   * - ``eco_revision_upper``
     - NAND2x1
     - low when read address bits 9:4 are all 0
   * - ``eco_revision_hit``
     - NOR2x1
     - word 0x00F is read
   * - ``eco_revision_miss``
     - OR2x2
     - inverse of the hit
   * - ``eco_revision_data_1``, ``_8``, ``_18``
     - OR2x2
     - the hit ORed into the read data register's next state
   * - ``eco_revision_error``
     - AND2x2
     - the read-error term masked by the miss

The read address register's outputs (QN, so the address bits inverted) feed the decode. The read-error term is the AND of two nets that each load one gate of RRESP's next state and one of ERROR's, and the script finds it behind RRESP's D input. Registers are found by name and gates by that structure, so a different netlist stops the script rather than patching the wrong net. The new cells start at the mean place of the cells that they connect to and are legalised with every other cell locked. The fill cells are removed for the placement and placed again after routing, so only fill cells change beside the new cells.

Both ECO stages, release 1.1's repair and release 1.2's change, place and route with ``flow/eco_route.tcl``. It ends the incremental global route, destroys the wires of every net whose pins or guides changed, and runs detailed routing with the flow's own settings. Detailed routing rips up every net with a non-default rule, changed or not, so the rules of unchanged nets are taken off for the route and put back after it. Run R11 gives the cause and the figures.

The ECO has its own sign-off configuration, ``signoff/csu_revision.toml``, with release 1.1's limits and settings (``signoff/csu.common.toml``). Its ``[frozen]`` table starts from ``7_eco`` and keeps the ports, pins, pin order, outline, clock tree and placement. Its own targets follow from the nine cells: at most 18 cells added, none moved or removed, and at most 300 nets rerouted.
