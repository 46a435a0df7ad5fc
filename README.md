# csu: charge spreader

The charge spreader spreads point charges onto the periodic 3-D charge mesh of one molecular dynamics replica with fourth-order B-splines. Atoms arrive on a 128-bit stream at the west edge, are transformed into fractional box coordinates, scaled to the grid and expanded into 64 weighted stencil points, which a crossbar steers into eight two-port SRAM banks for read-add-write accumulation. At the end of each timestep the mesh (up to 16 x 16 x 8 points) streams out at the east edge, 256 bits per cycle, and is cleared as it is read. Software configures the box and the grid over AXI4-Lite. The block is a flat ASAP7 macro at 1.125 GHz with eight `fakeregfile_128x64` banks, built from SystemVerilog with OpenROAD-flow-scripts.

![Placed design](runs/images/placed_placement.png)

The picture is the placed design of run R3: the eight banks stand in facing pairs along the north and south edges, the front end fills the west, and the lanes, crossbar and readout fill the centre band.

**Status: not signed off.** The design is taken through detailed placement. Clock trees, routing, GDS, the full sign-off run and the hand-off views have not been made yet.

## RTL freeze and outline

The RTL is frozen at commit 1a61961: `rtl/` has not changed since, and a later change needs a reason from a report, a review finding or a failing test. The outline was then fixed from the synthesized area (11,587.5 um2 of cells and 2,247.2 um2 of banks) at 47% starting utilization and 1.3:1, wide east-west, and `flow/floorplan.tcl` states it.

| Figure | Value |
|---|---|
| Die width | 200.016 um |
| Die height | 155.520 um |
| die_area_um2 | 31,106.5 |
| Core | 195.696 x 151.200 um (29,589.2 um2), 2.16 um inside the die |
| Utilization at the floorplan | 47.2% with taps, 46.8% without (`make utilization-floorplan`) |

## Targets and results

The table gives each target of the specification against the figure measured so far, with the run that measured it (commit 8300d45 unless noted).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS | 889 ps | WNS +62.9 ps in mode func after detailed placement (ideal clocks, placement parasitics) | R3, `make place` |
| Hold | met at FF | +11.4 ps at SS on ideal clocks; FF not run | R3 |
| Register clock | 1778 ps, 2:1 with `clk` | timed as a generated clock; +134.6 ps | R3 |
| Atom, mesh, AXI port budgets | 400, 355, 890 ps | in the constraints; `sdc` check of the early sign-off passes | `signoff --early`, R3 |
| Grid updates per cycle | 4 to 8 | 4 (LANES = 4) | bench `test=workload` |
| Update slots per atom | at most 64 | 16 cycles x 4 = 64 | bench `test=workload` |
| Readout rate | 256 bits per cycle | 1.0 cycle per beat | bench `test=workload` |
| Placed cells | about 50,000, ceiling 100,000 | 92,999 | R3 |
| Outline | 1.3:1, wide east-west | core 195.7 x 151.2 um (1.29:1), die 200.0 x 155.5 um | R3 |
| Starting utilization | 47% | 46.8% | R3, floorplan check |
| Routing layers | M1 to M7, M8 and M9 for power | set in the flow and checked on the placed design; not routed | R3 |
| Static IR drop | 3% per rail, 1.5 mW per SRAM | not run | |
| SLVT share | at most 25% | 0% after placement | R3 |
| Standard-cell idle power | at most 15% of full load | not run | |
| Scan | full scan, 16 chains | 9,394 scan flops, 87 clock gates with SE on `scan_en`; chains not stitched | R3, floorplan check |
| Coverage | 90% of lines and branches | 99.7% and 99.7% | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | `signoff --only mutants` |

Macro power is the 1.5 mW per bank that the requirements count, not the kit's placeholder view. Every SRAM timing figure rests on the kit's typical-only model with a 10% derate, so it is an estimate.

## Open items

- Clock trees for `clk` and `clk_reg`, setup and hold repair at SS and FF, routing, GDS and the hand-off views.
- The full `signoff run signoff/csu.toml`, with power, IR drop, DRC and LVS, and the idle power ratio from the bench's idle run.
- Scan chain stitching and the scan shift simulation through every chain.
- The placed cell count is almost twice the planned 50,000 (runs/r3_placed_timing.rst).
- Surviving mutants: the last draw left one, `u_front.u_index.advance` stuck at 1 where it enables the index unit's charge queue. The extra writes happen only while the transform holds the charge and the write pointer stands still, so they store the same value into a free entry, and no port-level test can see them. This rests on reasoning, not on a proof. An earlier draw left bit 15 of a lane's weight product stuck at 0, which is equivalent because wxy never exceeds 29,128.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3. `make model` also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model tests, four-state reset simulation, `signoff --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks and `signoff --early`, and the floorplan check on damaged inputs |
| `make place` | synthesis, floorplan, power grid and placement, each stage redone when its inputs' content changes |
| `make place-report` | timing, unit places, density map and pictures of the placed design |
| `make model` | the Murphi models of the accumulate slice and the timestep sequence (outside CI) |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC from the final database |

`.ci/run` calls `make ci`. `build/` holds every generated file and is never committed.

## Documents

- `doc/specification.rst`: the plan and bit-exact specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, formats and the outcome of every collision.
- `doc/integration.rst`: what the chip top level must provide.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/pipeline_model.rst`: the model-checked accumulate pipeline.
- `runs/`: the table of runs and their records.
