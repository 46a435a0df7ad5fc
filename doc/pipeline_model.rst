==========================================
Accumulate Pipeline Model
==========================================

.. sectnum::

Each bank has an accumulate slice that reads a point, adds a product and writes the sum back three edges after the read. Up to three younger updates of the same point can therefore pass the read before the older sum is written. This document fixes the cycle-by-cycle rule that keeps every point exact, and the timestep sequence around it. Both are checked with Murphi models in ``model/murphi``, which rumur turns into verifiers. The stages are those of the specification, section Accumulate Pipeline.

Slice Timing
============

An update that enters A0 on edge n passes through the slice on the edges given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - n
     - A0 loaded with word, half, product and valid
   * - n+1
     - read address captured by the SRAM (A1)
   * - n+2
     - read data of the half registered (A2)
   * - n+3
     - forwarding select and add, sum register loaded (A3)
   * - n+4
     - write captured by the SRAM with the mask of the half, A4 copy of the sum loaded
   * - n+5
     - A5 copy loaded from the A4 copy

A write captured on edge n is returned by every read captured on edge n+1 or later. A read captured on the same edge as a write to its word returns the word as it was before that edge.

Forwarding
==========

The distance between two updates is the number of edges between their A0 loads. The older update writes on edge n+4, and the following table gives where the younger update finds that sum at its forwarding select.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Distance
     - Younger read captured
     - Source of the older sum
   * - 1
     - n+2
     - sum register (A3)
   * - 2
     - n+3
     - A4 copy
   * - 3
     - n+4, with the write
     - A5 copy
   * - 4 or more
     - n+5 or later
     - read data (A2)

A source matches when it is valid and holds the same word and the same half. Where several match, the youngest is taken, in the order A3, A4, A5 and then the read data. The write mask keeps the other half of the word, so a sum of the other half never matches and is never merged.

The valid bits from A0 to A5 and the A4 and A5 copies load on every edge. A gap, in which the crossbar delivers nothing to the bank, moves an empty entry through the slice. A gap in the front end and a conflict cycle at another bank look the same to the slice, and distance is counted in edges, not in updates. The model clocks every stage on every edge and does not contain the slice clock gate. The gate in the RTL closes once A0 to A3 are empty, because the two edges that carry the next update to its compare first shift empty entries into A4 and A5. That argument is not model-checked, and the bench's gap tests are its only cover.

Clear, Drain and Readout
========================

The write port serves the sum register, the clear and the zero writes of the readout. The read port serves A0 and the readout. No update runs in CLEAR or READOUT, so neither port sees two requests on one edge. The boundaries between the phases are set as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Boundary
     - Rule
   * - CLEAR
     - one word is written to zero on each edge, both halves at once
   * - DRAIN to READOUT
     - the first readout read is captured no earlier than the edge after the last update write, which is the edge after a cycle in which A0 to A3 hold no valid update (the A4 and A5 copies may still be valid)
   * - READOUT
     - a word read on edge r is written to zero on edge r+1, while the read of edge r+1 goes to the next word
   * - end of CLEAR or READOUT
     - the first update may enter A0 on the edge that captures the last zero write, since its read is captured one edge later

Timestep Sequence
=================

The core runs CLEAR, IDLE, ACCUMULATE, DRAIN and READOUT as the Charge Spreader Interface, section Timestep Sequence, describes. The model of section 5.2 checks the rules below, the first of which is an exception to the FLUSH rule of that document.

A FLUSH changes nothing when an atom with ``atom_last`` of the current timestep is in the input buffer, or leaves it on the edge at which the core sees the FLUSH, because that atom already ends the timestep. The rule of the Charge Spreader Interface, section Commands, which marks the youngest buffered atom last, applies only otherwise. Without the exception the youngest buffered atom can be the first atom of the next timestep. It is then marked last, and the next timestep ends after that one atom, although neither ``atom_last`` nor a FLUSH ended it.

The working set loads on the edge that starts ACCUMULATE, or on a later edge of ACCUMULATE before which no atom of the timestep was accepted. An atom accepted on the load edge cannot leave the buffer before the next edge, so the first atom needs no extra hold. An APPLY seen on the edge that starts ACCUMULATE waits for the next timestep if atoms of this one are already in the buffer.

The model keeps ``atom_ready`` low from the edge at which a FLUSH marks a buffered atom until ACCUMULATE ends. It passes without this hold as well, so the hold is not needed for ownership or order and the RTL may leave it out.

Models
======

Slice model
-----------

``acc_slice.m`` holds one slice and its bank. Each rule is one clock edge, on which the environment chooses an update, a gap or the end of the timestep, and in DRAIN and READOUT a readout read or a stall for want of credit. The bank starts with any value after reset and is cleared by CLEAR. The model checks the properties of the following table.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Property
     - Kind
   * - on every edge of ACCUMULATE and DRAIN, the stored or pending value of each point plus the products in A0 to A2 equals the sum of the updates sent to it
     - invariant
   * - every readout read returns that sum in both halves
     - assertion
   * - a valid A4 copy equals the stored point, and so does a valid A5 copy unless A4 holds a younger sum of the same point
     - invariant
   * - no update in CLEAR or READOUT, and at most one read and one write on each edge
     - invariant, assertion
   * - READOUT can be reached from every state, and no state only stutters
     - liveness, deadlock
   * - each of A3, A4 and A5 is taken by the forwarding select
     - cover

The reference is the sum of the updates sent to each point, modulo the value range, which does not depend on their order. The checker tries every order, so the readout check also shows that the result is order independent.

The sizes of the model are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - RTL
   * - words
     - 2
     - 128
   * - halves
     - 2
     - 2
   * - point and product width
     - 2 bits
     - 32 bits
   * - updates in a timestep
     - 4 or fewer
     - any
   * - timesteps
     - unbounded
     - unbounded

Four updates are the fewest at which one update meets all three forwarding sources at once. Values of 2 bits wrap in the same way as the 32-bit mesh, and the two halves are a scalarset, so the checker merges states that differ only by swapping them.

Sequence model
--------------

``timestep.m`` holds the core sequence, the two-entry input buffer with its registered ``atom_ready``, up to two atoms in the front end and slices, the readout, and the staging, pending and working sets as one bit each. Each rule is one ``clk`` edge. On it the environment chooses an offered atom (none, plain or with ``atom_last``), a command (none, APPLY, FLUSH, both, or a staging write), whether the oldest atom in flight completes its last write, and whether CLEAR or the readout ends. Every accepted atom is tagged with the timestep it belongs to under the rules of ``atom_last`` and FLUSH, and with a parity bit that alternates between atoms.

The model fails when an atom leaves the buffer or lands in another timestep than its own, lands out of order, or is still in the buffer when its timestep is read out. It also fails when ACCUMULATE ends where neither ``atom_last`` nor FLUSH ends it, or when a timestep uses two working sets between its first atom and the end of its readout. An atom that completes outside ACCUMULATE and DRAIN is a message the state does not expect, and is an error. READOUT, a loaded pending set and a high ``atom_ready`` must each be reachable from every state. Covers confirm that a FLUSH marks an atom, ends ACCUMULATE at once, and is ignored behind ``atom_last``, that an empty timestep is read out, that two atoms of the next timestep wait, and that a set loads while ACCUMULATE waits.

Left out
--------

The slice model leaves out the other 126 words, the other banks and the crossbar, the output buffer and its credits (a stall on any edge stands for them), resets in mid-timestep, scan, and SRAM timing. The result of an update depends only on the three updates ahead of it, and four updates give every pattern of matches at the forwarding select. Longer sequences are not checked. The clock gate is left out, as section 2 says.

The timestep model leaves out atom values and arithmetic, the front-end rate and latency (an atom may complete on any later edge), more than two atoms in flight, the 2:1 clock ratio and the two-cycle command pulse (a command is one event at the core edge), the AXI4-Lite handshakes, the counters, and resets of either domain.

Results
=======

The models are checked by ``model/murphi/run.sh`` and ``make model``, with two threads and a limit of 300 s for each run. The script rewrites one constant of a model to build each faulty variant, and a variant passes only when the checker reports its expected property. The following table lists one run of the script. The state counts of the faulty variants differ from run to run, because the two threads reach the error in a different order.

.. list-table::
   :header-rows: 1
   :widths: 18 27 35 20

   * - Run
     - Change
     - Result
     - States, time
   * - slice
     - none
     - no error, all covers hit
     - 1,572,682, 64 s
   * - timestep
     - none
     - no error, all covers hit
     - 1,860, under 1 s
   * - slice_half
     - MATCH_HALF false
     - sum invariant fails
     - 5,141, under 1 s
   * - slice_depth2
     - FORWARD_STAGES 2
     - sum invariant fails
     - 173,846, 1 s
   * - slice_drain
     - DRAIN_WAITS_A3 false
     - readout returns a wrong point
     - 69,815, under 1 s
   * - slice_resume
     - RESUME_LEAD 1
     - sum invariant fails
     - 5,589, under 1 s
   * - slice_history
     - HISTORY_SHIFTS false
     - A4 copy invariant fails
     - 24,766, under 1 s
   * - timestep_flush
     - FLUSH_SKIPS_LAST false
     - ACCUMULATE ends without ``atom_last`` or FLUSH
     - 1,892, under 1 s

Of the 64 s of the slice run, about 22 s explore the states and the rest proves the liveness property. ``run.sh NAME`` checks one run, ``run.sh --broken`` the faulty variants alone, and ``--trace`` prints their counterexamples.

Counterexamples and Cases
=========================

Each counterexample of the slice model, and a directed case for each forwarding distance, is kept in ``tests/cases`` for the slice testbench. The format is stated at the head of every file. Model words 0 and 1 become words 0x00 and 0x7F, the first and last words of a sweep, and model values are scaled by 2^30, so the 2-bit wrap becomes the 32-bit wrap. The files are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Case
   * - ``forwarding_distance1.txt`` to ``forwarding_distance4.txt``
     - two updates of a point at distance 1 to 4 in each half, the other half of the word and another word at the same distance, and a sum that wraps
   * - ``forwarding_youngest.txt``
     - four updates of a point on consecutive edges, alternating halves, a lone A5 match behind sums of the other half, and eight updates of a point in a row
   * - ``forwarding_cex_half.txt``
     - forwarding that ignores the half takes the sum of the other half at distance 1
   * - ``forwarding_cex_depth2.txt``
     - with only two forwarding stages an update at distance 3 reads the old data
   * - ``forwarding_cex_drain.txt``
     - a readout read on the edge of the last write misses that update
   * - ``forwarding_cex_resume.txt``
     - an update that enters A0 one edge before the last clear write reads the value held before the clear
   * - ``forwarding_cex_history.txt``
     - A4 and A5 copies that hold over gaps carry a sum into the next timestep

The counterexample of the timestep model is a testbench case at the ports. An atom with ``atom_last`` is followed at once by the first atom of the next timestep, and FLUSH is seen on the edge at which the first atom leaves the input buffer, or while both atoms wait in it. The second atom must land in the next timestep's mesh, and that timestep must end only at its own ``atom_last`` or a later FLUSH.
