TOP_BUILD ?= $(BUILD)/top
$(shell mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/stamps)

ALL_TARGETS += top-place
CI_TARGETS += ci-top
SIGNOFF_TARGETS += signoff-top check-route

# TILE VIEWS
# The tile enters as a black box with its views. CI takes those of the placed tile, so that
# it needs no routed tile. The sign-off build and every goal from the top's clock tree on
# take those of the routed tile, and TOP_TILE_VIEWS_DIR=build/tile/views gives them to any
# other target.
TOP_ROUTED_GOALS := signoff signoff-top top-cts top-global-route top-route top-trunk top-eco top-final top-gds top-image check-route \
                    handoff top-handoff checks check-vt-mix check-clock-tree flat-timing top-scan-shift \
                    top-clock-compare
ifneq ($(filter $(TOP_ROUTED_GOALS),$(MAKECMDGOALS)),)
TOP_TILE_VIEWS_DIR ?= $(TILE_BUILD)/views
endif
TOP_TILE_VIEWS_DIR ?= $(TILE_BUILD)
TOP_TILE_LEF := $(TOP_TILE_VIEWS_DIR)/attnbwd_tile.lef
TOP_TILE_LIB_SLOW := $(TOP_TILE_VIEWS_DIR)/attnbwd_tile_slow.lib
TOP_TILE_LIB_FAST := $(TOP_TILE_VIEWS_DIR)/attnbwd_tile_fast.lib
TOP_TILE_LIB_TYPICAL := $(TOP_TILE_VIEWS_DIR)/attnbwd_tile_typical.lib
TOP_TILE_VIEWS := $(TOP_TILE_LEF) $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST) $(TOP_TILE_LIB_TYPICAL)

# TOP SYNTHESIS
TOP_RTL := rtl/attnbwd_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/arith/*.sv)) \
           $(sort $(wildcard rtl/sram/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_VT := RVT LVT
TOP_ORFS := $(abspath $(TOP_BUILD))/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/attnbwd/base

$(TOP_BUILD)/stamps/synth: FORCE | $(TOP_TILE_LIB_SLOW)
	@$(STAMP) $@ $(TOP_RTL) flow/top/config.mk constraints/attnbwd_flow.sdc $(TOP_TILE_LIB_SLOW) \
	  --setting DONT_USE_CELLS="$(TOP_DONT_USE)" --setting ASAP7_USE_VT="$(TOP_VT)"

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth
	rm -rf $(TOP_ORFS)
	env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_ORFS) NUM_CORES=$(NUM_CORES) \
	  VERILOG_FILES="$(abspath $(TOP_RTL))" TILE_LIB_SLOW=$(abspath $(TOP_TILE_LIB_SLOW)) \
	  ASAP7_USE_VT="$(TOP_VT)" DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  do-yosys-canonicalize do-yosys 2>&1 | tee $(TOP_BUILD)/logs/1_synth.log
	cp $(TOP_ORFS)/reports/asap7/attnbwd/base/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# TOP PLACE STAGES
TOP_FLOW_ENV := BUILD_DIR=$(TOP_BUILD) VT_FLAVOURS="$(TOP_VT)" FLOW_CORNERS=ss \
                TILE_LEF=$(TOP_TILE_LEF) TILE_LIB_SLOW=$(TOP_TILE_LIB_SLOW) \
                TILE_LIB_FAST=$(TOP_TILE_LIB_FAST) TILE_LIB_TYPICAL=$(TOP_TILE_LIB_TYPICAL)
TOP_COMMON := $(sort $(wildcard flow/common/*.tcl)) flow/top/macro_lef.tcl flow/top/macro_liberty.tcl \
              flow/top/scan.tcl rtl/attnbwd_pkg.sv constraints/attnbwd_flow.sdc $(TOP_TILE_VIEWS)

$(TOP_BUILD)/stamps/floorplan: FORCE
	@$(STAMP) $@ $(TOP_BUILD)/1_synth.v flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl $(TOP_COMMON) \
	  --setting VT_FLAVOURS="$(TOP_VT)"

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	$(TOP_FLOW_ENV) $(OPENROAD) flow/top/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/2_floorplan.log

$(TOP_BUILD)/stamps/place_global: FORCE
	@$(STAMP) $@ $(TOP_BUILD)/2_floorplan.odb flow/top/place_global.tcl $(TOP_COMMON) \
	  --setting VT_FLAVOURS="$(TOP_VT)"

$(TOP_BUILD)/3_1_place_gp.odb: $(TOP_BUILD)/stamps/place_global
	$(TOP_FLOW_ENV) $(OPENROAD) flow/top/place_global.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_1_place_gp.log

$(TOP_BUILD)/stamps/place_detail: FORCE
	@$(STAMP) $@ $(TOP_BUILD)/3_1_place_gp.odb flow/top/place_detail.tcl $(TOP_COMMON) \
	  --setting VT_FLAVOURS="$(TOP_VT)"

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/stamps/place_detail
	$(TOP_FLOW_ENV) $(OPENROAD) flow/top/place_detail.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_place.log

# The order only matters for a first build: each stamp needs the previous stage's output.
$(TOP_BUILD)/stamps/floorplan: | $(TOP_BUILD)/1_synth.v $(TOP_TILE_VIEWS)
$(TOP_BUILD)/stamps/place_global: | $(TOP_BUILD)/2_floorplan.odb
$(TOP_BUILD)/stamps/place_detail: | $(TOP_BUILD)/3_1_place_gp.odb

.PHONY: top-synth top-floorplan top-place-global top-place
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place-global: $(TOP_BUILD)/3_1_place_gp.odb
top-place: $(TOP_BUILD)/3_place.odb

# TOP CLOCK TREE
# From here on both corners are loaded, so that hold is repaired at FF as well.
TOP_BACKEND_CORES ?= 8
TOP_BACKEND_OPENROAD := openroad -no_init -threads $(TOP_BACKEND_CORES) -exit

$(TOP_BUILD)/stamps/cts: FORCE | $(TOP_BUILD)/3_place.odb
	@$(STAMP) $@ $(TOP_BUILD)/3_place.odb flow/top/cts.tcl flow/top/clock_cells.tcl flow/tile/summary.tcl $(TOP_COMMON) \
	  --setting VT_FLAVOURS="$(TOP_VT)"

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/stamps/cts
	$(TOP_FLOW_ENV) FLOW_CORNERS="ss ff" $(TOP_BACKEND_OPENROAD) flow/top/cts.tcl 2>&1 | tee $(TOP_BUILD)/logs/4_cts.log

.PHONY: top-cts
top-cts: $(TOP_BUILD)/4_cts.odb

# TOP GLOBAL ROUTE, DETAILED ROUTE AND FILL, FINAL DATABASE
TOP_BACKEND_COMMON := $(TOP_COMMON) flow/tile/summary.tcl

# Global route, balance and setup repair; hold repair in a session of its own, on the
# global routes' parasitics; then the whole design routed again, repaired for setup on its
# routes and balanced once more; last, hold repaired again after that balance, with only
# the changed nets routed again.
$(TOP_BUILD)/stamps/global_route: FORCE | $(TOP_BUILD)/4_cts.odb
	@$(STAMP) $@ $(TOP_BUILD)/4_cts.odb flow/top/global_route.tcl flow/top/clock_balance.tcl flow/top/clock_cells.tcl \
	  flow/top/tile_insertion.tcl flow/top/grt_layers.tcl flow/top/repair.tcl $(TOP_BACKEND_COMMON) \
	  --setting VT_FLAVOURS="$(TOP_VT)"

$(TOP_BUILD)/5_1_1_grt_setup.odb: $(TOP_BUILD)/stamps/global_route
	$(TOP_FLOW_ENV) FLOW_CORNERS="ss ff" $(TOP_BACKEND_OPENROAD) flow/top/global_route.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_1_grt.log

$(TOP_BUILD)/stamps/hold_repair: FORCE | $(TOP_BUILD)/5_1_1_grt_setup.odb
	@$(STAMP) $@ $(TOP_BUILD)/5_1_1_grt_setup.odb flow/top/hold_repair.tcl flow/top/repair.tcl $(TOP_BACKEND_COMMON) \
	  --setting VT_FLAVOURS="$(TOP_VT)"

$(TOP_BUILD)/5_1_2_grt_hold.odb: $(TOP_BUILD)/stamps/hold_repair
	$(TOP_FLOW_ENV) FLOW_CORNERS="ss ff" $(TOP_BACKEND_OPENROAD) flow/top/hold_repair.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_1_2_grt_hold.log

$(TOP_BUILD)/stamps/global_route_final: FORCE | $(TOP_BUILD)/5_1_2_grt_hold.odb
	@$(STAMP) $@ $(TOP_BUILD)/5_1_2_grt_hold.odb flow/top/global_route_final.tcl flow/top/clock_balance.tcl \
	  flow/top/clock_cells.tcl flow/top/tile_insertion.tcl flow/top/grt_layers.tcl flow/top/repair.tcl $(TOP_BACKEND_COMMON) \
	  --setting VT_FLAVOURS="$(TOP_VT)"

# An edge whose capacity the router stored from a negative count (GRT-0113) takes any
# number of wires, so the stage fails on it (global_route_final.tcl, room at the SRAMs).
$(TOP_BUILD)/5_1_3_grt_final.odb: $(TOP_BUILD)/stamps/global_route_final
	$(TOP_FLOW_ENV) FLOW_CORNERS="ss ff" $(TOP_BACKEND_OPENROAD) flow/top/global_route_final.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_1_3_grt_final.log
	@if grep -q "GRT-0113" $(TOP_BUILD)/logs/5_1_3_grt_final.log; then \
	  rm -f $@; echo "FAIL: $$(grep -c GRT-0113 $(TOP_BUILD)/logs/5_1_3_grt_final.log) routing edges with a negative capacity"; exit 1; fi

$(TOP_BUILD)/stamps/hold_final: FORCE | $(TOP_BUILD)/5_1_3_grt_final.odb
	@$(STAMP) $@ $(TOP_BUILD)/5_1_3_grt_final.odb flow/top/hold_final.tcl flow/top/report_global_routes.tcl flow/top/path_classes.tcl flow/top/clock_balance.tcl \
	  flow/top/clock_cells.tcl flow/top/tile_insertion.tcl flow/top/grt_layers.tcl flow/top/repair.tcl $(TOP_BACKEND_COMMON) \
	  --setting VT_FLAVOURS="$(TOP_VT)"

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/stamps/hold_final
	$(TOP_FLOW_ENV) FLOW_CORNERS="ss ff" $(TOP_BACKEND_OPENROAD) flow/top/hold_final.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_1_4_grt_hold_final.log
	$(TOP_FLOW_ENV) FLOW_CORNERS="ss ff" $(TOP_BACKEND_OPENROAD) flow/top/report_global_routes.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_1_5_grt_report.log

$(TOP_BUILD)/stamps/route: FORCE | $(TOP_BUILD)/5_1_grt.odb
	@$(STAMP) $@ $(TOP_BUILD)/5_1_grt.odb flow/top/route.tcl $(TOP_BACKEND_COMMON) \
	  --setting VT_FLAVOURS="$(TOP_VT)" --setting TOP_ROUTE_END_ITER=$(TOP_ROUTE_END_ITER)

# Detailed routing is most of the top's run time and scales with threads, so it takes more
# cores than the other stages; its result repeats at a given count.
TOP_ROUTE_CORES ?= 14
# Last search-and-repair iteration of the detailed router, against the router's 64. Runs
# top-17 and top-24 had reached their final counts by iteration 20, and run top-17's late
# iterations took about ten minutes each, so the count bounds the stage's time.
TOP_ROUTE_END_ITER ?= 20
$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/stamps/route
	$(TOP_FLOW_ENV) FLOW_CORNERS="ss ff" ROUTE_END_ITER=$(TOP_ROUTE_END_ITER) openroad -no_init -threads $(TOP_ROUTE_CORES) -exit flow/top/route.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_2_route.log

$(TOP_BUILD)/reports/5_2_route_drc.rpt: $(TOP_BUILD)/5_2_route.odb

# TRUNK BALANCE ON THE ROUTED WIRES
# The detailed route moves whole trunk taps away from the balance made on the global
# routes. Each tap is measured on the extracted wires, the early ones get delay buffers in
# front, clock leaves spread along the spine get a buffer for each group of registers, the
# skew is trimmed, hold is repaired with buffers, and the nets that changed are routed in
# detail. Extraction runs in a session of
# its own, since it rewrites the wires that it measures.
$(TOP_BUILD)/stamps/trunk: FORCE | $(TOP_BUILD)/5_2_route.odb
	@$(STAMP) $@ $(TOP_BUILD)/5_2_route.odb flow/top/eco_extract.tcl flow/top/trunk_balance.tcl flow/top/grt_layers.tcl flow/top/clock_eco.tcl flow/top/port_registers.tcl flow/top/clock_balance.tcl flow/top/tile_insertion.tcl flow/top/clock_cells.tcl flow/top/repair.tcl $(TOP_BACKEND_COMMON) \
	  --setting VT_FLAVOURS="$(TOP_VT)" --setting ROUTE_END_ITER=$(TOP_ROUTE_END_ITER)

$(TOP_BUILD)/5_2_trunk.odb: $(TOP_BUILD)/stamps/trunk
	$(TOP_FLOW_ENV) EXTRACT_STAGE=5_2_route $(TOP_BACKEND_OPENROAD) flow/top/eco_extract.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_2_route_extract.log
	$(TOP_FLOW_ENV) FLOW_CORNERS="ss ff" ROUTE_END_ITER=$(TOP_ROUTE_END_ITER) openroad -no_init -threads $(TOP_ROUTE_CORES) -exit flow/top/trunk_balance.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_2_trunk.log

$(TOP_BUILD)/reports/5_2_trunk_drc.rpt: $(TOP_BUILD)/5_2_trunk.odb

# The ECO repairs setup on the extracted routed wires by threshold-voltage swaps, which keep
# every wire.
$(TOP_BUILD)/stamps/eco: FORCE | $(TOP_BUILD)/5_2_trunk.odb
	@$(STAMP) $@ $(TOP_BUILD)/5_2_trunk.odb flow/top/eco_extract.tcl flow/top/eco.tcl flow/top/clock_eco.tcl flow/top/port_registers.tcl flow/top/clock_balance.tcl flow/top/tile_insertion.tcl flow/top/clock_cells.tcl flow/top/repair.tcl $(TOP_BACKEND_COMMON) \
	  --setting VT_FLAVOURS="$(TOP_VT)"

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/stamps/eco
	$(TOP_FLOW_ENV) EXTRACT_STAGE=5_2_trunk $(TOP_BACKEND_OPENROAD) flow/top/eco_extract.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_3_eco_extract.log
	$(TOP_FLOW_ENV) FLOW_CORNERS="ss ff" $(TOP_BACKEND_OPENROAD) flow/top/eco.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_3_eco.log

$(TOP_BUILD)/stamps/fill: FORCE | $(TOP_BUILD)/5_3_eco.odb
	@$(STAMP) $@ $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/reports/5_2_trunk_drc.rpt flow/top/route_fill.tcl \
	  $(TOP_BACKEND_COMMON) --setting VT_FLAVOURS="$(TOP_VT)"

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/stamps/fill
	$(TOP_FLOW_ENV) FLOW_CORNERS="ss ff" $(TOP_BACKEND_OPENROAD) flow/top/route_fill.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_route.log

# CLOCK ARRIVALS ON BOTH ROUTES
# Shows where the detailed route moved the balance made on the global routes, wire by wire.
.PHONY: top-clock-compare
top-clock-compare:
	test -f $(TOP_BUILD)/5_1_grt.odb -a -f $(TOP_BUILD)/5_2_route.odb -a -f $(TOP_BUILD)/reports/5_2_route.spef
	$(TOP_FLOW_ENV) ARRIVAL_SOURCE=global_route ARRIVAL_FILE=$(TOP_BUILD)/reports/clock_arrivals_global_route.csv \
	  $(TOP_BACKEND_OPENROAD) flow/top/clock_arrivals.tcl > $(TOP_BUILD)/logs/clock_arrivals_global_route.log 2>&1
	$(TOP_FLOW_ENV) ARRIVAL_SOURCE=detailed_route ARRIVAL_FILE=$(TOP_BUILD)/reports/clock_arrivals_routed.csv \
	  $(TOP_BACKEND_OPENROAD) flow/top/clock_arrivals.tcl > $(TOP_BUILD)/logs/clock_arrivals_routed.log 2>&1
	python3 scripts/clock_compare.py $(TOP_BUILD)/reports/clock_arrivals_global_route.csv \
	  $(TOP_BUILD)/reports/clock_arrivals_routed.csv | tee $(TOP_BUILD)/reports/clock_compare.rpt

# The router's leftovers fail this check.
.PHONY: check-route
check-route: $(TOP_BUILD)/reports/5_2_trunk_drc.rpt
	@test -f $<
	@count=$$(grep -c "violation type" $< || true); echo "Router violations left in the top: $$count"; test "$$count" -eq 0

$(TOP_BUILD)/stamps/finish: FORCE | $(TOP_BUILD)/5_route.odb
	@$(STAMP) $@ $(TOP_BUILD)/5_route.odb flow/top/finish.tcl $(TOP_BACKEND_COMMON) \
	  --setting VT_FLAVOURS="$(TOP_VT)"

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/stamps/finish
	$(TOP_FLOW_ENV) FLOW_CORNERS="ss ff" $(TOP_BACKEND_OPENROAD) flow/top/finish.tcl 2>&1 | tee $(TOP_BUILD)/logs/6_final.log

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/attnbwd.lef: $(TOP_BUILD)/6_final.odb

# TOP GDS
# The tiles' layout comes from the tile's own GDS. The kit's SRAMs have an abstract and no
# layout, so their cells are left empty, as in the kit's own designs.
TOP_KLAYOUT_LEFS := $(TILE_KLAYOUT_LEFS) $(foreach master,fakeram7_256x256 fakeram_256x128 fakeram7_64x256,$(ASAP7_DIR)/lef/$(master).lef) \
                    $(TOP_TILE_LEF)
TOP_CELL_GDS := $(foreach tag,$(patsubst %VT,%,$(TOP_VT)),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) $(TILE_BUILD)/6_final.gds

$(TOP_BUILD)/stamps/gds: FORCE | $(TOP_BUILD)/6_final.def $(TILE_BUILD)/6_final.gds
	@$(STAMP) $@ $(TOP_BUILD)/6_final.def $(TOP_KLAYOUT_LEFS) $(TOP_CELL_GDS) $(ASAP7_DIR)/KLayout/asap7.lyt

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/stamps/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(abspath $(TOP_KLAYOUT_LEFS)) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=attnbwd -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(TOP_CELL_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_BUILD)/logs/6_gds.log

# LAYOUT PICTURE
# The picture of the final top that the README and the run records show.
runs/attnbwd_route.png: $(TOP_BUILD)/6_final.def scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $< $@ --lef $(TOP_TILE_LEF) \
	  $(foreach master,fakeram7_256x256 fakeram_256x128 fakeram7_64x256,--lef $(ASAP7_DIR)/lef/$(master).lef)

.PHONY: top-image
top-image: runs/attnbwd_route.png

.PHONY: top-global-route top-route top-trunk top-eco top-final top-gds
top-global-route: $(TOP_BUILD)/5_1_grt.odb
top-trunk: $(TOP_BUILD)/5_2_trunk.odb
top-eco: $(TOP_BUILD)/5_3_eco.odb
top-route: $(TOP_BUILD)/5_route.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

# TOP CHECKS
# The early check in CI reads the synthesized netlist and needs no layout. The placed
# engine's check also judges the taps and the stitched scan ports.
.PHONY: top-early top-early-place
top-early: $(TOP_BUILD)/1_synth.v
	$(SIGNOFF) signoff/attnbwd.toml -j $(NUM_CORES) --early $<

top-early-place: $(TOP_BUILD)/3_place.odb
	$(SIGNOFF) signoff/attnbwd.toml -j $(NUM_CORES) --early $<

# TOP SIGN-OFF
.PHONY: signoff-top signoff-top-ci
signoff-top: $(TOP_BUILD)/6_final.gds
	$(SIGNOFF) signoff/attnbwd.toml -j $(NUM_CORES) -D tile_views=$(TOP_TILE_VIEWS_DIR) --record --out $(BUILD)/signoff/attnbwd

signoff-top-ci:
	$(SIGNOFF) signoff/attnbwd.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci_top

# CI
# CI synthesises into a folder of its own: the build folder outlives a session, and a
# synthesis there with the placed tile's views would start the sign-off build's top again.
.PHONY: ci-top
ci-top: signoff-top-ci
	$(MAKE) top-early TOP_BUILD=$(BUILD)/top_ci

# FEED POINTS
# The bumps' feed points in the sign-off configuration follow the grid, so they are
# written again from each new floorplan and committed with it.
.PHONY: top-feed-points
top-feed-points: $(TOP_BUILD)/2_floorplan.odb
	BUILD_DIR=$(TOP_BUILD) FEED_POINTS=signoff/attnbwd_feed_points.toml $(OPENROAD) flow/top/feed_points.tcl 2>&1 | tee $(TOP_BUILD)/logs/feed_points.log

# HAND-OFF VIEWS
# The engine's GDS, abstract, netlist, parasitics, constraints by mode and Vt mix.
TOP_HANDOFF := $(HANDOFF)/attnbwd
handoff: top-handoff

.PHONY: top-handoff
top-handoff: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/attnbwd.lef $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef
	rm -rf $(TOP_HANDOFF)
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP_BUILD)/6_final.gds $(TOP_HANDOFF)/attnbwd.gds
	cp $(TOP_BUILD)/attnbwd.lef $(TOP_HANDOFF)/
	cp $(TOP_BUILD)/6_final.v $(TOP_HANDOFF)/attnbwd.v
	cp $(TOP_BUILD)/6_final.spef $(TOP_HANDOFF)/attnbwd.spef
	cp constraints/attnbwd_func.sdc constraints/attnbwd_shift.sdc $(TOP_HANDOFF)/
	VT_DB=$(TOP_BUILD)/6_final.odb VT_PARTITION=top VT_REPORT=$(TOP_HANDOFF)/attnbwd_vt_mix.rpt \
	  $(TOP_FLOW_ENV) $(OPENROAD) scripts/check_vt_mix.tcl > $(TOP_BUILD)/logs/handoff_vt_mix.log 2>&1
	@bad=""; \
	for view in attnbwd.gds attnbwd.lef attnbwd.v attnbwd.spef attnbwd_func.sdc attnbwd_shift.sdc attnbwd_vt_mix.rpt; do \
	  if [ ! -e $(TOP_HANDOFF)/$$view ]; then bad="$$bad $$view (missing)"; \
	  elif [ ! -s $(TOP_HANDOFF)/$$view ]; then bad="$$bad $$view (empty)"; fi; \
	done; \
	if [ -n "$$bad" ]; then echo "FAIL: hand-off of attnbwd in $(TOP_HANDOFF):$$bad"; exit 1; fi; \
	echo "Hand-off of attnbwd: 7 views in $(TOP_HANDOFF)"
	ls -l $(TOP_HANDOFF)
