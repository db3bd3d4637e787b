# tamaraw-attnbwd

tamaraw-attnbwd is the attention-backward engine of one compute cluster of a training accelerator. It holds a block of 32 keys and works through a stream of 64-query blocks at head dimension 128, with E4M3 operands and FP32 accumulation, returning dQ for each block and dK and dV at the end of a job. It is built on ASAP7 for a 943 ps clock at SS, as sixteen copies of one hardened lane tile under an engine top with twelve SRAMs, using OpenROAD-flow-scripts through synthesis and our own Tcl stages after it.

![Engine top after detailed routing and fill (run top-10), with its sixteen tiles and twelve SRAMs](runs/attnbwd_route.png)

## Targets and results

Tile figures come from the sign-off run of the routed tile (runs/tile_03_first_route.rst, recorded in runs/signoff.csv) and from the project's own checks on that layout (`make checks`). Top figures come from run top-10, built by make from synthesis to GDS with the flow of commit d313165 (runs/top_09_clock_redesign.rst), and from the project's own checks on it; its routed layout has no router violation. Where a top figure comes from the earlier run top-8 (runs/top_07_second_route.rst), the table says so. The cycle count comes from the engine testbench's workload run. The design is not signed off.

| target | limit | tile (routed, sign-off) | top |
|---|---|---|---|
| `clk` period at SS (0.63 V, 100 C) | 943 ps | 943 ps | 943 ps |
| outline | engine about 2.8:1 | 128.74 x 97.74 um | 1,065.20 x 380.43 um (2.80:1) |
| `axi_clk` period | 1,886 ps | no AXI clock in the tile | 1,886 ps, tree balanced to the `clk` registers' mean arrival |
| setup slack at SS, func and shift | >= 0 (placement target -47 ps) | +4.5 ps (func), +4,386 ps (shift) | -12.8 ps placed with ideal clocks; -341.9 ps at SS and -58.0 ps at FF extracted (run top-10, open) |
| hold slack at FF, func and shift | >= 0 | +1.6 ps | -116.7 ps at FF, -149.6 ps at SS (run top-10, open) |
| cycles per query block (`block_cycles`) | <= 2,200 | | 2,141 (workload run, receiver always ready) |
| size, cells of the level's own netlist | planned 52,000 (tile) and 134,000 (top), corrected at RTL freeze; 1.5 times that at synthesis | 50,652 synthesised | 66,832 synthesised, buffers and ties aside (regional-leaf RTL) |
| outline | tile 12,584 um², engine 405,235 um² (frozen) | 12,583 um² | 405,235 um² |
| Vt mix, each partition | SLVT <= 25%, RVT >= 30% of cells | RVT 82.7%, LVT 17.3%, no SLVT | RVT 84.5%, LVT 15.5%, no SLVT (run top-10, check-vt-mix passes) |
| static IR drop per rail | 0.5% tile, 1.5% top | 0.434% | 1.425% (9.97 mV, sign-off of run top-10, passes; 2.0% in run top-8) |
| DRC, LVS and routing | clean | clean | clean in the sign-off of run top-10 (no router violation, LVS and DRC pass); run top-8 had 6 and 2 LVS shorts |
| clock slew on the tree | 100 ps at every corner and mode | 76.3 ps at SS, 68.5 ps at FF | 245.0 ps at SS, 354 pins over 100 ps (run top-10, open) |
| clock skew at registers | 100 ps, 60 ps from 1% to 99% (floorplan budget); port registers 47.2 ps from their mean | 38.4 ps at SS, 32.5 ps at FF; insertion 262 to 301 ps at SS | 60 ps from 1% to 99% on the global routes after the balance; 320.6 ps (209.9 ps from 1% to 99%) on the routed layout, port registers 113.9 ps from their mean (run top-10, open) |
| scan chain length | <= 500 flops | 20 chains, at most 467 flops | own chains of 156 to 405 flops, all 370 chains shifted in simulation through the routed netlist (run top-10) |
| utilisation at the start of placement | 60% | 61.1% placed, 64.6% routed | 60% of the spine's rows placed (run top-7), 61% routed (run top-8) |
| mutants caught | 26 of 30 | 25 of 30 (open) | 25 of 30 (open) |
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

The design is not signed off.

The tile is routed to GDS and its sign-off run (recorded) ends OPEN: every layout, deck, timing, equivalence, gate-level and power check passes, and the only miss is the mutant score (25 of 30, 26 needed), whose survivors are listed in signoff/pending with their reasons and, for three of them, a formal proof under formal/.

The engine top (run top-10, runs/top_09_clock_redesign.rst) is built by make from synthesis to GDS on its frozen outline (1,065.20 x 380.43 um) with the regional-leaf RTL, the redesigned clock distribution and the reworked M7 grid over the tiles. Detailed routing leaves no violation. The clock tree was balanced on its own global routes to 60 ps from 1% to 99%, but the hold repair and the rerouting after it undid most of that, and the routed layout misses the clock budget (320.6 ps) and the 100 ps slew limit (354 pins). The timing repair on the global routes ran on placement estimates, so the extracted layout misses setup by 341.9 ps at SS and hold by 116.7 ps at FF. The post-route ECO swaps cells to LVT on the extracted wires and keeps every route. The full sign-off run of run top-10 (`make signoff-top`, 1 h 52 min at 8 threads, recorded in runs/signoff.csv) ends SIGNOFF FAIL. It passes lock, design, structure, bench, equiv, coverage, crossings, placement, gatesim, grid, parasitics, corners, power, exceptions, constrained, sdc, macros, drc, lvs, routing, ir (1.425% against 1.5%, 9.97 mV) and size. Open with their figures in signoff/pending are slack (-340.9 ps setup at SS, -116.7 ps hold at FF), clocks (port registers 87.0 ps from their mean, clock slew 215.8 ps at TT), electrical (1,982 slew pins at SS), mutants and levels (the tile is OPEN). The register comparison (rtl) fails on 2,784 registers of the D unit's group sum, because Yosys had packed inferred memories two words to a row so that the netlist's register names named other registers. The top is now synthesised without implicit memories, and the check passes on the placed netlist of run top-11. The outline goal fails by 0.56 um², because the locked goal rounds the frozen outline's area down. Rows that this run no longer needed (size, routing, LVS, IR, record) are dropped.

The engine's cell count is within its corrected limit (66,832 against 1.5 x 134,000). Scan shift simulation passes through all 370 chains of run top-10's final netlist (own chains of 156 to 405 flops, tile chains of 450 to 467), and the four-state reset run and the reset sweep across the clock crossings pass on the RTL. Flat timing on run top-10's netlists (`make flat-timing`) fails: func setup -359.8 ps at SS, 18.9 ps worse into the tiles than sign-off with the tile's views, and hold -149.6 ps at SS and -116.7 ps at FF; into the tiles, hold misses by 3.9 ps at FF in shift mode from a `scan_in` port to a tile's first scan flop.

Run top-11 (runs/top_10_hold_on_global_routes.rst) goes to the end of global routing with the tree builder's buffers taken off the trunk, clock drivers sized on the global routes, delay put in front of clock gates by the balance, and hold repaired in a session of its own on the global routes' parasitics. The balance held the registers within 99 ps on the first global routes, but the full route after 16,215 hold buffers spread them again, and setup on the global routes is -432.0 ps at SS, so it was not routed in detail. Runs top-12 and top-13 (runs/top_11_setup_on_global_routes.rst) repair setup on the global routes' own parasitics, with each changed net routed again in the same incremental session, and run top-13 routes the clock nets on M5 to M7. At the end of its global route stage, run top-13 has setup at -225.4 ps at SS (TNS -49.0 ns, against -366.8 ps and TNS -277.8 ns for run top-10 at the same stage), hold at -81.2 ps at SS and -109.0 ps at FF, and its registers within 64 ps from 1% to 99% and 124 ps earliest to latest, against the floorplan's budgets of 60 ps and 100 ps. Its worst setup paths run from `stream_out_ready` into the output FIFO's clock gates. None of runs top-11 to top-13 has been routed in detail yet, so run top-10 stays the engine's routed and signed-off layout.

## RTL freeze

The RTL is frozen at commit e5d1679, with the tile's outline at 128.74 x 97.74 um (core sized for the 60% starting utilisation) and the engine's at 1,065.20 x 380.43 um. Any later RTL change needs a reason from a run record, a review or a failing test. Since the freeze, the top's advance and compute reset trees have a leaf for each region of the spine (commits 3683b81 to 14eb608), for the clock gate enables of runs top-7 and top-8 (runs/top_08_regional_leaves.rst). Both outlines are unchanged.

The faults found in the plan and their fixes are kept in doc/design_review.rst, with the test that covers each one.

## Known duplication

The top's global route, detailed route and finish scripts repeat the tile's with the top's constraints and macro views, and rtl/top/attnbwd_fp32_mul_five.sv repeats rtl/arith/attnbwd_fp32_mul.sv with one more stage. Folding the tile's copies would start the hardened tile's backend again, so each pair becomes one parameterised file with the next tile rebuild. The top's three global route sessions share their opening lines and the router call of the first and last session. The three SRAM wrappers and the three SRAM models also repeat one another, and rtl/top/attnbwd_advance.sv and rtl/top/attnbwd_reset_tree.sv build the same set of region leaves, which one leaf module could serve for both trees.
