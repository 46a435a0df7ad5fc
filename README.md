# csu: charge spreader

The charge spreader spreads point charges onto the periodic 3-D charge mesh of one molecular dynamics replica with fourth-order B-splines. Atoms arrive on a 128-bit stream at the west edge, are transformed into fractional box coordinates, scaled to the grid and expanded into 64 weighted stencil points, which a crossbar steers into eight two-port SRAM banks for read-add-write accumulation. At the end of each timestep the mesh (up to 16 x 16 x 8 points) streams out at the east edge, 256 bits per cycle, and is cleared as it is read. Software configures the box and the grid over AXI4-Lite. The block is a flat ASAP7 macro of 200.016 x 155.52 um at 1.125 GHz with eight `fakeregfile_128x64` banks, built from SystemVerilog with OpenROAD-flow-scripts.

<img src="runs/images/routed_layout.png" alt="Routed design" width="360">

The picture is the routed design of release 1.1 (run R10, commit f710306), with the fill cells in grey; release 1.2 adds nine cells to it in the register file's read path and changes nothing else. The banks stand in facing pairs along the north and south edges, the front end fills the west, and the lanes, slices and readout fill the centre band.

## Status

**Release 1.2 is commit 7786447. Status: signed off (SIGNOFF PASS).** Release 1.2 adds the read-only REVISION register (offset 0x03C; bits 23:16 give LANES, the grid updates per cycle, so the delivered LANES = 4 build reads 0x0004_0102) as an ECO on release 1.1's routed database `7_eco`: the RTL and testbench changes are patches in `eco/revision/`, the change is a nine-cell script on the routed database (`eco/revision/eco.tcl`), and it is signed off by its own configuration `signoff/csu_revision.toml`, with release 1.1's limits and a `[frozen]` table (doc/specification.rst, section Releases and ECOs). Run R14 (runs/r14_release.rst), in a fresh clone with an empty HOME and an empty build folder, built release 1.1's database from synthesis to `7_eco`, whose DEF and netlist have R10's SHA-256 sums, and the ECO (1 h 15 min), and then ran `make signoff` on commit 7786447 in the same clone, whose stages up to the ECO have the same inputs: it synthesised the patched RTL, ran every sign-off step and ended `signoff: 18 passed, 0 failed` with `SIGNOFF PASS csu_revision: 30 passed; not applicable: antenna, rebuilt, levels, record` (48 min). `signoff run signoff/csu_revision.toml --release` in the same run ended `SIGNOFF PASS csu_revision: 31 passed; not applicable: antenna, rebuilt, levels`, and `make handoff`, `make handoff-check` and `make handoff-check-fault` on the ECO's database passed. `make signoff` ran again on commit 7786447 as one invocation in a second fresh clone (2 h 10 min) with the same summary, verdict and `8_revision` DEF and netlist. At LANES = 4 the patched synthesis is release 1.2's netlist and the ECO its nine cells; the bench reads LANES in bits 23:16 at LANES = 4 and, on copies built at LANES = 8, at LANES = 8 (`make revision-lanes8`). Frozen figures against `7_eco` (sign-off's `frozen` check): 9 cells added, 0 moved, 0 removed, 0 resized, 211 nets rerouted, and no change of ports, pins, pin order, outline, clock tree or placement. Of the 211 nets, 26 have new wires (the 23 that the ECO cut or added and 3 neighbours); the other 185 are clock trunk nets whose wires are unchanged but now read `TAPER` after the route. Detailed routing of the ECO left 38, 4, 4 and 0 violations (12 min 8 s). Setup slack is +30.6 ps at SS and hold slack +2.7 ps at SS and +5.2 ps at FF in both modes (R10: +30.6, +2.2 and +5.2). The abstract (LEF) and pins equal release 1.1's. The ECO stage's routing converges since detailed routing keeps the clock trunk nets' wires (runs/r11_eco_route.rst); R10's own ECO case, rerun with that fix, routed to zero violations too.

**Release 1.1 is commit e0ee03e. Status: signed off (SIGNOFF PASS), with three of its own power and area targets missed.** Release 1.1 recovers standard-cell power and area of release 1.0 at the same RTL, outline, pins, clocks, constraints and limits. Its tree stage builds the clock trees of smaller buffers, balances the gated branches against each other and repairs hold with the kit's delay cell (runs/r9_tree_trials.rst). Run R10 (runs/r10_release.rst) built it in two fresh clones with empty HOME folders: `make signoff` on commit efea814 built the block to the finish stage, where one path missed hold by 0.25 ps, and the ECO stage's placement and routing repair did not converge. Commit f710306 added the ECO stage's delay-cell swap, and `make signoff` ran again in a fresh clone of it with the first clone's build folder, whose stages up to the finish have the same inputs at both commits. It swapped one buffer, kept every wire, and ended `SIGNOFF PASS csu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`. Every project script passed but the clock report, which failed on a fault of its own and passed at SS, TT and FF after its fix (commit 98a10aa). On commit bcfb102, which adds only the recorded figures and the pending rows, `signoff run signoff/csu.toml --release` ended `SIGNOFF PASS csu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. `make handoff`, `make handoff-check` and `make handoff-check-fault` built the views into `build/handoff/` and read them back (HANDOFF-CHECK PASS, and every fault caught). The release commit e0ee03e is f710306 with the figures recorded in `runs/signoff.csv`, the missed targets in `signoff/pending` and the clock report's fix. The missed targets are in the table of release targets below.

| Release | Commit | Run | Verdict | Content |
|---|---|---|---|---|
| 1.2 | 7786447 | R14 | signed off (SIGNOFF PASS) by `signoff/csu_revision.toml` | REVISION register at 0x03C, bits 23:16 from LANES, as a nine-cell ECO on release 1.1's `7_eco` |
| 1.1 | e0ee03e | R10 | signed off (SIGNOFF PASS); power, hold cell and placed cell targets missed | power and area recovery: downsized and balanced clock trees, delay-cell hold repair, early and late timing views |
| 1.0 | e439f67 | R7 | signed off (SIGNOFF PASS) | first release |

Each release builds from its own commit: `make signoff` there needs only the installed tools. On release 1.2's commit and later, `make signoff` builds and signs off release 1.2 and `make signoff-base` signs off release 1.1's `7_eco` with release 1.1's configuration. On commit e439f67, `signoff lock` passes against the current locked files (LOCK PASS, 21 December 2026), so release 1.0 still builds and signs off as it did in R7.

The block is flat, with no hardened partition, so flat timing across a hierarchy does not apply to it: sign-off times the whole layout at once.

## Targets and results

The table gives each target of the specification against the figures of run R10 (runs/r10_release.rst, `make signoff` on commit f710306, figures in runs/signoff.csv) and, beside them, those of release 1.0's run R7, unless another run is named.

| Target | Limit | Release 1.1 (R10) | Release 1.0 (R7) |
|---|---|---|---|
| Core clock at SS | 889 ps | setup slack +30.6 ps in mode func at SS (+168.1 ps at TT, +230.9 ps at FF, +283.3 ps in mode shift at SS), with no threshold swap | setup slack +30.2 ps in mode func at SS (+155.9 ps at TT, +216.7 ps at FF, +275.0 ps in mode shift at SS) |
| Hold | met at every corner | +2.2 ps at SS, +11.4 ps at TT, +5.2 ps at FF | +4.4 ps at FF, +7.3 ps at SS, +6.4 ps at TT |
| Register clock | 1778 ps, 2:1 with `clk` | timed as a generated clock in the same run; met | met |
| Atom, mesh, AXI port budgets | 400, 355, 890 ps | `sdc` and `constrained` pass, and no port path misses | the same |
| Port-register skew | 5% of the period (44.45 ps) | 23.2 ps at SS, 24.0 ps at TT, 24.7 ps at FF | 33.6 ps at SS, 25.7 ps at TT, 22.2 ps at FF |
| Clock pin slew at TT | 60 ps | 48.9 ps | 38.7 ps |
| Slew, capacitance, fanout | Liberty's and the SDC's | met (`electrical`); worst slew 283 ps at SS against 320 ps | met; worst slew 284 ps at FF against 320 ps |
| Grid updates per cycle | 4 to 8 | 4 (LANES = 4) | 4 |
| Update slots per atom | at most 64 | 16 cycles x 4 = 64 | 64 |
| Readout rate | at most 1.0 cycle per 256-bit beat | 1.0 | 1.0 |
| Size | the size measured at LANES = 4 (specification, section Size), ceiling 100,000 | 92,961 synthesized; 96,194 placed | 92,961 synthesized; 98,388 placed |
| Outline | die_area_um2 31,106 to 31,107, 1.3:1 | die 200.016 x 155.52 um, 31,106.5 um2 | the same |
| Starting utilization | 47% | 47.25% with taps; 49.20% after routing | 47.25%; 50.06% after routing |
| Routing layers | M1 to M7, M8 and M9 for power | no signal above M7; `routing` passes with no violation | the same |
| Static IR drop | 3% per rail, 1.5 mW per SRAM | 1.61% (11.3 mV) on VSS, 1.35% on VDD | 1.60% (11.2 mV) on VSS, 1.32% on VDD |
| SLVT share | at most 25% | 0.32% (`make clock-report` at SS) | 0.45% (443 of 98,388 cells) |
| Standard-cell idle power | at most 15% of full load | 5.04% (1.55 mW over 30.84 mW) | 4.80% (1.58 mW over 32.94 mW) |
| DRC, LVS | no violation | both pass | both pass |
| Scan | full scan, 16 chains | 9,394 scan flops in chains of 599 or 600 on `clk` and 407 on `clk_reg`; shift passes on every chain of `7_eco.v` | the same |
| Equivalence, gate simulation | final netlist equals the synthesized one; bench passes on both | `equiv`, `rtl` and `gatesim` pass | the same |
| Coverage | 90% of lines and branches | 99.8% of lines and 99.7% of branches | 99.8% of lines and 99.7% of branches |
| Mutants | 85% of all, 70% of control | 100% of all and 95% of control mutants caught (one control survivor) | 30 of 30 and 19 of 20 caught |

Macro power is the 1.5 mW per bank that the requirements count, plus the leakage of the kit's placeholder view, so power and IR drop are estimates. Every SRAM timing figure rests on the kit's typical-only model with a 10% derate.

## Release 1.1 targets

Release 1.1 set itself the following targets against release 1.0, each measured by the same command on the routed, signed-off database. Power is sign-off's `power` at full load with `signoff/csu.toml`'s settings, and the split by cause is `make power-split` (runs/r10_release.rst gives it beside R8's split of release 1.0).

| Target | Limit | Release 1.1 (R10) | Release 1.0 (R7) | Met |
|---|---|---|---|---|
| Standard-cell power at full load | at most 30.30 mW (8% under R7) | 30.84 mW (6.4% under R7) | 32.94 mW | no, pending |
| Standard-cell power idle | at most 1.58 mW | 1.55 mW | 1.58 mW | yes |
| Standard-cell leakage at full load | no higher than R7's | 0.102 mW | 0.111 mW | yes |
| Hold cells after routing | at most 1,000 | 1,563 | 3,582 | no, pending |
| Placed cells | at most 95,400 | 96,194 | 98,388 | no, pending |
| Standard-cell area | at most 12,180 um2 | 12,171.4 um2 | 12,426.3 um2 | yes |
| Port registers, 10 ps of the 44.45 ps window to spare | at most 34.45 ps at SS, TT and FF | 23.2, 24.0 and 24.7 ps | 33.6, 25.7 and 22.2 ps | yes |
| Sign-off | SIGNOFF PASS, setup at SS and hold at FF in both modes | SIGNOFF PASS; +30.6 ps and +5.2 ps | SIGNOFF PASS; +30.2 ps and +4.4 ps | yes |
| SLVT share | under 2% | 0.32% | 0.45% | yes |

Three targets were missed, each after several attempts (runs/r9_tree_trials.rst, runs/r10_release.rst), and they stand in `signoff/pending`. Power at full load fell by 2.11 mW, all of it in the clock network, whose tree buffers were downsized from BUFx12 to BUFx4, BUFx5 and BUFx8 and lost their dummy loads. The tree builder's own 41 delay buffers (BUFx12, 0.38 mW, ungated) were left as they were, because the downsizing takes only the tree buffers by name, and the trials, which had none of them, did not show it; they are the largest saving left. What is left is the registers' own clock pins (about 6 mW), the logic and the repair buffers of placement, which the tree stage does not touch. Power recovery on paths with slack saved 0.01 mW and a looser slew target 0.06 mW more in the trials. The hold cells fell from 3,582 to 1,563 with balanced branches and the kit's delay cell HB4xp67, which does the work of two or three BUFx2. The rest lie on short paths that need them at any skew: the atom and scan inputs, whose minimum input delay is 0 ps, and the crossings between `clk` and `clk_reg`, whose hold uncertainty is 28 ps. A smaller margin than 12 ps would leave too little for the hold that routing took in R7 (up to 10.6 ps). The placed cells miss by what those hold cells add.

## Release 1.2 targets

Release 1.2's own targets stand in `signoff/csu_revision.toml`, set from the change's estimate of nine cells before the run, and are judged by sign-off against release 1.1's `7_eco`. Every other limit is the specification's, unchanged, and the table of targets and results above holds for release 1.2 as well. R14's figures there equal R10's but for the slacks, which moved by at most 1.13 ps (runs/r13_release.rst, section Timing by Corner, whose figures R14 repeated), the nine added cells (96,203 placed cells, 12,172.3 um2 of standard cells) and the patched RTL's synthesis (92,952 cells); power (43.92 mW in all), IR drop (1.61% on VSS), utilization (49.20%), coverage and mutants read as in R10.

| Target | Limit | Release 1.2 (R14) | Met |
|---|---|---|---|
| Cells added | at most 18 (twice the estimate of 9) | 9 | yes |
| Cells moved | 0 (fill cells aside) | 0 | yes |
| Cells removed | 0 | 0 | yes |
| Nets rerouted | at most 300 | 211 (26 with new wires) | yes |
| Ports, pins, pin order, outline, clock tree, placement | unchanged from `7_eco` | unchanged | yes |
| Sign-off | SIGNOFF PASS; setup met at SS, hold at SS and FF in both modes | SIGNOFF PASS; +30.6 ps, +2.7 ps and +5.2 ps | yes |
| Hold at SS | not taken by a rerouted neighbour (R10: +2.2 ps) | +2.7 ps | yes |
| Abstract and pins | equal to release 1.1's | equal byte for byte | yes |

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

None of these fails a limit of the specification. Each is a weakness, an estimate or a release 1.1 target that was missed.

- The gated branches are balanced at the tree stage on estimated parasitics. After routing their means at SS span 360.3 to 415.0 ps, wider than the 22.7 ps of the tree stage (R10 clock report), and `clk_reg` arrives 25.2 ps after `clk` at SS, because the balance buffers at its root overshoot. The banks lead their slice's registers by 35.3 to 71.6 ps at SS against the planned 50 ps.
- The tree builder still inserts its own delay buffers in the flow's two-corner session (41 BUFx12, ungated, 0.38 mW at full load and idle), although `-delay_buffer_derate 0` kept them out of the one-corner trials and `flow/clock_route.mk` says that the tree is built without them. The downsizing does not reach them.
- Hold after routing is thin at SS: +2.2 ps, on the scan input path that the ECO stage's delay-cell swap mended (R10). Input ports count their minimum delay of 0 ps from the register nearest the clock's mean, so a port path into a late branch is the first to miss.
- Release 1.1's own `make signoff` ran in two clones (R10). Its database has since been rebuilt from synthesis in one run: R13 and R14 built `7_eco` from clean clones with R10's DEF and netlist, byte for byte, on the way to release 1.2. Release 1.1's sign-off configuration itself (`make signoff-base`) was not run again in R13 or R14.
- The ECO stage repairs a setup miss by threshold swaps and a hold miss by delay-cell swaps, both without new wires, and only then by placement and routing. That last path did not converge in clone A of R10 (1,001 and 936 violations), because detailed routing rerouted every net with a non-default rule. With those rules taken off for the route it routed R10's case to zero violations (R11, trial 2) and the REVISION ECO too (R13), but in R11 its hold repair, judged on placement estimates, left one endpoint at -0.1 ps at SS; that database is not released. `make eco-fault` still fails as it must after the fix (69 violations after the first iteration, R13). After the route, the trunk nets' DEF segments read `TAPER` under their restored rule; their geometry is unchanged.
- Release 1.2's ECO script `eco/revision/eco.tcl` repeats the opening lines of `flow/eco.tcl` (reading inputs, outputs and reports, 16 lines) rather than sharing them; they were left apart so that release 1.1's stage keeps its inputs.
- The flow's finish stage still prints its own static drop (4.36% on VDD in R7), which uses the timer's default activity and the kit's bank view. runs/r8_ir_drop.rst traces it to sign-off's 1.32% and 1.60% step by step, and the limit is read against sign-off's figure, which counts the workload's activity and 1.5 mW per bank.
- Sign-off's `rtl` check proves 9,421 of the 9,432 registers of the patched RTL's synthesis equal to the RTL; the other 11, weight registers of the index unit (`u_front.u_index.charge_weight[63]`, `weight3[15]` and 9 more), rest on 64 random runs of 20,000 cycles with no difference (R14). Every register of the register file was proved. `equiv` proves the final netlist equal to that synthesis in full.
- Surviving mutant: `u_front.u_index.advance` stuck at 1 where it enables the index unit's charge queue. The extra writes happen only while the transform holds the charge and the write pointer stands still, so they store the same value into a free entry, and no port-level test can see them. This rests on reasoning, not on a proof.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and Python 3. `make model` also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model tests, the power ratio script's own test, the power split's fault cases, four-state reset simulation of both releases' RTL, `signoff --only lock,design,bench,coverage,mutants`, `signoff run signoff/csu_revision.toml --only lock,design,bench` on the patched copies, the locked bench on the patched RTL and the patched bench on release 1.1's RTL, the patched bench at LANES = 8 and its fault case, the flow through global placement with its checks and `signoff --early`, the floorplan check on damaged inputs, utilization at the floorplan, the scan shift simulation of the placed chains with its fault cases, and the patched RTL's synthesis compared with release 1.1's |
| `make signoff` | release 1.2: the whole flow to release 1.1's `7_eco`, the patched RTL's synthesis and the REVISION ECO (`8_revision`), then the full `signoff run signoff/csu_revision.toml` (recording `runs/signoff.csv`), the idle power and ratio, the start database against R10's DEF and netlist, the comparison of the two syntheses, the locked bench on the patched RTL, the patched bench on release 1.1's RTL (which must fail), the patched bench at LANES = 8 and its fault case, utilization, scan shift on the ECO's netlist, the four-state reset simulation of the patched RTL, the abstract against release 1.1's, the hand-off views and their read-back, the clock report and `signoff run --release`, with one summary; it fails if any step fails |
| `make signoff-base` | release 1.1's steps on `7_eco`: the full `signoff run signoff/csu.toml`, the idle power, the power ratio, the clock report, utilization, scan shift, the four-state reset simulation, the gated branches, the hold buffer classes and the power split |
| `make revision-src`, `make revision-synth`, `make revision-eco` | the patched copies in `build/revision/src`, their synthesis (variant `revision`) and the ECO on `7_eco` |
| `make revision-lanes8`, `make revision-lanes8-fault` | the patched bench on copies of the patched RTL and bench built at LANES = 8 (every run but vectors, whose files hold the conflict counts of LANES = 4), and the same build with the register file left at its default LANES, which must fail on REVISION |
| `make place` | synthesis, floorplan, power grid and placement, each stage redone when its inputs' content changes |
| `make final` | clock trees, routing, fill, GDS and the ECO stage (`make eco`), whose database `7_eco` is the one signed off |
| `make signoff-full` | every check of `signoff run signoff/csu.toml` on the final layout, recording `runs/signoff.csv` |
| `make clock-report` | insertion and skew by clock and by gated branch, port registers against the window less 10 ps, clock pin slew, bank lead and SLVT share at SS, TT and FF |
| `make clock-branches`, `make hold-buffers` | every gated branch with its registers, levels, buffers and mean insertion at SS and FF, and the hold and repair buffers by class, the functional ones by branch pair |
| `make power-split` | sign-off's power at full load and idle split by cause (clock network, registers, logic, hold and repair buffers, banks), leakage by threshold and the units, with `make power-split-fault` failing on damaged tables |
| `make power-idle power-ratio` | the idle run's power from the same analysis, and the standard-cell idle over sustained ratio (at most 15%) |
| `make scan-shift` | shift through every chain of the final netlist, with `make scan-shift-fault` failing on damaged chains |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff/` (GDS, LEF, netlist, SPEF, SDC, and an early and a late Liberty view at SS and FF) and their read-back by OpenSTA, OpenROAD and KLayout, with `make handoff-check-fault` failing on damaged views |
| `make model` | the Murphi models of the accumulate slice and the timestep sequence (outside CI) |

`.ci/run` calls `make ci`. `build/` holds every generated file and is never committed.

`make ci` runs the source checks beside the flow to global placement and then the placed checks side by side, printing each step's log from `build/ci/` as the step ends. A clean run of `.ci/run` with an empty HOME on commit 7786447 took 6 min 37 s on 21 December 2026 (17 steps passed), beside the clock tree stage of R14.

## Documents

- `doc/specification.rst`: the plan and bit-exact specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, formats and the outcome of every collision.
- `doc/integration.rst`: what the chip top level must provide and may assume, with the hand-off views.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/pipeline_model.rst`: the model-checked accumulate pipeline.
- `runs/`: the table of runs and their records.
