==========================================
Charge Spreader Design Review
==========================================

.. sectnum::

The plan of the charge spreader was reviewed against its requirements before design work started, and again by a second round on the revised plan. Each finding below names the failing case, its severity, the fix now in the specification, and the test or run that covers it. Findings with the prefix DR come from the first round and those with the prefix SR from the second.

Findings
========

The following table lists every finding.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 26 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At 16 x 16 x 6 the upper word of each column sends only its half-0 beat, so a rule that clears a word after both beats never clears it and 64 words carry charge into the next mesh.
     - serious
     - Each word is written to zero in the cycle after its read.
     - bench run ``kz56``: two timesteps at Kz = 5 and 6 with odd Kx, second mesh checked
   * - DR-2
     - A two-beat output buffer sends two beats per five cycles, so a full readout takes 640 cycles instead of 256.
     - serious
     - Reads are issued against credits from a buffer of at least six beats.
     - bench run ``workload`` prints the readout's cycles per beat (must be 1.0); run ``backpressure``
   * - DR-3
     - At 9 x 9 x 5 with m = (2, 2, 2) one group makes 7 conflict cycles in a row, and counters in the register domain could count only 4 of them.
     - serious
     - Counters are in the ``clk`` domain and read over the timed synchronous path.
     - bench run ``odd`` compares ATOMS and CONFLICTS with the reference, including that atom
   * - DR-4
     - A box written in seven writes is taken half old and half new if ACCUMULATE starts between them.
     - serious
     - GRID and the coefficients are staged and loaded as one set after CTRL.APPLY; STATUS shows the set pending; ``atom_ready`` stays low until the first APPLY.
     - bench run ``regs``: configuration written while busy, APPLY in every state
   * - DR-5
     - Synthesis clock gates with their test enable tied low stop the gated flops during shift, so the chain slips.
     - serious
     - Every ICG has its test enable on ``scan_en``.
     - floorplan and scan check in CI; scan shift simulation on the final netlist (``make scan-shift``, passed on all 16 chains in run R5)
   * - DR-6
     - With ``scan_en`` held at 0 in the flow, shift paths get no hold repair and fail hold at FF.
     - serious
     - The flow leaves ``scan_en`` free; only the sign-off modes hold it.
     - hold slack of mode ``shift`` at FF in the full sign-off run (+2.2 ps in run R5)
   * - DR-7
     - A registered ``atom_ready`` takes an atom on the edge at which the core enters reset, and the atom is lost; BVALID and RVALID behave alike.
     - serious
     - The synchronized reset gates each port's ready and valid outputs in the cycle in which the logic behind them enters reset.
     - bench runs ``reset_core`` and ``reset_reg``
   * - DR-8
     - The lanes were given 1,792 um2 for about 1,700 um2 of cells, about 94% full.
     - serious
     - The lanes get 0.28 to 0.45 W at full height plus the centre band to 0.55 W, about 6,700 um2.
     - density map and layout picture of the first placed run
   * - DR-9
     - The kit's SRAM view counts 1.345 pJ per clock edge, about 6 mW per bank, on top of the 1.5 mW that the requirements count.
     - serious
     - Power and IR use a copy of the view without its power tables, plus 1.5 mW per bank.
     - ``ir`` check of the full sign-off run (1.67% in run R5)
   * - DR-10
     - At w = 0 the rounded weights 10923, 43691 and 10923 sum to 65537, so a fourth weight derived from them would be -1.
     - minor
     - The second weight, never below 1/6, is the one derived as 65536 minus the others.
     - model test and bench run ``weights`` at w = 0 and w = 65535
   * - DR-11
     - A registered ``mesh_ready`` drops a beat when it falls, and an ``atom_ready`` that learns of ``atom_last`` late lets the next timestep's atom in.
     - minor
     - Skid buffers on both streams; ``mesh_ready`` drives the output stage's enable; atoms after ``atom_last`` wait in the input buffer.
     - bench run ``backpressure``
   * - DR-12
     - AXI pins centred on the north edge lie over the north bank row, and clock and scan pins centred on the south edge land on a bank pair.
     - minor
     - AXI pins between 0 and 0.28 W on the north edge; clock, reset and scan pins between 0.28 and 0.45 W on the south edge.
     - floorplan check in CI (pin sides and ranges)
   * - SR-1
     - Software writes the next box and APPLY after ``mesh_last`` but before its first atom. ACCUMULATE has already started, so the whole timestep runs with the old box, and polling STATUS.PENDING hangs.
     - serious
     - During ACCUMULATE a pending set is also loaded if no atom of the timestep has been accepted yet.
     - bench run ``regs``: APPLY after ``mesh_last`` and before the next atom
   * - SR-2
     - FLUSH written while the input buffer holds accepted atoms ends ACCUMULATE at once, and those atoms land in the next mesh.
     - serious
     - Every atom accepted at or before the edge at which the core sees FLUSH belongs to the timestep; the youngest buffered atom is marked last.
     - bench run ``flush``
   * - SR-3
     - Staging registers written after APPLY and before the set is loaded leak into the timestep, giving a box that was never applied; a register reset in that window does the same.
     - serious
     - APPLY copies the whole staged set into a pending set in the core, which later writes and a register reset leave alone.
     - bench runs ``regs`` and ``reset_reg``
   * - SR-4
     - The two clock pins are fed by separate chip-level paths. A path from a core flop to the register file with zero hold slack fails when ``clk_reg`` arrives 25 ps after ``clk`` at FF.
     - serious
     - The integration notes allow 20 ps between the pins, and the constraints add 20 ps to the setup and hold uncertainty between the clocks in both directions.
     - ``sdc`` and ``slack`` checks of the full sign-off run (both passed in run R5)
   * - SR-5
     - With only the core in reset the AXI port accepts APPLY and answers OKAY, but the core misses the command, then waits for APPLY forever.
     - serious
     - AWREADY, WREADY and ARREADY stay low while the core is in reset; an APPLY received during CLEAR stays pending and starts ACCUMULATE when CLEAR ends.
     - bench run ``reset_core``

Checked and Found Sound
=======================

The first round also worked through the following cases and found no fault: the transform fraction for negative coordinates, arithmetic ranges before the wrapping add, the bank parity mapping and the word and half fields up to 16 x 16 x 8, group splits of 2, 4 or 8 cycles at odd dimensions, a forwarding depth of three against the 3-cycle read-to-write distance, back-to-back identical atoms, the per-bit write mask, the derated SRAM output of 240 ps, the stage budget of about 700 ps, the port budgets, SRAM input hold at FF with an early SRAM clock, the core size at 47%, channel areas, pin counts per edge and scan chain lengths.
