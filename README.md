# tamaraw-attnbwd

tamaraw-attnbwd is the attention-backward engine of one compute cluster of a training accelerator. It holds a block of 32 keys and works through a stream of 64-query blocks at head dimension 128, with E4M3 operands and FP32 accumulation, returning dQ for each block and dK and dV at the end of a job. It is built on ASAP7 for a 943 ps clock at SS, as sixteen copies of one hardened lane tile under an engine top with twelve SRAMs, using OpenROAD-flow-scripts through synthesis and our own Tcl stages after it.

![Placed engine top with its sixteen tiles and twelve SRAMs](runs/attnbwd_place.png)

## Targets and results

Tile figures come from the sign-off run of the routed tile (runs/tile_03_first_route.rst, recorded in runs/signoff.csv) and from the project's own checks on that layout (`make checks`); top figures from placement run top-5 (runs/top_03_placement_met.rst); the cycle count from the engine testbench's workload run. The design is not signed off.

| target | limit | tile (routed, sign-off) | top |
|---|---|---|---|
| `clk` period at SS (0.63 V, 100 C) | 943 ps | 943 ps | 943 ps |
| `axi_clk` period | 1,886 ps | no AXI clock in the tile | in the constraints, not yet timed after placement |
| setup slack at SS, func and shift | >= 0 (placement target -47 ps) | +4.5 ps (func), +4,386 ps (shift) | -10.0 ps after placement, ideal clocks |
| hold slack at FF, func and shift | >= 0 | +1.6 ps | not yet measured (no clock tree) |
| cycles per query block (`block_cycles`) | <= 2,200 | | 2,141 (workload run, receiver always ready) |
| size | tile about 26,000 cells, top 16,000 planned (limits 52,000 and 32,000) | 50,652 cells synthesised | 70,817 cells synthesised (open) |
| Vt mix, each partition | SLVT <= 25%, RVT >= 30% of cells | RVT 82.7%, LVT 17.3%, no SLVT | RVT 96.3%, LVT 3.7%, no SLVT (placed, run top-5) |
| static IR drop per rail | 0.5% tile, 1.5% top | 0.434% | not yet measured |
| clock slew on the tree | 100 ps at every corner and mode | 76.3 ps at SS, 68.5 ps at FF | no usable tree yet (run top-4) |
| clock skew at registers | sign-off limits | 38.4 ps at SS, 32.5 ps at FF; insertion 262 to 301 ps at SS | no usable tree yet |
| scan chain length | <= 500 flops | 20 chains, at most 467 flops | 48 clk and 2 axi_clk chains planned |
| utilisation at the start of placement | 60% | 61.1% placed, 64.6% routed | 67% placed, SRAMs and tiles counted |
| mutants caught | 26 of 30 | 25 of 30 (open) | 24 of 30 (open) |
| line and branch coverage | 90% | 98.2% and 98.2% | 99.7% and 99.7% |

## Building and testing

`FLOW_HOME` must name the `flow` folder of OpenROAD-flow-scripts. Build output goes to `build/`, which is never committed.

```
make ci
make signoff
```

`make ci` is the test command. It runs the sign-off lock, design, bench and mutant checks at both levels, the tile flow through global placement with its own checks, the early sign-off checks on each level and the floorplan check. `make signoff` rebuilds the tile from a clean checkout to GDS and runs the sign-off command on it, takes the top through placement and its first clock tree stage, and runs the project's own checks. The top has no routing stage yet, so its sign-off run stops on the missing routed database, and flat timing stops on the missing top netlist. It takes hours and runs outside CI. The sign-off command `signoff` is a tool the project needs, and only its SIGNOFF PASS counts as signed off.

`make handoff` copies the tile's GDS, abstract, Liberty at SS and FF, netlist, parasitics, constraints and Vt mix into `build/handoff/attnbwd_tile`; the top's part stops on its missing routed database.

The project's own checks cover what the sign-off command does not measure. Each fails on a bad input and when it cannot run:

| target | check |
|---|---|
| `make check-vt-mix` | Vt mix of the tile and of the top's own cells (SLVT at most 25%, RVT at least 30%) |
| `make check-utilization` | the tile's utilisation when placed (60%, within 3 points) and when routed |
| `make check-clock-tree` | slew at every pin of the tile's clock tree against the SDC's 100 ps, in each mode at SS, TT and FF, with insertion delay and skew |
| `make flat-timing`, `make flat-timing-tile` | setup and hold across the hierarchy in each mode at SS and FF, the top's netlist linked to the tile's at every instance |
| `make tile-scan-shift`, `make top-scan-shift` | every scan chain traced in the netlist and shifted in simulation, the tiles' chains through the top |
| `make icarus-reset-x` | four-state simulation in which no control output is unknown after reset |

## Tools

| tool | used for |
|---|---|
| OpenROAD-flow-scripts with its ASAP7 platform | synthesis |
| Yosys 0.69 with `read_slang` | SystemVerilog front end and synthesis |
| Verilator 5.046 | testbenches and lint |
| Icarus Verilog 13 | four-state simulation after reset |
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
| `constraints/` | SDC for each level and mode |
| `designs/` | design descriptions read by the sign-off command |
| `flow/` | synthesis settings and Tcl stages for the tile and the top |
| `scripts/` | the project's own checks (floorplan, scan chains, Vt mix, utilisation, clock tree, flat timing) and the layout picture |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, floorplan, integration notes and design review |

## Status

The tile is routed to GDS and its sign-off run ends OPEN: every layout, deck, timing, equivalence, gate-level and power check passes, and the only miss is the mutant score, whose survivors are listed with their reasons in signoff/pending. The tile's timing was run again with the clock slew limit in its constraints and passes (+4.5 ps setup at SS, +1.6 ps hold at FF).

The engine top is synthesised and placed at 943 ps, 10.0 ps short with ideal clocks, within the -47 ps placement target (runs/top_03_placement_met.rst). Its first clock tree balanced the engine to about 1,000 ps of insertion and was stopped before repair (runs/top_02_clock_tree_trial.rst), so the top has no usable clock tree, routing, GDS or sign-off run yet, and flat timing across the hierarchy has not been run. The top's cell count is above its limit and stands in signoff/pending. `LANE_WIDTH` is 32, the only width the RTL accepts: at 16 the block would take about 4,280 cycles against the 2,200-cycle goal. RTL freeze has not been declared, since the top's clock tree may still call for RTL changes.

Scan shift simulation passes through the 20 chains of the routed tile and through all 370 chains of the placed engine, and the four-state reset run passes.

The faults found in the plan and their fixes are kept in doc/design_review.rst, with the test that covers each one.
