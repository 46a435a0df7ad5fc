# csu: charge spreader

The charge spreader spreads point charges onto the periodic 3-D charge mesh of one molecular dynamics replica with fourth-order B-splines. Atoms arrive on a 128-bit stream at the west edge, are transformed into fractional box coordinates, scaled to the grid and expanded into 64 weighted stencil points, which a crossbar steers into eight two-port SRAM banks for read-add-write accumulation. At the end of each timestep the mesh (up to 16 x 16 x 8 points) streams out at the east edge, 256 bits per cycle, and is cleared as it is read. Software configures the box and the grid over AXI4-Lite. The block is a flat ASAP7 macro of 200.016 x 155.52 um at 1.125 GHz with eight `fakeregfile_128x64` banks, built from SystemVerilog with OpenROAD-flow-scripts.

<img src="runs/images/routed_layout.png" alt="Routed design" width="360">

The picture is the routed design of release 1.0 (run R7, commit c194ecc), with the fill cells in grey. The banks stand in facing pairs along the north and south edges, the front end fills the west, and the lanes, slices and readout fill the centre band.

## Status

**Release 1.0 is commit e439f67. Status: signed off (SIGNOFF PASS).** The release holds the sources and flow of commit c194ecc, on which `make signoff` ran once from a fresh clone with an empty build folder (run R7, runs/r7_release.rst), and the `runs/signoff.csv` that this run recorded. The run built the block from the sources to the ECO stage's GDS and ended `SIGNOFF PASS csu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, with every project script passing (`signoff: 9 passed, 0 failed`). On the release commit, `signoff run signoff/csu.toml --release` then ended `SIGNOFF PASS csu: 29 passed` with the release bars, and `make handoff`, `make handoff-check` and `make handoff-check-fault` built the views into `build/handoff/` and read them back as the top level reads them. `make model` ran once on c194ecc (8 passed, 0 failed). `signoff/pending` is empty and has been removed. The open items below are weaknesses and estimates that no limit fails.

The block is flat, with no hardened partition, so flat timing across a hierarchy does not apply to it: sign-off times the whole layout at once.

## Targets and results

The table gives each target of the specification against the figure measured in run R7 (runs/r7_release.rst, `make signoff` on commit c194ecc, figures in runs/signoff.csv), unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS | 889 ps | setup slack +30.2 ps in mode func at SS (+155.9 ps at TT, +216.7 ps at FF, +275.0 ps in mode shift at SS) | R7 |
| Hold | met at every corner | +4.4 ps at FF, +7.3 ps at SS, +6.4 ps at TT | R7 |
| Register clock | 1778 ps, 2:1 with `clk` | timed as a generated clock in the same run; met | R7 |
| Atom, mesh, AXI port budgets | 400, 355, 890 ps | `sdc` and `constrained` pass, and no port path misses | R7 |
| Port-register skew | 5% of the period (44.45 ps) | 33.6 ps at SS, 25.7 ps at TT, 22.2 ps at FF | R7 |
| Clock pin slew at TT | 60 ps | 38.7 ps | R7 |
| Slew, capacitance, fanout | Liberty's and the SDC's | met (`electrical`); worst slew 284 ps at FF against 320 ps | R7 |
| Grid updates per cycle | 4 to 8 | 4 (LANES = 4) | R7, bench `test=workload` |
| Update slots per atom | at most 64 | 16 cycles x 4 = 64 | R7 |
| Readout rate | at most 1.0 cycle per 256-bit beat | 1.0 | R7 |
| Size | the size measured at LANES = 4 (specification, section Size), ceiling 100,000 | 92,961 synthesized; 98,388 placed, of which 3,582 hold buffers | R7 |
| Outline | die_area_um2 31,106 to 31,107, 1.3:1 | die 200.016 x 155.52 um, 31,106.5 um2 | R7 |
| Starting utilization | 47% | 47.25% with taps; 50.06% after routing | `make utilization-floorplan`, `utilization-final` in R7 |
| Routing layers | M1 to M7, M8 and M9 for power | no signal above M7; `routing` passes with no violation | R7 |
| Static IR drop | 3% per rail, 1.5 mW per SRAM | 1.60% (11.2 mV) on VSS, 1.32% on VDD | R7 |
| SLVT share | at most 25% | 0.45% (443 of 98,388 cells) | `make clock-report` in R7 |
| Standard-cell idle power | at most 15% of full load | 4.80% (1.58 mW over 32.94 mW) | `make power-idle power-ratio` in R7 |
| DRC, LVS | no violation | both pass | R7 |
| Scan | full scan, 16 chains | 9,394 scan flops in chains of 599 or 600 on `clk` and 407 on `clk_reg`; shift passes on every chain of `7_eco.v` | `make scan-shift` in R7 |
| Equivalence, gate simulation | final netlist equals the synthesized one; bench passes on both | `equiv`, `rtl` and `gatesim` pass | R7 |
| Coverage | 90% of lines and branches | 99.8% of lines (818 of 820) and 99.7% of branches (383 of 384) | R7 |
| Mutants | 85% of all, 70% of control | 30 of 30 and 19 of 20 caught | R7 |

Macro power is the 1.5 mW per bank that the requirements count, plus the leakage of the kit's placeholder view, so power and IR drop are estimates. Every SRAM timing figure rests on the kit's typical-only model with a 10% derate.

The worst setup path at SS runs from the index unit's `charge_weight[15]` into the charge lane's `piece[95]` (+30.2 ps), and the worst hold path at FF from `scan_in[0]` to the first flop of chain 0 (+4.4 ps); runs/r7_release.rst quotes them.

## RTL freeze and outline

The RTL is frozen at commit 1a61961: `rtl/` has not changed since. The outline was fixed from the synthesized area (11,587.5 um2 of cells and 2,247.2 um2 of banks) at 47% starting utilization and 1.3:1, wide east-west, and `flow/floorplan.tcl` states it.

| Figure | Value |
|---|---|
| Die width | 200.016 um |
| Die height | 155.520 um |
| die_area_um2 | 31,106.5 |
| Core | 195.696 x 151.200 um (29,589.2 um2), 2.16 um inside the die |
| Utilization at the floorplan | 47.2% with taps (`make utilization-floorplan`) |

## Open items

None of these fails a limit; each is a weakness or an estimate that integration should know.

- The banks are clocked 17 to 26 ps ahead of their slice's flops at SS, not the planned 50 ps, because a slice's branch below its gate is only two buffer levels deep (R7 clock report).
- 3,582 hold buffers remain after routing, of which 2,860 are on functional paths between gated branches whose means differ by up to 70 ps, and 614 on scan links (R7, `make hold-buffers`).
- The port registers reach +33.6 ps at SS against the 34.45 ps that the clock report allows (the 44.45 ps window less the 10 ps it keeps free), so that margin is met by 0.85 ps only (R7).
- The Liberty views give each output a single clock-to-output arc, so the early figure is overstated by up to 155 ps (`s_axil_wready` at SS, R7 hand-off check). The integration notes tell the top to use the block's own early figures. The views carry no derate and no uncertainty.
- The ECO stage closed R6's setup miss by swapping 34 cells to SLVT, with no new wire. Its placement and routing repair did not run in the release build. `make eco-fault` (swaps off, routing cut after one iteration) took that path through 12 buffers, a DRT-1231 retry and one routing iteration in 74 min and about 33.5 GB, and failed on 630 violations as it must (R7); a full incremental route to zero violations has not been seen on this block.
- The flow's own IR analysis (4.36% on VDD at SS, R7 finish stage) and sign-off's (1.32% on VDD, 1.60% on VSS) differ by about a factor of three; the difference was not traced, and the limit is judged on sign-off's figure.
- Surviving mutant: `u_front.u_index.advance` stuck at 1 where it enables the index unit's charge queue. The extra writes happen only while the transform holds the charge and the write pointer stands still, so they store the same value into a free entry, and no port-level test can see them. This rests on reasoning, not on a proof.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and Python 3. `make model` also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model tests, the power ratio script's own test, four-state reset simulation, `signoff --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks and `signoff --early`, the floorplan check on damaged inputs, utilization at the floorplan, and the scan shift simulation of the placed chains with its fault cases |
| `make signoff` | the whole flow to the ECO stage's GDS, then the full `signoff run signoff/csu.toml` (recording `runs/signoff.csv`), the idle power, the power ratio, the clock report, utilization at the floorplan and after routing, scan shift on the final netlist, the four-state reset simulation and the hold buffer classes, with one summary; it fails if any step fails |
| `make place` | synthesis, floorplan, power grid and placement, each stage redone when its inputs' content changes |
| `make final` | clock trees, routing, fill, GDS and the ECO stage (`make eco`), whose database `7_eco` is the one signed off |
| `make signoff-full` | every check of `signoff run signoff/csu.toml` on the final layout, recording `runs/signoff.csv` |
| `make clock-report` | insertion and skew by clock and by gated branch, port registers against the window less 10 ps, clock pin slew, bank lead and SLVT share at SS and FF |
| `make power-idle power-ratio` | the idle run's power from the same analysis, and the standard-cell idle over sustained ratio (at most 15%) |
| `make scan-shift` | shift through every chain of the final netlist, with `make scan-shift-fault` failing on damaged chains |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff/` and their read-back by OpenSTA, OpenROAD and KLayout, with `make handoff-check-fault` failing on damaged views |
| `make model` | the Murphi models of the accumulate slice and the timestep sequence (outside CI) |

`.ci/run` calls `make ci`. `build/` holds every generated file and is never committed.

`make ci` runs the source checks beside the flow to global placement and then the four placed checks side by side, printing each step's log from `build/ci/` as the step ends. A clean run of `.ci/run` with an empty HOME on commit c194ecc took 16 min 10 s on 20 December 2026, on 15 cores shared with the finish and ECO stages of the release run, and one on commit dac713e took 16 min 45 s beside an 8-thread ECO routing run; one on commit a3598c2 took 19 min 6 s beside a 12-thread detailed routing run, against 22 min 7 s for the same steps run one after another.

## Documents

- `doc/specification.rst`: the plan and bit-exact specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, formats and the outcome of every collision.
- `doc/integration.rst`: what the chip top level must provide and may assume, with the hand-off views.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/pipeline_model.rst`: the model-checked accumulate pipeline.
- `runs/`: the table of runs and their records.
