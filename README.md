# csu: charge spreader

The charge spreader spreads point charges onto the periodic 3-D charge mesh of one molecular dynamics replica with fourth-order B-splines. Atoms arrive on a 128-bit stream at the west edge, are transformed into fractional box coordinates, scaled to the grid and expanded into 64 weighted stencil points, which a crossbar steers into eight two-port SRAM banks for read-add-write accumulation. At the end of each timestep the mesh (up to 16 x 16 x 8 points) streams out at the east edge, 256 bits per cycle, and is cleared as it is read. Software configures the box and the grid over AXI4-Lite. The block is a flat ASAP7 macro at 1.125 GHz with eight `fakeregfile_128x64` banks, built from SystemVerilog with OpenROAD-flow-scripts.

![Routed design](runs/images/routed_layout.png)

The picture is the routed design of run R5, with the fill cells in grey. The eight banks stand in facing pairs along the north and south edges, the front end fills the west, and the lanes, slices and readout fill the centre band.

**Status: not signed off.** The first full run of `signoff run signoff/csu.toml` on the routed design (R5) ended SIGNOFF FAIL: 26 checks passed, and `clocks` (port-register skew and two clock pins' slew) and `electrical` (slew on the scan enable tree) failed. Each miss stands in `signoff/pending` with its figure and cause. The hand-off views have not been written.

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

The table gives each target of the specification against the figure measured, with the run that measured it. R5 is the full sign-off run on the routed design (runs/r5_first_signoff.rst, figures in runs/signoff.csv).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS | 889 ps | setup slack +38.4 ps in mode func at SS (+167.5 at TT, +229.6 at FF) | R5 |
| Hold | met at every corner | +2.2 ps at FF, +12.3 at SS, +10.2 at TT | R5 |
| Register clock | 1778 ps, 2:1 with `clk` | timed as a generated clock in the same run; met | R5 |
| Atom, mesh, AXI port budgets | 400, 355, 890 ps | `sdc` and `slack` checks pass | R5 |
| Port-register skew | 5% of the period (44.45 ps) | 68.0 ps at SS, 46.3 ps at TT: **missed**, 32 readout output registers | R5 |
| Clock pin slew at TT | 60 ps | 93.4 ps on two pins: **missed** | R5 |
| Slew, capacitance, fanout | Liberty's | 34 scan enable pins up to 339 ps against 320 ps: **missed** | R5 |
| Grid updates per cycle | 4 to 8 | 4 (LANES = 4) | R5, bench `test=workload` |
| Update slots per atom | at most 64 | 16 cycles x 4 = 64 | R5 |
| Readout rate | 256 bits per cycle | 1.0 cycle per beat | R5 |
| Placed cells | about 50,000, ceiling 100,000 | 92,961 synthesized; 109,545 placed, of which 16,840 repair and hold buffers | R5 |
| Outline | 1.3:1, wide east-west | die 200.016 x 155.52 um (1.29:1) | R5 |
| Starting utilization | 47% | 47.2% with taps (46.8% without); 53.0% after routing | `make utilization-floorplan`, R5 |
| Routing layers | M1 to M7, M8 and M9 for power | no signal above M7; `routing` passes with no violation | R5 |
| Static IR drop | 3% per rail, 1.5 mW per SRAM | 1.67% (11.7 mV) | R5 |
| SLVT share | at most 25% | 0.59% | `make clock-report` on R5 |
| Standard-cell idle power | at most 15% of full load | 4.37% (1.54 mW over 35.26 mW) | `make power-idle power-ratio` on R5 |
| DRC, LVS | no violation | both pass | R5 |
| Scan | full scan, 16 chains | 9,394 scan flops in chains of 599 or 600 on `clk` and 407 on `clk_reg`; shift passes on every chain of the final netlist | `make scan-shift` on R5 |
| Equivalence, gate simulation | final netlist equals the synthesized one; bench passes on both | `equiv`, `rtl` and `gatesim` pass | R5 |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | R5 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | R5 |

Macro power is the 1.5 mW per bank that the requirements count, plus the leakage of the kit's placeholder view, so power and IR drop are estimates. Every SRAM timing figure rests on the kit's typical-only model with a 10% derate.

## Open items

- Port-register skew: the readout's `mesh_data` output stage sits below two levels of clock gates and is clocked up to 68 ps before the mean insertion of `clk`.
- Slew on the `scan_en` tree and on two clock pins of the readout after detailed routing. Both need an ECO on the routed database (resize or buffer, then incremental routing), which has not been written.
- The banks are clocked 22 to 30 ps ahead of their slice's flops at SS, not the planned 50 ps (runs/r4_clock_tree.rst).
- Stitching by location left 13,635 hold buffers on the scan links; the order by clock net (`CSU_SCAN_ORDER = clock`) needed 4,372 in a trial through the tree stage and has not been routed.
- The placed cell count is above the planned 50,000 and the 100,000 ceiling once hold buffers are counted: 92,961 cells are synthesized and 109,545 placed.
- The hand-off views of `make handoff` have not been written.
- Surviving mutants: the last draw left one, `u_front.u_index.advance` stuck at 1 where it enables the index unit's charge queue. The extra writes happen only while the transform holds the charge and the write pointer stands still, so they store the same value into a free entry, and no port-level test can see them. This rests on reasoning, not on a proof. An earlier draw left bit 15 of a lane's weight product stuck at 0, which is equivalent because wxy never exceeds 29,128.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3. `make model` also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model tests, the power ratio script's own test, four-state reset simulation, `signoff --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks and `signoff --early`, the floorplan check on damaged inputs, utilization at the floorplan, and the scan shift simulation of the placed chains with its fault cases |
| `make place` | synthesis, floorplan, power grid and placement, each stage redone when its inputs' content changes |
| `make place-report` | timing, unit places, density map and pictures of the placed design |
| `make model` | the Murphi models of the accumulate slice and the timestep sequence (outside CI) |
| `make final` | clock trees, routing, fill and GDS after placement |
| `make signoff-full` | every check of `signoff run signoff/csu.toml` on the final layout, recording `runs/signoff.csv` |
| `make power-idle power-ratio` | the idle run's power from the same analysis, and the standard-cell idle over sustained ratio (at most 15%) |
| `make clock-report` | insertion, skew, bank lead and SLVT share at SS and FF |
| `make utilization-floorplan`, `make utilization-final` | utilization at the floorplan (47% +- 1) and after routing |
| `make scan-shift` | shift through every chain of the final netlist, with `make scan-shift-fault` failing on damaged chains |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC from the final database |

`.ci/run` calls `make ci`. `build/` holds every generated file and is never committed.

`make ci` runs the source checks beside the flow to global placement and then the four placed checks side by side, printing each step's log from `build/ci/` as the step ends. A clean run of `.ci/run` on commit 852f967, with the flow changes that follow it, took 14 min 21 s on 20 December 2026 on 15 cores shared with another 8-thread flow run, against 22 min 7 s for the same steps run one after another.

## Documents

- `doc/specification.rst`: the plan and bit-exact specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, formats and the outcome of every collision.
- `doc/integration.rst`: what the chip top level must provide.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/pipeline_model.rst`: the model-checked accumulate pipeline.
- `runs/`: the table of runs and their records.
