# katabatic top: synthesis to placement with the eight tiles as macros

KATABATIC_BUILD   := $(CURDIR)/build/katabatic
KATABATIC_FLOW    := $(CURDIR)/flow/katabatic
KATABATIC_STAMPS  := $(KATABATIC_BUILD)/stamps
KATABATIC_STAGE   := $(KATABATIC_FLOW)/stage.sh
KATABATIC_THREADS ?= 4
KATABATIC_RESULTS := $(KATABATIC_BUILD)/results/asap7/katabatic/base

# Tile views. By default (KATABATIC_TILE_VIEWS = handoff) the top reads the tile's own hand-off
# views, which handoff-tile writes from its final database. With KATABATIC_TILE_VIEWS = database
# they are written here from the tile's newest database, for trials of the top on a tile that is
# not finished. The choice was once taken from file dates, and a second make after a fresh
# build then took the other branch and, through the views' stamp, ran the top from its
# floorplan again on the same views.
KATABATIC_TILE_BUILD   := $(CURDIR)/build/rate_tile
KATABATIC_TILE_BASE    := $(KATABATIC_TILE_BUILD)/results/asap7/rate_tile/base
KATABATIC_TILE_HANDOFF := $(addprefix $(KATABATIC_TILE_BUILD)/views/,rate_tile.lef rate_tile_slow.lib rate_tile_fast.lib rate_tile_typical.lib)
KATABATIC_TILE_VIEWS   ?= handoff
KATABATIC_TILE_ODB  ?= $(firstword $(wildcard $(addprefix $(KATABATIC_TILE_BASE)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
KATABATIC_TILE_SDC  ?= $(CURDIR)/constraints/rate_tile_func.sdc
KATABATIC_TILE_SDCS := $(KATABATIC_TILE_SDC) $(wildcard $(CURDIR)/constraints/rate_tile_common.sdc)
KATABATIC_VIEWS     := $(KATABATIC_BUILD)/views
# The views with the outputs' capacitance limits, which only the routed ECO reads (split_views.sh)
KATABATIC_ECO_VIEWS := $(KATABATIC_BUILD)/views_limits

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS, so the list goes on the command line.
KATABATIC_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

KATABATIC_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(KATABATIC_FLOW)/config.mk \
    WORK_HOME=$(KATABATIC_BUILD) \
    NUM_CORES=$(KATABATIC_THREADS) \
    'DONT_USE_CELLS=$(KATABATIC_DONT_USE)'

# Stage inputs, by content
KATABATIC_SYNTH_IN := $(sort $(wildcard $(CURDIR)/rtl/*.sv)) $(CURDIR)/constraints/katabatic_func.sdc \
    $(KATABATIC_FLOW)/config.mk $(KATABATIC_FLOW)/synth_blackbox.tcl
KATABATIC_FLOORPLAN_IN := $(KATABATIC_STAMPS)/synth $(KATABATIC_STAMPS)/views $(KATABATIC_FLOW)/config.mk \
    $(addprefix $(KATABATIC_FLOW)/,geometry.tcl outline.tcl notch.tcl tiles.tcl pins.tcl pdn.tcl pdn_post.tcl bumps.tcl \
        parasitics.tcl scan.tcl scan_swap.tcl notch_band.tcl) $(CURDIR)/flow/common/scan.tcl
KATABATIC_PLACE_IN := $(KATABATIC_STAMPS)/floorplan $(KATABATIC_FLOW)/config.mk \
    $(addprefix $(KATABATIC_FLOW)/,resize.tcl scan.tcl scan_stitch.tcl clock_ports.tcl hub_region.tcl link_buffers.tcl off_tiles.tcl geometry.tcl)
KATABATIC_CTS_IN := $(KATABATIC_STAMPS)/place $(KATABATIC_FLOW)/backend.mk $(KATABATIC_FLOW)/clock.tcl \
    $(KATABATIC_FLOW)/balance.tcl $(KATABATIC_FLOW)/off_tiles.tcl $(CURDIR)/constraints/katabatic_func.sdc
KATABATIC_LOGS    := $(KATABATIC_BUILD)/logs/asap7/katabatic/base
KATABATIC_REPORTS := $(KATABATIC_BUILD)/reports/asap7/katabatic/base

# Kit Liberty files of one corner (WC, BC, TC), as the flow sees them
katabatic_libs = $(shell $(KATABATIC_ORFS) print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')

# One tile view in a session of its own: $(1) lef or corner, $(2) Liberty files
katabatic_view = TILE_VIEW=$(1) TILE_LIBERTY="$(2)" TILE_ODB=$(KATABATIC_TILE_ODB) TILE_SDC=$(KATABATIC_TILE_SDC) \
    VIEWS_DIR=$(KATABATIC_VIEWS) KATABATIC_ROOT=$(CURDIR) \
    openroad -no_init -threads $(KATABATIC_THREADS) -exit $(KATABATIC_FLOW)/views.tcl > $(KATABATIC_BUILD)/views_$(1).log 2>&1 \
    || { tail -20 $(KATABATIC_BUILD)/views_$(1).log; exit 1; }; \
    grep -H -E "^(worst slack|tns) " $(KATABATIC_BUILD)/views_$(1).log >> $(KATABATIC_BUILD)/views.log || true

.PHONY: synth-top views-tile floorplan-top place-top cts-top global-route-top congestion-top route-top eco-top final-top bumps-top

synth-top:
	$(KATABATIC_STAGE) $(KATABATIC_STAMPS)/synth $(KATABATIC_SYNTH_IN) -- \
	    $(KATABATIC_ORFS) do-yosys-canonicalize do-yosys

ifeq ($(KATABATIC_TILE_VIEWS),handoff)
views-tile: handoff-tile
	@$(KATABATIC_STAGE) $(KATABATIC_STAMPS)/views $(KATABATIC_TILE_HANDOFF) $(KATABATIC_TILE_BUILD)/views/rate_tile_scan_chains.txt \
	    $(KATABATIC_FLOW)/routing_abstract.tcl $(KATABATIC_FLOW)/split_views.sh -- \
	    bash -c 'set -e; mkdir -p $(KATABATIC_VIEWS); \
	        cp $(KATABATIC_TILE_HANDOFF) $(KATABATIC_TILE_BUILD)/views/rate_tile_scan_chains.txt $(KATABATIC_VIEWS)/; \
	        tclsh $(KATABATIC_FLOW)/routing_abstract.tcl $(KATABATIC_VIEWS)/rate_tile.lef $(KATABATIC_VIEWS)/rate_tile.lef; \
	        $(KATABATIC_FLOW)/split_views.sh $(KATABATIC_VIEWS) $(KATABATIC_ECO_VIEWS); \
	        echo "tile views: hand-off views of $(KATABATIC_TILE_BASE)/6_final.odb" | tee $(KATABATIC_BUILD)/views.log'
else ifeq ($(KATABATIC_TILE_VIEWS),database)
views-tile:
	@test -n "$(KATABATIC_TILE_ODB)" || { echo "views-tile: no tile database under $(KATABATIC_TILE_BASE)"; exit 1; }
	@$(KATABATIC_STAGE) $(KATABATIC_STAMPS)/views $(KATABATIC_TILE_ODB) $(KATABATIC_TILE_BASE)/scan_chains.txt \
	    $(KATABATIC_TILE_SDCS) $(KATABATIC_FLOW)/views.tcl $(CURDIR)/flow/common/view_checks.tcl $(CURDIR)/flow/common/pin_limits.tcl $(KATABATIC_FLOW)/routing_abstract.tcl \
	    $(KATABATIC_FLOW)/split_views.sh -- \
	    bash -c 'set -e; mkdir -p $(KATABATIC_VIEWS); \
	        echo "tile views: written from $(KATABATIC_TILE_ODB)" | tee $(KATABATIC_BUILD)/views.log; \
	        cp $(KATABATIC_TILE_BASE)/scan_chains.txt $(KATABATIC_VIEWS)/rate_tile_scan_chains.txt; \
	        $(call katabatic_view,lef,); \
	        tclsh $(KATABATIC_FLOW)/routing_abstract.tcl $(KATABATIC_VIEWS)/rate_tile.lef $(KATABATIC_VIEWS)/rate_tile.lef; \
	        $(call katabatic_view,slow,$(call katabatic_libs,WC)); \
	        $(call katabatic_view,fast,$(call katabatic_libs,BC)); \
	        $(call katabatic_view,typical,$(call katabatic_libs,TC)); \
	        $(KATABATIC_FLOW)/split_views.sh $(KATABATIC_VIEWS) $(KATABATIC_ECO_VIEWS)'
else
views-tile:
	@echo "views-tile: KATABATIC_TILE_VIEWS is '$(KATABATIC_TILE_VIEWS)', not handoff or database"; exit 1
endif

floorplan-top: synth-top views-tile
	$(KATABATIC_STAGE) $(KATABATIC_STAMPS)/floorplan $(KATABATIC_FLOORPLAN_IN) -- \
	    $(KATABATIC_ORFS) do-1_synth do-floorplan

place-top: floorplan-top
	$(KATABATIC_STAGE) $(KATABATIC_STAMPS)/place $(KATABATIC_PLACE_IN) -- \
	    $(KATABATIC_ORFS) do-place

# Clock tree, then the port budgets read again and repair against it (clock.tcl)
cts-top: place-top
	$(KATABATIC_STAGE) $(KATABATIC_STAMPS)/cts $(KATABATIC_CTS_IN) -- \
	    $(KATABATIC_ORFS) do-4_1_cts do-4_cts
	@grep -E '^(worst slack|tns) |^  (slow|fast) +hub ' $(KATABATIC_LOGS)/4_1_cts.log

# Global route; the stage fails on any overflow left. The layer table is the router's own.
# After the flow's own repairs, slew and capacitance are repaired once more (post_grt_repair.tcl).
# The global route's timing repair holds hold to 0 ps, not to the clock stage's 15 ps margin: the
# routed ECO repairs hold on the extracted database at both corners (eco.tcl). In top run 29 the
# repair at 15 ps found 1,010 endpoints inside the margin, had none below 0 ps after its 60th
# iteration, and took 50 s an iteration by its 200th, with the worst at +1.3 ps throughout.
KATABATIC_GRT_HOLD_MARGIN := 0

global-route-top: cts-top
	$(KATABATIC_STAGE) $(KATABATIC_STAMPS)/global_route $(KATABATIC_STAMPS)/cts $(KATABATIC_FLOW)/global_route.tcl $(KATABATIC_FLOW)/off_tiles.tcl \
	    $(KATABATIC_FLOW)/post_grt_repair.tcl $(KATABATIC_FLOW)/katabatic.mk -- \
	    $(KATABATIC_ORFS) POST_GLOBAL_ROUTE_TCL=$(KATABATIC_FLOW)/post_grt_repair.tcl \
	    HOLD_SLACK_MARGIN=$(KATABATIC_GRT_HOLD_MARGIN) do-5_1_grt
	@$(MAKE) --no-print-directory congestion-top
	@grep -E '"globalroute__(timing__(setup|hold)__(ws|tns)|route__wirelength|design__instance__(count|utilization))"' \
	    $(KATABATIC_LOGS)/5_1_grt.json

# Layer usage from the router's last report, and the wires across the planned cuts. It
# also reads a database that global routing left with overflow.
KATABATIC_GRT_ODB ?= $(firstword $(shell ls -t $(wildcard $(KATABATIC_RESULTS)/5_1_grt.odb $(KATABATIC_RESULTS)/5_1_grt-failed.odb) 2>/dev/null))

congestion-top:
	@test -n "$(KATABATIC_GRT_ODB)" || { echo "congestion-top: no global route database"; exit 1; }
	awk '/GRT-0096/ {block = ""; on = 1} on {block = block $$0 "\n"} /^Total/ {on = 0} END {printf "%s", block}' \
	    $$(ls -t $(KATABATIC_LOGS)/5_1_grt*.log | head -1) > $(KATABATIC_REPORTS)/layer_usage.txt
	@test -s $(KATABATIC_REPORTS)/layer_usage.txt || { echo "congestion-top: no layer table in the global route log"; exit 1; }
	cat $(KATABATIC_REPORTS)/layer_usage.txt
	ODB=$(KATABATIC_GRT_ODB) REPORT=$(KATABATIC_REPORTS)/cuts.txt \
	    KATABATIC_FLOW=$(KATABATIC_FLOW) PLACE_SITE=asap7sc7p5t \
	    openroad -no_init -exit $(KATABATIC_FLOW)/cuts.tcl > $(KATABATIC_BUILD)/cuts.log 2>&1 || { tail -20 $(KATABATIC_BUILD)/cuts.log; exit 1; }
	cat $(KATABATIC_REPORTS)/cuts.txt

# The router's own database is kept as 5_2_route_drt.odb, which the ECO reads. The command is
# in double quotes: the list of cells in KATABATIC_ORFS is in single quotes, and inside single
# quotes it ended the command early, so that the flow ran its default target with one pattern
# of that list (top run 10).
route-top: global-route-top
	$(KATABATIC_STAGE) $(KATABATIC_STAMPS)/route $(KATABATIC_STAMPS)/global_route -- \
	    bash -c "rm -f $(KATABATIC_RESULTS)/5_2_route_drt.odb && $(KATABATIC_ORFS) do-5_2_route \
	        && cp $(KATABATIC_RESULTS)/5_2_route.odb $(KATABATIC_RESULTS)/5_2_route_drt.odb"
	@grep -E '"detailedroute__route__(drc_errors|wirelength|vias)"' $(KATABATIC_LOGS)/5_2_route.json

# Timing ECO on the routed database (eco.tcl), in rounds (eco_rounds.sh): the first reads
# 5_2_route_drt.odb, round N writes 5_2_eco_N.odb, and the last is copied to 5_2_route.odb. Each
# round reads its database's own extraction.
# KATABATIC_ECO_EDITS names an edit file, which one round applies (eco/ holds those of earlier
# layouts, which the flow does not use); empty, as in the flow, each round repairs
# timing: port buffers sized by load, a buffer on each pin over its capacitance or slew limit,
# then hold buffers at the endpoints' pins. The later rounds take what the earlier left or made:
# on top run 21 the first left 11 pins over their capacitance limit, 6 over their slew limit and
# 2 hold endpoints within the 8 ps margin, and after the second 19 tile outputs read up to 1 fF
# over their limits that no round had read over before. From the third on, tile outputs are held
# to 90% of their limits, and rounds go on while one leaves a pin over its limit on its own
# extraction, up to KATABATIC_ECO_ROUNDS: run 21's third left u_tile[5]/rt_rate[40] at 15.24 fF
# against 13.14 at sign-off (runs/top_20_eco.rst). KATABATIC_ECO_FIRST resumes from a round's
# database.
KATABATIC_ECO_EDITS ?=
KATABATIC_ECO_ROUNDS ?= 6
KATABATIC_ECO_FIRST ?= 1
KATABATIC_ECO_ROUND = $(KATABATIC_ORFS) KATABATIC_VIEWS=$(KATABATIC_ECO_VIEWS) run RUN_SCRIPT=$(KATABATIC_FLOW)/eco.tcl \
    ECO_EDITS=$(KATABATIC_ECO_EDITS)

eco-top: route-top
	$(KATABATIC_STAGE) $(KATABATIC_STAMPS)/eco $(KATABATIC_STAMPS)/route $(KATABATIC_STAMPS)/views $(KATABATIC_FLOW)/eco.tcl $(CURDIR)/flow/common/eco.tcl $(CURDIR)/flow/common/connections.tcl \
	    $(KATABATIC_FLOW)/eco_rounds.sh $(KATABATIC_ECO_EDITS) $(KATABATIC_FLOW)/notch_band.tcl $(CURDIR)/constraints/katabatic_func.sdc -- \
	    $(KATABATIC_FLOW)/eco_rounds.sh $(KATABATIC_RESULTS) $(KATABATIC_LOGS) $(KATABATIC_ECO_FIRST) $(KATABATIC_ECO_ROUNDS) "$(KATABATIC_ECO_EDITS)" -- \
	    $(KATABATIC_ECO_ROUND)
	@grep -E '^eco(_rounds.sh)?: ' $(KATABATIC_LOGS)/5_2_eco_*.log

# Fill, the final report with extracted parasitics, and the GDS with the tiles merged
# The timing ECO is on the path to GDS by default: it meets hold on the extracted wires, which the
# global-route estimate misread by up to 25 ps on the port-to-tile paths, and buffers the pins
# over their capacitance and slew limits while the long nets keep their routes (top run 21,
# runs/top_20_eco.rst). KATABATIC_ECO = 0 takes the router's database to GDS.
KATABATIC_ECO ?= 1
KATABATIC_FINAL_FROM := $(if $(filter 1,$(KATABATIC_ECO)),eco,route)

final-top: $(KATABATIC_FINAL_FROM)-top
	$(KATABATIC_STAGE) $(KATABATIC_STAMPS)/final $(KATABATIC_STAMPS)/$(KATABATIC_FINAL_FROM) $(KATABATIC_TILE_BASE)/6_final.gds \
	    $(KATABATIC_FLOW)/final_report.tcl -- \
	    $(KATABATIC_ORFS) PRE_FINAL_REPORT_TCL=$(KATABATIC_FLOW)/final_report.tcl do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@grep -E '"finish__(timing__(setup|hold)__(ws|tns)|design__instance__(count|area|utilization))"' $(KATABATIC_LOGS)/6_report.json

# The bump map and sign-off's feed points are committed beside their generator.
bumps-top: floorplan-top
	cp $(KATABATIC_RESULTS)/bump_map.csv $(KATABATIC_RESULTS)/power_sources.toml $(KATABATIC_FLOW)/
