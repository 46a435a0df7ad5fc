==========================================
Charge Spreader Interface
==========================================

.. sectnum::

The charge spreader (``csu``) takes atoms on a 128-bit stream at its west edge, spreads each atom's charge onto a periodic mesh held in eight SRAM banks, and streams the finished mesh out at its east edge, 256 bits per cycle. Software configures it over an AXI4-Lite slave at its north edge. This document gives everything that can be seen at the ports and in the registers. Bit-level arithmetic is in the specification (Charge Spreader Specification, section 4).

Ports
=====

The port list is fixed. All signals are active high unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 8 52

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     -
     - south
     - core clock, 889 ps
   * - ``clk_reg``
     - in
     -
     - south
     - register clock, ``clk`` divided by two outside the block
   * - ``rst_n``
     - in
     - async
     - south
     - core reset, low active
   * - ``rst_reg_n``
     - in
     - async
     - south
     - register reset, low active
   * - ``atom_valid``
     - in
     - ``clk``
     - west
     - an atom is offered
   * - ``atom_data[127:0]``
     - in
     - ``clk``
     - west
     - the atom (section 2.1)
   * - ``atom_last``
     - in
     - ``clk``
     - west
     - last atom of a timestep
   * - ``atom_ready``
     - out
     - ``clk``
     - west
     - the block takes the offered atom
   * - ``mesh_valid``
     - out
     - ``clk``
     - east
     - a mesh beat is offered
   * - ``mesh_data[255:0]``
     - out
     - ``clk``
     - east
     - eight mesh points (section 2.2)
   * - ``mesh_last``
     - out
     - ``clk``
     - east
     - last beat of the mesh
   * - ``mesh_ready``
     - in
     - ``clk``
     - east
     - the receiver takes the beat
   * - ``s_axil_aw*``
     - both
     - ``clk_reg``
     - north
     - write address: ``awvalid``, ``awready`` (out), ``awaddr[11:0]``
   * - ``s_axil_w*``
     - both
     - ``clk_reg``
     - north
     - write data: ``wvalid``, ``wready`` (out), ``wdata[31:0]``, ``wstrb[3:0]``
   * - ``s_axil_b*``
     - both
     - ``clk_reg``
     - north
     - write response: ``bvalid`` (out), ``bready``, ``bresp[1:0]`` (out)
   * - ``s_axil_ar*``
     - both
     - ``clk_reg``
     - north
     - read address: ``arvalid``, ``arready`` (out), ``araddr[11:0]``
   * - ``s_axil_r*``
     - both
     - ``clk_reg``
     - north
     - read data: ``rvalid`` (out), ``rready``, ``rdata[31:0]`` (out), ``rresp[1:0]`` (out)
   * - ``scan_en``
     - in
     - both
     - south
     - scan shift enable, 0 in functional operation
   * - ``scan_in[15:0]``
     - in
     - both
     - south
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - both
     - south
     - scan chain outputs, 0 in the RTL

Both streams follow the AXI4-Stream rules. A transfer takes place on a rising edge of ``clk`` at which valid and ready are both high. Once valid is high, the payload and ``_last`` stay unchanged until the transfer. Valid never waits for ready. The AXI4-Lite slave follows the AXI4-Lite protocol, without AWPROT and ARPROT.

Clocks
------

``clk_reg`` is ``clk`` divided by two outside the block, and each rising edge of ``clk_reg`` coincides with a rising edge of ``clk``. The two clocks are synchronous, and every path between them is timed. The skew between the two clock pins must stay within 20 ps (Charge Spreader Integration Notes, section 2).

Data Formats
============

Atom
----

An atom word holds three Cartesian coordinates and a charge, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Format
   * - 31:0
     - x
     - signed, 20 fraction bits
   * - 63:32
     - y
     - signed, 20 fraction bits
   * - 95:64
     - z
     - signed, 20 fraction bits
   * - 127:96
     - q
     - signed, 28 fraction bits

Mesh beat
---------

A mesh point is a signed 32-bit value with 28 fraction bits, the same format as the charge. A beat carries a 2 x 2 x 2 cube of points whose lowest corner is (gx0, gy0, gz0). The point at offset (dx, dy, dz) lies in bits 32k+31 to 32k, where k = 4 dz + 2 dy + dx.

The beats follow each other in a fixed order. With the grid dimensions (Kx, Ky, Kz) of the timestep, let Bx = ceil(Kx/2), By = ceil(Ky/2) and Bz = ceil(Kz/2). Beat number n = (bx By + by) Bz + bz, for bx in 0 to Bx-1, by in 0 to By-1 and bz in 0 to Bz-1, has its corner at (2 bx, 2 by, 2 bz). The stream therefore has Bx By Bz beats, and ``mesh_last`` is high on beat Bx By Bz - 1 only. Points outside the grid (an index equal to an odd dimension) read as zero. At Kz = 5 or 6, Bz is 3, so each column ends with a single beat at gz = 4 and 5.

The following table gives the beat counts at the corners of the range.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Kx x Ky x Kz
     - Beats
     - Note
   * - 16 x 16 x 8
     - 256
     - largest mesh
   * - 8 x 8 x 4
     - 32
     - smallest mesh
   * - 9 x 9 x 5
     - 75
     - odd in every dimension
   * - 16 x 16 x 6
     - 192
     - one beat from the upper word of each column

Registers
=========

The register file sits on ``clk_reg`` and is reached over AXI4-Lite. Addresses are byte addresses. Bits 1:0 of an address are ignored. The offsets 0x00C, 0x028 and 0x02C, and every address from 0x040 to 0xFFF, are unmapped. REVISION (0x03C) is mapped from release 1.2 on; releases 1.0 and 1.1 leave 0x03C unmapped. The following table lists the registers.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 16 50

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - CTRL
     - W
     - 0
     - bit 0 APPLY, bit 1 FLUSH; reads as 0
   * - 0x004
     - STATUS
     - R, W1C
     - 0
     - bits 2:0 STATE, bit 4 PENDING, bit 8 ERROR (write 1 to clear)
   * - 0x008
     - GRID
     - RW
     - 0x0008_1010
     - bits 4:0 Kx, bits 12:8 Ky, bits 19:16 Kz
   * - 0x010
     - H00
     - RW
     - 0x4000_0000
     - inverse box coefficient, signed, 30 fraction bits
   * - 0x014
     - H01
     - RW
     - 0
     - as H00
   * - 0x018
     - H02
     - RW
     - 0
     - as H00
   * - 0x01C
     - H11
     - RW
     - 0x4000_0000
     - as H00
   * - 0x020
     - H12
     - RW
     - 0
     - as H00
   * - 0x024
     - H22
     - RW
     - 0x4000_0000
     - as H00
   * - 0x030
     - ATOMS
     - R
     - 0
     - atoms accepted since the core reset, modulo 2^32
   * - 0x034
     - CONFLICTS
     - R
     - 0
     - conflict cycles since the core reset, modulo 2^32
   * - 0x038
     - TIMESTEPS
     - R
     - 0
     - meshes sent (beats with ``mesh_last``) since the core reset, modulo 2^32
   * - 0x03C
     - REVISION
     - R
     - 0x0004_0102 at LANES = 4
     - bits 23:16 LANES, the grid updates per cycle; bits 15:8 major release (1), bits 7:0 minor release (2); from release 1.2 on

Unused bits read as 0 and are ignored on writes. The reset values of GRID and the coefficients give a 16 x 16 x 8 grid and the unit box.

STATE takes the values of the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Value
     - State
     - Meaning
   * - 0
     - CLEAR
     - the mesh is being cleared after a core reset
   * - 1
     - IDLE
     - waiting for the first APPLY after a core reset
   * - 2
     - ACCUMULATE
     - atoms are taken and spread
   * - 3
     - DRAIN
     - the last updates of the timestep are being written
   * - 4
     - READOUT
     - the mesh is streamed out and cleared

A read returns the contents of the register file just after the ``clk_reg`` edge at which the read address is accepted, so a write that takes effect at that edge is seen. The ATOMS, CONFLICTS, TIMESTEPS, STATE and PENDING fields come from the core and are read directly, since the two clocks are synchronous. They are sampled at the edge at which the read address is accepted and show the core just before it.

Staged configuration
--------------------

GRID and the six coefficients are staged. Writing them changes only the staging registers. A write of 1 to CTRL.APPLY copies the whole staged set, at once, into a pending set in the core and sets STATUS.PENDING. Later writes to the staging registers, and a register reset, leave the pending set unchanged. A second APPLY before the pending set is loaded replaces it with the staged set of that moment.

The core loads the pending set into its working set, and clears PENDING, in either of two cases:

* when ACCUMULATE starts (after IDLE or after READOUT),
* during ACCUMULATE, if no atom of the current timestep had been accepted at or before the ``clk`` edge at which the core sees APPLY; the set loads, and PENDING clears, on the ``clk`` edge after the one at which the core sees APPLY.

A timestep therefore never runs with a mix of two sets. Software that writes the box and APPLY after ``mesh_last`` and before it offers the first atom of the next timestep gets the new set for that timestep, and STATUS.PENDING clears without further atoms. Once an atom of the timestep has been accepted, an APPLY waits for the next timestep.

Commands
--------

A write takes effect at the ``clk_reg`` edge at which BVALID rises. A CTRL command is then seen by the core at the next rising edge of ``clk``, 889 ps later. Bits written as 0 do nothing, and APPLY and FLUSH written together both act.

FLUSH ends the current timestep without an atom that carries ``atom_last``. It acts only in ACCUMULATE and is ignored in every other state. It is also ignored while an atom with ``atom_last``, or one that an earlier FLUSH marked last, waits in the input buffer or leaves it on the edge at which the core sees FLUSH, because that atom already ends the timestep. Otherwise every atom accepted at or before the edge at which the core sees FLUSH belongs to the timestep. If the input buffer holds atoms, the youngest of them is marked last and the timestep ends when it leaves the buffer. If the buffer is empty, ACCUMULATE ends at once, and DRAIN waits for the atoms already in the datapath. A FLUSH with no atoms in the timestep gives a full stream of zero beats. ``atom_ready`` may be low for a few cycles after FLUSH is seen. Atoms accepted after that edge belong to the next timestep.

Access outcomes
---------------

The outcome wherever two requests meet on one register, port or resource is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - write address before, after or with write data
     - any order is accepted; the write takes place once both have been accepted
   * - read and write of one register accepted on the same edge
     - the read returns the value before the write
   * - write to an unmapped address (0x00C, 0x028, 0x02C, 0x040 to 0xFFF, and 0x03C in releases 1.0 and 1.1) or to ATOMS, CONFLICTS, TIMESTEPS or REVISION
     - BRESP is SLVERR (2), nothing changes, STATUS.ERROR is set
   * - read of an unmapped address (0x00C, 0x028, 0x02C, 0x040 to 0xFFF, and 0x03C in releases 1.0 and 1.1)
     - RRESP is SLVERR (2), RDATA is 0, STATUS.ERROR is set
   * - read of REVISION (release 1.2)
     - RRESP is OKAY, RDATA is REVISION's value, STATUS is unchanged
   * - an access that sets STATUS.ERROR and a write of 1 to STATUS.ERROR on the same edge (the edge at which RVALID or BVALID rises)
     - the new error wins: ERROR is set
   * - GRID write with Kx or Ky outside 8 to 16, or Kz outside 4 to 8
     - BRESP is SLVERR, GRID keeps its value, STATUS.ERROR is set
   * - partial write (WSTRB not 0xF)
     - only the bytes with their strobe set are written; GRID's range check applies to the merged value; CTRL acts on byte 0 and STATUS on byte 1
   * - APPLY while busy (DRAIN, READOUT, or ACCUMULATE after the first atom)
     - the set stays pending and is loaded when the next ACCUMULATE starts
   * - APPLY during CLEAR or IDLE
     - the set stays pending; ACCUMULATE starts with it once CLEAR has ended
   * - FLUSH outside ACCUMULATE, or while an atom with ``atom_last``, or one that an earlier FLUSH marked last, waits in the input buffer
     - ignored
   * - FLUSH with no atoms
     - a full mesh of zeros is streamed out
   * - ``atom_last`` followed at once by the next timestep's atom
     - the input buffer takes up to two atoms of the next timestep and holds them until ACCUMULATE resumes
   * - two updates of one grid point in flight
     - both are added; the result does not depend on their order, because sums wrap

Only one write and one read are in progress at a time. AWREADY stays low from the acceptance of a write's address, and WREADY from the acceptance of its data, until its response has been accepted, and ARREADY stays low from the acceptance of a read until its data has been accepted.

Timestep Sequence
=================

After a core reset the block clears every word of the eight banks (CLEAR) and waits in IDLE until a set is applied. CLEAR ends at most 130 ``clk`` edges after the second edge at which ``rst_n`` is sampled high. The block then takes atoms in ACCUMULATE. An atom with ``atom_last``, or a FLUSH, ends the timestep. DRAIN waits for the last update to be written, and READOUT streams the mesh and clears it. ACCUMULATE then resumes with the atoms that wait in the input buffer. It resumes on the ``clk`` edge after the one that transfers the beat with ``mesh_last``, and a FLUSH seen on that edge is ignored.

``atom_ready`` is low during reset, CLEAR and IDLE, while the input buffer is full, and for a few cycles after FLUSH is seen. ``mesh_valid`` is high only in READOUT. The block is built with four lanes (Charge Spreader Specification, section 3). With even dimensions and no backpressure it takes one atom every 16 cycles, and each group of eight points takes two cycles. An odd dimension whose stencil wraps puts two or more points of one group into one bank. That group then takes 4 or 8 cycles when four or eight of its points share a bank, and each cycle beyond two counts as a conflict cycle in CONFLICTS. Under a steady ``mesh_ready`` the readout sends one beat per cycle.

Resets
======

Each reset pin is sampled by a two-flop synchronizer in its own domain. Counted in rising edges of the domain's clock, with E1 the first edge at which the pin is sampled low, the domain's ready and valid outputs are low from just after E2, and the domain's registers take their reset values at E3. Transfers may still complete at E1 and E2. An atom taken then is discarded by the reset, and so is a command whose write takes effect at E1 or E2 of a core reset. When the pin rises, the outputs may rise again just after the second edge at which it is sampled high, so the first transfer can complete at the third. A reset must be held low for at least four edges of its clock.

A core reset (``rst_n``) alone does the following:

* ``atom_ready`` and ``mesh_valid`` go low, and a mesh stream in progress is abandoned.
* The pending set, the working set, the counters and the mesh are lost. The mesh is cleared in CLEAR, and the core waits in IDLE for a new APPLY.
* The staging registers keep their values. AWREADY, WREADY and ARREADY are low from the first ``clk_reg`` edge after the core enters reset until the first ``clk_reg`` edge after it leaves it. A write accepted in the cycle before they fall does not take effect, and gets no response, until the core reset has ended, so an APPLY is not lost to a reset that began before the write took effect. A response already owed is still given.

A register reset (``rst_reg_n``) alone does the following:

* Every AXI ready and valid output goes low, and a transaction in progress is abandoned without a response.
* The staging registers and STATUS.ERROR return to their reset values.
* The core keeps running with its working set, and a pending set stays pending.
* A write that takes effect at E1 or E2 still acts, although its response may be lost.

A request may be offered in the first cycle after a reset ends. It is accepted once the ready outputs rise and completes normally.
