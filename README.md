# tamaraw-attnbwd

tamaraw-attnbwd is the attention-backward engine of one compute cluster of a training accelerator. It holds a block of 32 keys and works through a stream of 64-query blocks at head dimension 128, with E4M3 operands and FP32 accumulation, returning dQ for each block and dK and dV at the end of a job. It is built on ASAP7 for a 943 ps clock at SS, as sixteen copies of one hardened lane tile under an engine top with twelve SRAMs, using OpenROAD-flow-scripts through synthesis and our own Tcl stages after it.

![Engine top after detailed routing and fill (run top-25b), with its sixteen tiles and twelve SRAMs](runs/attnbwd_route.png)

## Targets and results

Tile figures come from the sign-off run of the routed tile (runs/tile_03_first_route.rst, recorded in runs/signoff.csv; the tile rebuilt from a clean checkout as run tile-8 repeats every figure and signs off again) and from the project's own checks on that layout (`make checks`). Top figures come from run top-25b (runs/top_20_run_25.rst): run top-25, built by `make top-gds` from commit a2f0573 to the end of detailed routing, then taken through the trunk balance stage and, by make, the ECO, fill, finish and GDS of commit 1f75137, with its sign-off run (recorded) and the project's own checks on it. Where a top figure comes from an earlier run, the table says so. The cycle count comes from the engine testbench's workload run. The tile signs off (SIGNOFF PASS); the engine top does not, so the design is not signed off.

| target | limit | tile (routed, sign-off) | top |
|---|---|---|---|
| `clk` period at SS (0.63 V, 100 C) | 943 ps | 943 ps | 943 ps |
| outline | engine about 2.8:1 | 128.74 x 97.74 um | 1,065.20 x 380.43 um (2.80:1) |
| `axi_clk` period | 1,886 ps | no AXI clock in the tile | 1,886 ps; its registers' mean stands about 63 ps before the `clk` registers' after the trunk balance (run top-25b, flow figures at SS) |
| setup slack at SS, func and shift | >= 0 (placement target -47 ps) | +4.5 ps (func), +4,386 ps (shift) | -128.8 ps at SS in sign-off (109 endpoints, 4.0 ns in all), -21.9 ps at TT, met at FF (run top-25b, open; run top-17: -183.5 ps at SS) |
| hold slack at FF, func and shift | >= 0 | +1.6 ps | -64.4 ps at FF (991 endpoints, 15.5 ns in all), -69.1 ps at SS in sign-off (run top-25b, open; run top-17: -50.4 ps at FF) |
| cycles per query block (`block_cycles`) | <= 2,200 | | 2,141 (workload run, receiver always ready); 2,221 with 85 beats refused (combined port run) |
| size, cells of the level's own netlist | planned 52,000 (tile) and 134,000 (top), corrected at RTL freeze; 1.5 times that at synthesis | 50,652 synthesised | 76,512 synthesised, as sign-off counts them (run top-25b) |
| outline | tile 12,584 um², engine 405,235.56 um² (frozen) | 12,583 um² | 405,235.56 um², passes in sign-off (run top-25b) |
| Vt mix, each partition | SLVT <= 25%, RVT >= 30% of cells | RVT 82.7%, LVT 17.3%, no SLVT | RVT 81.4%, LVT 18.6%, no SLVT (run top-25b, check-vt-mix passes) |
| static IR drop per rail | 0.5% tile, 1.5% top | 0.434% | VDD 1.26%, VSS 1.01% in sign-off (run top-25b; run top-17: VSS 1.677%) |
| DRC, LVS and routing | clean | clean | clean in sign-off: routing, LVS (metal traced to the pins, no short or open) and drc on the 835 windows that the deck ran on; the detailed router and the trunk balance's incremental route left no violation (run top-25b; run top-17: 53 router violations, 18 shorts) |
| clock slew on the tree | 100 ps at every corner and mode | 76.3 ps at SS, 68.5 ps at FF | 404.5 ps at SS, 337 pins over 100 ps (check-clock-tree, run top-25b, open; run top-17: 409.0 ps, 271 pins) |
| clock skew at registers | 100 ps, 60 ps from 1% to 99% (floorplan budget); port registers 47.2 ps from their mean | 38.4 ps at SS, 32.5 ps at FF; insertion 262 to 301 ps at SS | 96.3 ps from 1% to 99% after the ECO's trim in the flow; 183.8 ps (100.9 ps from 1% to 99%) at SS in check-clock-tree, port registers of `clk` 77.1 ps from their mean in sign-off, 23 of 1,153 over (run top-25b, open; run top-17: 129.2 ps from 1% to 99%, 67.9 ps) |
| scan chain length | <= 500 flops | 20 chains, at most 467 flops | own chains of 156 to 434 flops, all 370 chains shifted in simulation through the routed netlist (run top-25b) |
| utilisation at the start of placement | 60% | 61.1% placed, 64.6% routed | 60% of the spine's rows placed, 61% routed (run top-25b) |
| mutants caught | 26 of 30 | 26 of 30, control 18 of 20 | 25 of 30 (open) |
| line and branch coverage | 90% | 98.2% and 98.2% | 99.7% and 99.7% |

## Building and testing

`FLOW_HOME` must name the `flow` folder of OpenROAD-flow-scripts. Build output goes to `build/`, which is never committed.

```
make ci
make signoff
```

`make ci` is the test command. It runs the sign-off lock, design, bench, coverage and mutant checks at both levels, the tile flow through global placement with its own checks, the early sign-off checks on each level and the floorplan check. `make signoff` rebuilds the tile from a clean checkout to GDS and runs the sign-off command on it, takes the top through placement, clock tree, global and detailed routing to GDS, runs the sign-off command on the top, and runs the project's own checks. It takes hours and runs outside CI. The sign-off command `signoff` is a tool the project needs, and only its SIGNOFF PASS counts as signed off.

`make handoff` copies the tile's GDS, abstract, Liberty at SS and FF, netlist, parasitics, constraints and Vt mix into `build/handoff/attnbwd_tile`, and the engine's GDS, abstract, netlist, parasitics, constraints and Vt mix into `build/handoff/attnbwd`.

The project's own checks cover what the sign-off command does not measure. Each fails on a bad input and when it cannot run:

| target | check |
|---|---|
| `make check-vt-mix` | Vt mix of the routed tile and of the routed top's own cells (SLVT at most 25%, RVT at least 30%) |
| `make check-utilization` | the tile's utilisation when placed (60%, within 3 points) and when routed |
| `make check-clock-tree` | slew at every pin of the tile's and the top's clock trees against the SDC's 100 ps, in each mode at SS, TT and FF, with insertion delay and skew |
| `make flat-timing`, `make flat-timing-tile` | setup and hold across the hierarchy in each mode at SS and FF, the top's netlist linked to the tile's at every instance |
| `make tile-scan-shift`, `make top-scan-shift` | every scan chain traced in the netlist and shifted in simulation, the tiles' chains through the top |
| `make icarus-reset-x` | four-state simulation in which no control output is unknown after reset |
| `make formal` | SymbiYosys proofs of properties that no port shows (tests/bench_notes.rst), also run by `make ci` |

## Tools

| tool | used for |
|---|---|
| OpenROAD-flow-scripts with its ASAP7 platform | synthesis |
| Yosys 0.69 with `read_slang` | SystemVerilog front end and synthesis |
| Verilator 5.046 | testbenches and lint |
| Icarus Verilog 13 | four-state simulation after reset |
| SymbiYosys 0.68 | formal proofs |
| OpenROAD | floorplan, placement, clock tree, routing and timing |
| KLayout 0.30 | GDS |
| Python 3.11 with NumPy | reference model and test vectors |
| `signoff` | sign-off of each level |

## Repository layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL (shared package, clock-gate and synchroniser wrappers, arithmetic units, lane tile, engine top, SRAM wrappers) |
| `tb/` | tile and engine testbenches, with the SRAM simulation models in `tb/models/`, the scan shift bench in `tb/scan/`, cell models for netlist simulation in `tb/cells/` and the four-state reset bench in `tb/icarus/` |
| `model/` | bit-exact Python reference model and the vector generator |
| `tests/cases/` | test vectors written by the generator |
| `formal/` | SymbiYosys proofs of RTL properties |
| `constraints/` | SDC for each level and mode |
| `designs/` | design descriptions read by the sign-off command |
| `flow/` | synthesis settings and Tcl stages for the tile and the top |
| `scripts/` | the project's own checks (floorplan, scan chains, Vt mix, utilisation, clock tree, flat timing) and the layout picture |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, floorplan, integration notes and design review |

## Status

The design is not signed off. The lane tile signs off and the engine top does not, so release 1.0 has not been made.

The tile is routed to GDS, and `make signoff-tile` on its routed layout ends with SIGNOFF PASS (27 checks, recorded in runs/signoff.csv, runs/tile_03_first_route.rst). Rebuilt from a clean checkout in a new build folder (run tile-8, commit a04514e, and again on new machines as run tile-9, commit 124de17, and run tile-10, commit 92491cf), it repeats every figure of run tile-7. Its mutant draw catches 26 of 30, and 18 of 20 in control logic; the testbench notes (Limits) give the four survivors and their reasons.

### Engine RTL

The engine top's RTL has four repairs since run top-24, each with a bench part that fails before it:

- `stream_in_ready` is formed from the transfer at the coming edge, so a source that offers beats only in some cycles is served within two cycles outside the hold points (commit 47ac16c).
- The output FIFO has eleven entries, so that the port does not run dry after a hold and each refused beat costs one cycle (9a761e4).
- The AXI copies of `BLOCK_DS_AMAX`, `JOB_DS_AMAX` and `BLOCKS_DONE` also load at the job-done event, so an `axi_rst_n` after a job's last block-done event does not lose them (47ac16c).
- Job control keeps its block count and job maximum until the next job's first block-done event, so the copies taken at the job-done event hold the finished job's figures also when the next job is accepted one edge after `done` rises (7b5d9d4, bench part `back_to_back_records` in 5d78f32).

The bench passes with 2,141 block cycles, the formal proofs pass, and the mutant draw stays at 25 of 30 with the same survivors.

### Delivered engine layout

The delivered layout of the engine top is run top-25b (runs/top_20_run_25.rst): run top-25, built by `make top-gds` from commit a2f0573 to the end of detailed routing, then taken through the trunk balance stage and the ECO, fill, finish and GDS of commit 1f75137. Its netlist and GDS hold the first three repairs but not the fourth. The delivered engine therefore still has that fault: with `start` held across a job's end, or pulsed at the edge at which `done` rises, and the first `axi_clk` edge after `done` one `clk` edge after the next job's accept, `BLOCKS_DONE` and `JOB_DS_AMAX` read 0 after the job-done interrupt until the next job's first block-done event. About half of the jobs started back to back lose them.

No finished layout holds the fourth repair yet. Runs top-26 and top-27 (runs/top_21_run_26.rst) laid it out from synthesis, and each time the machine that held the run was replaced before the trunk balance stage ended, and the build folder went with it. Run top-28 makes it a third time from a clean checkout, on a machine that runs the flow about 1.8 times slower. Its tile (run tile-10) repeats run tile-9, and `make top-gds` repeated run top-26's figures stage by stage up to the final global routes (setup -189.8 ps at SS, hold -35.3 ps at FF, no overflow). The detailed route, trunk balance, ECO, fill, finish, GDS and sign-off of run top-28 have not been made, so it has no sign-off figures, and the engine's hand-off views still come from run top-25b. On this machine those stages take about 13 hours of run time (detailed route about 4.5 h, trunk balance about 3 h, ECO to GDS about 1 h, sign-off about 4.5 h, scaled from runs top-25b and top-27), so the run finishes only in a build folder that is kept that long. `make top-gds` takes it on from the last stage whose database is saved.

Run top-25b's sign-off (`signoff run --record`, 8 jobs, 2 h 33 min) ends SIGNOFF FAIL. The items below fail, and each stands in signoff/pending with its figure. Routing, lvs, drc, ir and goals were listed as failed only because signoff/pending still held rows for them, which have been dropped, and every other check passes.

| item | figure | cause |
|---|---|---|
| slack | setup -128.8 ps at SS (109 endpoints, 4.0 ns), -21.9 ps at TT, met at FF; hold -69.1 ps at SS, -63.4 ps at TT, -64.4 ps at FF (991 endpoints, 15.5 ns) | Setup: stream_out_ready into the output FIFO's select registers, whose gated subtree arrives 173 ps before the port reference. Hold: the trunk balance moved the clk registers 74 ps later and left the axi_clk tree, so paths from axi_clk into clk lost hold; within clk, broadcast lanes into the root bytes' scan inputs. |
| clocks, clock_tree | port registers of `clk` 77.1 ps from their mean against 47.15 ps (23 of 1,153 over), clock pin slew up to 399.9 ps at TT against 60 ps; registers 100.9 ps from 1% to 99% at SS against 60 ps (check-clock-tree) | The ECO's setup swaps after the skew trim took 151 clock cells to LVT, among them the delay cells in front of the gate of the lane result registers that are earliest. Two broadcast leaf nets have their BUFx24 up to 190 um from their registers. |
| electrical | 20 pins over the slew limit at SS, 13 at TT and FF, all clock pins on those two leaf nets | As above. |
| mutants | 25 of 30 against 26 | The five survivors need internal orders that the schedule rules out; each has a proof on its unit under assumptions taken from the specification. |
| flat_timing | func setup -159.2 ps at SS, hold -69.1 ps at SS and -64.4 ps at FF; shift hold -69.1 ps at SS; into the tiles setup -62.3 ps at SS and hold -10.0 ps at FF | As for slack. |

The project's own checks on run top-25b: check-vt-mix passes (RVT 81.4%), the scan shift simulation shifts all 370 chains through the routed netlist, and check-clock-tree and flat-timing fail with the figures above. The four-state reset run, the reset sweep across the clock crossings and the formal proofs (`make formal`) pass on the RTL.

### Top flow

- The clock tree builder adds no latency padding, and setup is repaired only after the balance on the global routes (runs/top_17_run_20.rst).
- Placement aims at a density of 0.30, and the global route holds M2 to M4 to 50%, 70% and 75% of their tracks, which cleared the band below K that had stopped earlier detailed routes (runs/top_19_run_22.rst). The detailed route stops after iteration 20.
- After the detailed route, a trunk balance stage measures each trunk tap on the extracted wires and puts delay buffers in front of the early ones, gives a buffer of its own to each group of registers on a clock leaf that is wide or whose driver stands far from them, trims the skew by threshold-voltage swaps, repairs hold with buffers, and routes the changed nets again in detail (runs/top_20_run_25.rst, runs/top_21_run_26.rst).
- The ECO then repairs setup on the extracted wires by threshold-voltage swaps that keep every wire and leave clock cells alone.

No finished layout has yet been made with the stage's leaf split and hold buffers or with the ECO leaving clock cells alone, so none of them has been through sign-off.

Next steps: finish run top-28 with `make top-gds`, sign it off and build the engine's hand-off views from it, so that the delivered engine holds the fourth repair; check there whether the port register behind the split leaf `clock_leaf_split_88` stays late on the routed wires; balance the axi_clk tree with the clk taps in the trunk stage, so that the AXI block's registers follow the clk registers' median; the output FIFO's gated subtree, 173 ps before the port reference at SS; a trunk on wires with a spacing rule, so that its coupling no longer moves the taps; a pipeline stage in the RTL for the results' quarter-to-root hop and the D unit's read address into do1.

## Hand-off and release

The hand-off views (`make handoff`, which fails and names the view if one is missing or empty) of the tile come from its rebuilt routed layout (run tile-8, `make tile-handoff`). Those of the engine come from run top-25b (`make top-handoff`), which predates the fourth repair of the engine RTL (Status). Release 1.0 needs SIGNOFF PASS at both levels from `make signoff` on a clean checkout, and has not been made.

| level | views |
|---|---|
| lane tile `attnbwd_tile` | GDS, LEF abstract, Liberty at SS and FF with the tile's clock insertion, Verilog netlist, SPEF, SDC of func and shift, Vt mix |
| engine `attnbwd` | GDS, LEF abstract, Verilog netlist, SPEF, SDC of func and shift, Vt mix |

The kit has one set of extraction rules, so one SPEF serves every corner. The integration notes (doc/integration.rst) give the clocks, insertion delays, resets, port budgets, scan, power and layers for chip integration.

## RTL freeze

The RTL is frozen at commit e5d1679, with the tile's outline at 128.74 x 97.74 um (core sized for the 60% starting utilisation) and the engine's at 1,065.20 x 380.43 um. Any later RTL change needs a reason from a run record, a review or a failing test. Since the freeze, the top's advance and compute reset trees have a leaf for each region of the spine (commits 3683b81 to 14eb608), for the clock gate enables of runs top-7 and top-8 (runs/top_08_regional_leaves.rst), and after run top-13 the broadcast, results, stream input and output FIFO have the five changes in Status (commits 771e0f1, aeae8f6, e7c786a, b331bf7 with c3cf8ba, and 07589cb; an earlier change of the output FIFO, 974db86, was taken back in 250077a), for the setup classes in runs/top_12_routed_run_13.rst and runs/top_13_run_15.rst. After run top-17 the broadcast's partial registers take a copy of the dK select for each 32-bit group (d226afd) and the stream input compares against a copy of the block count taken at job start (44fcee1), for the two worst setup classes on run top-17's final global routes (runs/top_14_run_17.rst). After run top-18 the write-back stages and the output's west stage are gated in groups on leaves and flag copies of their own (5711d56 and c57447c), for the worst setup path on run top-18's final global routes (runs/top_15_run_18.rst). After run top-24 the stream input, the output FIFO and the AXI block were repaired for three faults that bench parts show at the ports (47ac16c and 9a761e4, Status). Both outlines are unchanged.

The faults found in the plan and their fixes are kept in doc/design_review.rst, with the test that covers each one.

## Known duplication

The top's global route, detailed route and finish scripts repeat the tile's with the top's constraints and macro views, and rtl/top/attnbwd_fp32_mul_five.sv repeats rtl/arith/attnbwd_fp32_mul.sv with one more stage. Folding the tile's copies would start the hardened tile's backend again, so each pair becomes one parameterised file with the next tile rebuild. The top's four global route sessions and the report session after them share their opening lines, and the first and third share the router call. The trunk balance session opens as the ECO session does, and its detailed router call repeats the route stage's. formal/attnbwd_stream_in_reference.sv is the stream input as it was before its change after run top-13, kept as the reference of its equivalence proof. formal/attnbwd_stream_in_ready_reference.sv is the stream input after that change and before ready was formed from look-ahead flags, formal/attnbwd_stream_in_count_reference.sv the stream input before it kept its own copy of the block count, and formal/attnbwd_out_fifo_reference.sv the output FIFO before its output words, each kept in the same way for its proof. The three SRAM wrappers and the three SRAM models also repeat one another, and rtl/top/attnbwd_advance.sv and rtl/top/attnbwd_reset_tree.sv build the same set of region leaves, which one leaf module could serve for both trees. The formal harnesses of the stream input and of the output FIFO instantiate the same ports and compare the same outputs, and formal/mutants/ holds generated copies of RTL files that differ by one line each (written by formal/mutate.py). formal/sram_p_idle_replay.sv and formal/sram_k_write_always.sv instantiate a wrapper and its mutant copy in the same way and share their checks of the output register.
