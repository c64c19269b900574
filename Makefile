# Katabatic-RE implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# rate_tile

TILE_WORK := build/rate_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/rate_tile/base
TILE_STAMPS := $(TILE_WORK)/stamps
TILE_CONFIG := flow/rate_tile/config.mk
TILE_MODES := constraints/rate_tile_func.sdc constraints/rate_tile_shift.sdc

# The platform assigns DONT_USE_CELLS outright, so the list is given on the command line.
# DFFHQx4 has no scan twin; SDFH and ICG cells enter only by the scan swap and the RTL.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(TILE_DONT_USE)'

# a setting as the flow sees it
tile_setting = $(shell $(TILE_FLOW) print-$(1) | sed -n 's/^$(1): //p')

TILE_RTL = $(call tile_setting,VERILOG_FILES)
TOOL_VERSIONS = $(shell yosys -V; openroad -version)

# The checkout is laid anew in every session while build/ persists, so dates say nothing.
# A stage runs again when the hash of its inputs differs from the one stored after it last
# passed, and each stage hashes the stamp of the one before it.
# $(1) stage, $(2) inputs, $(3) file it leaves, $(4) command
define tile_step
	@mkdir -p $(TILE_STAMPS)
	@hash=$$( { sha256sum $(2); echo '$(TILE_DONT_USE)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(TILE_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "rate_tile $(1): inputs unchanged, keeping $(3)"; \
	else \
	  rm -f $(TILE_STAMPS)/$(1) && $(4) && echo $$hash > $(TILE_STAMPS)/$(1); \
	fi
endef

# $(1) stage, $(2) inputs, $(3) database it leaves, $(4) flow targets
tile_stage = $(call tile_step,$(1),$(2),$(3),$(TILE_FLOW) $(4))

.PHONY: synth-tile floorplan-tile global-place-tile place-tile cts-tile global-route-tile route-tile \
	final-tile handoff-tile ci-tile check-floorplan-tile

synth-tile:
	@mkdir -p $(TILE_STAMPS)
	@echo '$(TOOL_VERSIONS)' > $(TILE_STAMPS)/tools
	$(call tile_stage,synth,$(TILE_RTL) $(TILE_CONFIG) $(TILE_MODES) constraints/rate_tile_common.sdc flow/common/setup.tcl $(TILE_STAMPS)/tools,$(TILE_RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)
	@grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$|Chip area' $(TILE_WORK)/reports/asap7/rate_tile/base/synth_stat.txt

floorplan-tile: synth-tile
	$(call tile_stage,floorplan,$(TILE_STAMPS)/synth $(TILE_CONFIG) $(addprefix flow/common/,floorplan.tcl scan.tcl pins.tcl power_grid.tcl),$(TILE_RESULTS)/2_floorplan.odb,do-floorplan)

# global placement, with the scan chains stitched at its end
global-place-tile: floorplan-tile
	$(call tile_stage,global_place,$(TILE_STAMPS)/floorplan $(TILE_CONFIG) $(addprefix flow/common/,place.tcl scan.tcl),$(TILE_RESULTS)/3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place-tile: global-place-tile
	$(call tile_stage,place,$(TILE_STAMPS)/global_place $(TILE_CONFIG) flow/common/resize.tcl flow/common/supplies.tcl,$(TILE_RESULTS)/3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	@grep -E '"detailedplace__(timing__setup__(ws|tns)|design__instance__(area|utilization))"' \
	  $(TILE_WORK)/logs/asap7/rate_tile/base/3_5_place_dp.json

TILE_BACKEND := flow/rate_tile/backend.mk
TILE_LOGS := $(TILE_WORK)/logs/asap7/rate_tile/base

# clock tree, then the port budgets read again and repair against it (flow/common/clock.tcl)
cts-tile: place-tile
	$(call tile_stage,cts,$(TILE_STAMPS)/place $(TILE_BACKEND) $(TILE_MODES) constraints/rate_tile_common.sdc flow/common/clock.tcl,$(TILE_RESULTS)/4_cts.odb,do-4_1_cts do-4_cts)
	@grep -E '^(worst slack|tns) ' $(TILE_LOGS)/4_1_cts.log

global-route-tile: cts-tile
	$(call tile_stage,global_route,$(TILE_STAMPS)/cts,$(TILE_RESULTS)/5_1_grt.odb,do-5_1_grt)
	@grep -E '"globalroute__(timing__(setup|hold)__(ws|tns)|route__wirelength|design__instance__utilization)"' \
	  $(TILE_LOGS)/5_1_grt.json

route-tile: global-route-tile
	$(call tile_stage,route,$(TILE_STAMPS)/global_route,$(TILE_RESULTS)/5_2_route.odb,do-5_2_route)
	@grep -E '"detailedroute__route__(drc_errors|wirelength|vias)"' $(TILE_LOGS)/5_2_route.json

# fill, final report with extracted parasitics, and the GDS from KLayout's merge
final-tile: route-tile
	$(call tile_stage,final,$(TILE_STAMPS)/route,$(TILE_RESULTS)/6_final.gds,do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	@grep -E '"finish__(timing__(setup|hold)__(ws|tns)|design__instance__(area|utilization))"' $(TILE_LOGS)/6_report.json

# Hand-off views from the final database: the abstract, a timing model for each corner (each
# in a session of its own), and copies of the GDS, netlist and parasitics.
TILE_VIEWS := $(TILE_WORK)/views
TILE_VIEW_RUN = VIEWS_DIR=$(TILE_VIEWS) DESIGN_NAME=rate_tile TOP_SUPPLY_LAYER=M6 \
	FINAL_ODB=$(TILE_RESULTS)/6_final.odb FINAL_SPEF=$(TILE_RESULTS)/6_final.spef \
	MODE_SDC=constraints/rate_tile_func.sdc openroad -exit -no_init -threads $(NUM_CORES) flow/common/views.tcl
TILE_VIEW_COMMAND = mkdir -p $(TILE_VIEWS) \
	&& VIEW=lef $(TILE_VIEW_RUN) > $(TILE_VIEWS)/lef.log 2>&1 \
	&& VIEW=slow LIBERTY='$(call tile_setting,SLOW_LIB_FILES)' $(TILE_VIEW_RUN) > $(TILE_VIEWS)/slow.log 2>&1 \
	&& VIEW=fast LIBERTY='$(call tile_setting,FAST_LIB_FILES)' $(TILE_VIEW_RUN) > $(TILE_VIEWS)/fast.log 2>&1 \
	&& VIEW=typical LIBERTY='$(call tile_setting,TC_NLDM_LIB_FILES)' $(TILE_VIEW_RUN) > $(TILE_VIEWS)/typical.log 2>&1 \
	&& for kind in gds v spef; do cp $(TILE_RESULTS)/6_final.$$kind $(TILE_VIEWS)/rate_tile.$$kind || exit 1; done \
	&& cp $(TILE_RESULTS)/scan_chains.txt $(TILE_VIEWS)/rate_tile_scan_chains.txt

handoff-tile: final-tile
	$(call tile_step,views,$(TILE_STAMPS)/final flow/common/views.tcl flow/common/view_checks.tcl flow/common/pin_limits.tcl $(TILE_MODES) constraints/rate_tile_common.sdc,$(TILE_VIEWS)/rate_tile_typical.lib,$(TILE_VIEW_COMMAND))
	@ls $(TILE_VIEWS)

# $(1) database
define tile_check_floorplan
	ODB=$(1) CONFIG=$(TILE_CONFIG) CHAINS=$(TILE_RESULTS)/scan_chains.txt \
	  openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(TILE_WORK)/check_floorplan.log
endef

# CI: through global placement, then the constraint, supply and floorplan checks on that database
ci-tile: global-place-tile
	@for sdc in $(TILE_MODES); do \
	  ODB=$(TILE_RESULTS)/3_3_place_gp.odb MODE_SDC=$$sdc LIBERTY='$(call tile_setting,SLOW_LIB_FILES)' \
	    PLATFORM_DIR=$(call tile_setting,PLATFORM_DIR) SCAN_ENABLE_PORT=$(call tile_setting,SCAN_ENABLE_PORT) \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/common/ci_checks.tcl \
	    2>&1 | tee $(TILE_WORK)/ci_$$(basename $$sdc .sdc).log || exit 1; \
	done
	$(call tile_check_floorplan,$(TILE_RESULTS)/3_3_place_gp.odb)

check-floorplan-tile: place-tile
	$(call tile_check_floorplan,$(TILE_RESULTS)/3_place.odb)

# katabatic top level
-include flow/katabatic/katabatic.mk
include flow/images.mk
include flow/checks.mk
-include flow/handoff.mk
include flow/eco.mk

# Reference model and its cases

.PHONY: test-model ci ci-signoff ci-early ci-own

test-model:
	python3 model/test_model.py
	python3 model/check_cases.py

# CI: sign-off's function checks, the tile through global placement, early constraint checks

SIGNOFF_CORES ?= 8

ci-signoff:
	signoff run signoff/katabatic.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_katabatic -j $(SIGNOFF_CORES)
	signoff run signoff/rate_tile.toml --only lock,design --out build/signoff/ci_rate_tile -j $(SIGNOFF_CORES)

ci-early: ci-tile synth-top
	signoff run signoff/rate_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb --out build/signoff/early_rate_tile -j $(SIGNOFF_CORES)
	signoff run signoff/katabatic.toml --early $(KATABATIC_RESULTS)/1_2_yosys.v --out build/signoff/early_katabatic -j $(SIGNOFF_CORES)

ci-own: ci-tile
	$(MAKE) --no-print-directory check-connections-cases
	$(MAKE) --no-print-directory check-port-agreement-cases
	$(MAKE) --no-print-directory check-reset-x
	$(MAKE) --no-print-directory check-bench-starts
	$(MAKE) --no-print-directory check-tile-boundary
	$(MAKE) --no-print-directory check-scan-shift-tile SCAN_ODB=$(TILE_RESULTS)/3_3_place_gp.odb

ci: test-model ci-signoff ci-early ci-own
	@echo "ci: 5 passed, 0 failed"


# Four-state reset check of the top, and scan shift through every chain

# Icarus before version 13 leaves the cell models' delayed timing-check nets undriven, so its
# flops never load. The compile log is searched for that warning to name the cause.
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_X_WORK := build/reset_x
SCAN_ODB ?= $(TILE_RESULTS)/3_place.odb
SCAN_CHAIN_FILE ?= $(dir $(SCAN_ODB))scan_chains.txt
SCAN_WORK := build/scan_shift

.PHONY: check-reset-x check-bench-starts check-scan-shift-tile check-scan-shift-top check-scan-shift-cases check-connections-cases

# The connection check that the top's ECO runs after its edits (flow/common/connections.tcl), on
# the globally placed tile, which must pass, and on a copy with one cell input taken off its net, which
# must fail.
CONNECTIONS_WORK := build/connections
check-connections-cases:
	@rm -rf $(CONNECTIONS_WORK) && mkdir -p $(CONNECTIONS_WORK)
	ODB=$(TILE_RESULTS)/3_3_place_gp.odb openroad -exit -no_init -no_splash scripts/check_connections.tcl > $(CONNECTIONS_WORK)/good.log 2>&1 \
	  || { cat $(CONNECTIONS_WORK)/good.log; exit 1; }
	@grep '^connections:' $(CONNECTIONS_WORK)/good.log
	ODB=$(TILE_RESULTS)/3_3_place_gp.odb DAMAGED=$(CONNECTIONS_WORK)/damaged.odb openroad -exit -no_init -no_splash \
	  tests/connections/damage.tcl > $(CONNECTIONS_WORK)/damage.log 2>&1 || { cat $(CONNECTIONS_WORK)/damage.log; exit 1; }
	@grep '^damage:' $(CONNECTIONS_WORK)/damage.log
	@if ODB=$(CONNECTIONS_WORK)/damaged.odb openroad -exit -no_init -no_splash scripts/check_connections.tcl \
	    > $(CONNECTIONS_WORK)/damaged.log 2>&1; then \
	  echo "check-connections-cases: the damaged copy passed"; exit 1; fi
	@grep -q ' is on no net' $(CONNECTIONS_WORK)/damaged.log || { cat $(CONNECTIONS_WORK)/damaged.log; exit 1; }
	@grep '^connections:' $(CONNECTIONS_WORK)/damaged.log

check-reset-x:
	@rm -rf $(RESET_X_WORK) && mkdir -p $(RESET_X_WORK)
	rtl=$$(python3 -c "import json; print(' '.join(json.load(open('designs/katabatic.json'))['files']))") || exit 1; \
	  iverilog -g2012 -s reset_x_tb -o $(RESET_X_WORK)/reset_x.vvp $$rtl tests/reset_x/reset_x_tb.sv \
	  $(addprefix $(CELL_MODELS)/asap7sc7p5t_,SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v) \
	  > $(RESET_X_WORK)/compile.log 2>&1 || { cat $(RESET_X_WORK)/compile.log; exit 1; }
	@! grep -m 1 'will not be driven' $(RESET_X_WORK)/compile.log
	timeout 120 vvp -n $(RESET_X_WORK)/reset_x.vvp | tee $(RESET_X_WORK)/sim.log
	@tail -n 1 $(RESET_X_WORK)/sim.log | grep -qx 'RESET_X PASS'

# The bench's core-reset run, which begins with the power-up test, from starts that the bench alone
# cannot give: every register of the design at one, and at random (two seeds). Verilator builds the
# bench as the sign-off bench does, with behavioural models of the kit cells that the RTL instantiates
# (tests/bench_starts/cell_models.sv), compiled without optimization: the bench's one large source
# file takes over ten minutes to compile at -O1 and under two at -O0. Each run's last line before
# the simulator's own report (lines that begin with '- ') must be BENCH PASS.
BENCH_STARTS_WORK := build/bench_starts
check-bench-starts:
	@rm -rf $(BENCH_STARTS_WORK) && mkdir -p $(BENCH_STARTS_WORK)
	rtl=$$(python3 -c "import json; print(' '.join(json.load(open('designs/katabatic.json'))['files']))") || exit 1; \
	  bench=$$(python3 -c "import json; print(' '.join(json.load(open('designs/katabatic.json'))['bench']['files']))") || exit 1; \
	  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  --Mdir $(BENCH_STARTS_WORK)/obj --prefix Vbench --top-module katabatic_tb -o bench \
	  tests/bench_starts/cell_models.sv $$rtl $$bench > $(BENCH_STARTS_WORK)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_STARTS_WORK)/build.log; exit 1; }
	$(MAKE) -s -C $(BENCH_STARTS_WORK)/obj -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
	  > $(BENCH_STARTS_WORK)/compile.log 2>&1 || { tail -n 40 $(BENCH_STARTS_WORK)/compile.log; exit 1; }
	@status=0; \
	for start in ones random1 random2; do \
	  case $$start in \
	    ones) args='+verilator+rand+reset+1' ;; \
	    random1) args='+verilator+rand+reset+2 +verilator+seed+1' ;; \
	    random2) args='+verilator+rand+reset+2 +verilator+seed+2' ;; \
	  esac; \
	  log=$(BENCH_STARTS_WORK)/$$start.log; \
	  timeout 300 $(BENCH_STARTS_WORK)/obj/bench $$args +test=core_reset +period_ns=0.8888 > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    echo "check-bench-starts: $$start start: BENCH PASS"; \
	  else \
	    echo "check-bench-starts: $$start start fails ($$log):"; \
	    grep -m 5 -i -e 'fail' -e 'error' $$log || tail -n 5 $$log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

check-scan-shift-tile:
	@rm -rf $(SCAN_WORK) && mkdir -p $(SCAN_WORK)
	ODB=$(SCAN_ODB) CHAINS=$(SCAN_CHAIN_FILE) OUT=$(SCAN_WORK) MODELS=$(CELL_MODELS) \
	  openroad -exit -no_init -threads 1 scripts/scan_shift.tcl 2>&1 | tee $(SCAN_WORK)/netlist.log
	iverilog -g2012 -s scan_shift_tb -o $(SCAN_WORK)/scan_shift.vvp -c $(SCAN_WORK)/sim.f tests/scan_shift/scan_shift_tb.sv \
	  > $(SCAN_WORK)/compile.log 2>&1 || { cat $(SCAN_WORK)/compile.log; exit 1; }
	@! grep -m 1 'will not be driven' $(SCAN_WORK)/compile.log
	timeout 600 vvp -n $(SCAN_WORK)/scan_shift.vvp | tee $(SCAN_WORK)/sim.log
	@tail -n 1 $(SCAN_WORK)/sim.log | grep -qx 'SCAN_SHIFT PASS'

# Scan shift through every chain of the top, the tile chains through the tile netlist. The
# tile database beside that netlist is read to follow the chains through each instance.
SCAN_TOP_ODB ?= $(KATABATIC_RESULTS)/6_final.odb
SCAN_TOP_CHAINS ?= $(dir $(SCAN_TOP_ODB))scan_chains.txt
SCAN_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
SCAN_TILE_ODB ?= $(basename $(SCAN_TILE_NETLIST)).odb
SCAN_TOP_WORK ?= build/scan_shift_top

# The shift checks on damaged copies of the tile database: an inverter spliced into a chain must
# fail, while an inverter pair and a flop moved between chains (two odd chains) must pass.
check-scan-shift-cases:
	tclsh tests/scan_shift/self_test.tcl tile build/scan_shift_cases

check-scan-shift-top:
	@for file in '$(SCAN_TOP_ODB)' '$(SCAN_TOP_CHAINS)' '$(SCAN_TILE_NETLIST)' '$(SCAN_TILE_ODB)'; do \
	  test -n "$$file" -a -f "$$file" || { echo "check-scan-shift-top: no file '$$file'"; exit 1; }; \
	done
	@rm -rf $(SCAN_TOP_WORK) && mkdir -p $(SCAN_TOP_WORK)
	TOP_ODB=$(SCAN_TOP_ODB) TILE_ODB=$(SCAN_TILE_ODB) TILE_NETLIST=$(SCAN_TILE_NETLIST) CHAINS=$(SCAN_TOP_CHAINS) \
	  OUT=$(SCAN_TOP_WORK) MODELS=$(CELL_MODELS) \
	  openroad -exit -no_init -threads 1 scripts/scan_shift_top.tcl 2>&1 | tee $(SCAN_TOP_WORK)/netlist.log
	iverilog -g2012 -s scan_shift_top_tb -o $(SCAN_TOP_WORK)/scan_shift_top.vvp -c $(SCAN_TOP_WORK)/sim.f \
	  tests/scan_shift/scan_shift_top_tb.sv > $(SCAN_TOP_WORK)/compile.log 2>&1 || { cat $(SCAN_TOP_WORK)/compile.log; exit 1; }
	@! grep -m 1 'will not be driven' $(SCAN_TOP_WORK)/compile.log
	timeout 7200 vvp -n $(SCAN_TOP_WORK)/scan_shift_top.vvp | tee $(SCAN_TOP_WORK)/sim.log
	@tail -n 1 $(SCAN_TOP_WORK)/sim.log | grep -qx 'SCAN_SHIFT_TOP PASS'

# Targets that sign-off does not measure: channels, bumps, SLVT share and tile utilization

TARGETS_WORK := build/targets
TARGETS_TOP_ODB ?= $(KATABATIC_RESULTS)/6_final.odb
TARGETS_TILE_ODB ?= $(TILE_RESULTS)/6_final.odb
TARGETS_RUN = openroad -exit -no_init -threads 1

.PHONY: check-targets check-channels check-bumps check-vt check-utilization

check-channels:
	@mkdir -p $(TARGETS_WORK)
	ODB=$(TARGETS_TOP_ODB) $(TARGETS_RUN) scripts/check_channels.tcl 2>&1 | tee $(TARGETS_WORK)/channels.log

check-bumps:
	@mkdir -p $(TARGETS_WORK)
	ODB=$(TARGETS_TOP_ODB) BUMP_MAP=flow/katabatic/bump_map.csv $(TARGETS_RUN) scripts/check_bumps.tcl 2>&1 | tee $(TARGETS_WORK)/bumps.log

check-vt:
	@mkdir -p $(TARGETS_WORK)
	TILE_ODB=$(TARGETS_TILE_ODB) TOP_ODB=$(TARGETS_TOP_ODB) $(TARGETS_RUN) scripts/check_vt.tcl 2>&1 | tee $(TARGETS_WORK)/vt.log

check-utilization:
	@mkdir -p $(TARGETS_WORK)
	ODB=$(TARGETS_TILE_ODB) FLOORPLAN_ODB=$(TILE_RESULTS)/2_floorplan.odb \
	  SYNTH_REPORT=$(TILE_WORK)/reports/asap7/rate_tile/base/synth_stat.txt \
	  $(TARGETS_RUN) scripts/check_utilization.tcl 2>&1 | tee $(TARGETS_WORK)/utilization.log

# Every check runs, and the target fails if any one of them failed.
check-targets:
	@status=0; for check in channels bumps vt utilization; do \
	  $(MAKE) --no-print-directory check-$$check || status=1; \
	done; exit $$status

# Flat timing of the top with its eight tiles, and static IR drop at each tile instance

TOP_SIGNOFF ?= build/signoff/katabatic
TILE_SIGNOFF ?= build/signoff/rate_tile
FLAT_LIMITS ?= signoff/katabatic.limits.toml
FLAT_WORK ?= build/flat_timing
IR_ODB ?= $(KATABATIC_RESULTS)/6_final.odb
IR_SOURCES ?= flow/katabatic/power_sources.toml
IR_TILE_REPORT ?= $(TILE_SIGNOFF)/report.json
IR_CELL_POWER ?= $(wildcard $(TOP_SIGNOFF)/power/instances.tsv)
IR_WORK ?= build/instance_ir
OWN_THREADS ?= 4

.PHONY: flat-timing port-agreement check-port-agreement-cases instance-ir

# One session for each mode and corner, since the kit's SS and FF libraries share cell names
flat-timing:
	@rm -rf $(FLAT_WORK)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  out=$(FLAT_WORK)/$$mode/$$corner; mkdir -p $$out; \
	  liberty='$(call katabatic_libs,WC)'; test $$corner = SS || liberty='$(call katabatic_libs,BC)'; \
	  MODE=$$mode CORNER=$$corner LIBERTY="$$liberty" OUT=$$out LIMITS=$(FLAT_LIMITS) \
	    TOP_SIGNOFF=$(TOP_SIGNOFF) TILE_SIGNOFF=$(TILE_SIGNOFF) \
	    timeout 3600 sta -no_init -no_splash -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl > $$out/flat.log 2>&1 \
	    || status=1; \
	  grep -E '^(netlist|annotated|FAIL|Error|flat )' $$out/flat.log; \
	  grep -q "^flat $$mode $$corner: " $$out/flat.log || echo "flat $$mode $$corner: stopped, see $$out/flat.log"; \
	  grep -qx "flat $$mode $$corner: .*: PASS" $$out/flat.log || status=1; \
	done; done; \
	echo "flat-timing: $$(test $$status = 0 && echo PASS || echo FAIL)"; exit $$status

# The hierarchical reading of each top port (the tiles as their Liberty views) against flat
# timing's, which must have run: setup within PORT_AGREEMENT_PS on every port. The views are
# read as sign-off reads them (scripts/flat_timing.tcl).
# Hold is printed and not bounded: the views' clocked output arcs are the late path, which the
# timer uses for hold too (scripts/port_agreement.py), and flat timing is the hold check.
PORT_WORK ?= build/port_agreement
PORT_AGREEMENT_PS ?= 10

port-agreement:
	@rm -rf $(PORT_WORK)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  out=$(PORT_WORK)/$$mode/$$corner; mkdir -p $$out; \
	  liberty='$(call katabatic_libs,WC)'; view=slow; \
	  test $$corner = SS || { liberty='$(call katabatic_libs,BC)'; view=fast; }; \
	  VIEW=hier MODE=$$mode CORNER=$$corner LIBERTY="$$liberty" OUT=$$out LIMITS=$(FLAT_LIMITS) \
	    TOP_SIGNOFF=$(TOP_SIGNOFF) TILE_SIGNOFF=$(TILE_SIGNOFF) TILE_LIB=$(TILE_VIEWS)/rate_tile_$$view.lib \
	    timeout 3600 sta -no_init -no_splash -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl > $$out/hier.log 2>&1; \
	  grep -E '^(netlist|annotated|FAIL|Error|hier )' $$out/hier.log; \
	  test -s $$out/ports.tsv || { echo "port-agreement $$mode $$corner: no ports.tsv, see $$out/hier.log"; status=1; continue; }; \
	  echo "port-agreement $$mode $$corner:"; \
	  python3 scripts/port_agreement.py $(FLAT_WORK)/$$mode/$$corner/ports.tsv $$out/ports.tsv $(PORT_AGREEMENT_PS) setup \
	    | tee $$out/agreement.txt; test $${PIPESTATUS[0]} = 0 || status=1; \
	done; done; \
	echo "port-agreement: $$(test $$status = 0 && echo PASS || echo FAIL)"; exit $$status

# The comparison on written cases (tests/cases/port_agreement): one within the limit, one 48 ps
# apart, one that cannot be read.
check-port-agreement-cases:
	@dir=tests/cases/port_agreement; \
	python3 scripts/port_agreement.py $$dir/flat_near.tsv $$dir/hier.tsv 10 > /dev/null \
	  || { echo "check-port-agreement-cases: the near case failed"; exit 1; }; \
	python3 scripts/port_agreement.py $$dir/flat_far.tsv $$dir/hier.tsv 10 setup > /dev/null; rc=$$?; \
	test $$rc = 1 || { echo "check-port-agreement-cases: the far case gave $$rc, not 1"; exit 1; }; \
	python3 scripts/port_agreement.py $$dir/flat_damaged.tsv $$dir/hier.tsv 10 > /dev/null 2>&1; rc=$$?; \
	test $$rc = 2 || { echo "check-port-agreement-cases: the damaged case gave $$rc, not 2"; exit 1; }; \
	echo "check-port-agreement-cases: near passes, far fails, damaged cannot be read"

instance-ir:
	@rm -rf $(IR_WORK) && mkdir -p $(IR_WORK)
	ODB=$(IR_ODB) SOURCES=$(IR_SOURCES) TILE_REPORT=$(IR_TILE_REPORT) CELL_POWER=$(IR_CELL_POWER) \
	  LIBERTY='$(call katabatic_libs,TC)' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PLACE_SITE=asap7sc7p5t OUT=$(IR_WORK) \
	  timeout 3600 openroad -exit -no_init -threads $(OWN_THREADS) scripts/instance_ir.tcl 2>&1 | tee $(IR_WORK)/instance_ir.log

# Full sign-off: both levels to GDS, the sign-off command on each, and the project's own checks.
# Every step runs, and the target fails if any failed. SIGNOFF OPEN exits 0, so the verdict
# lines are printed at the end.
SIGNOFF_TILE_OUT ?= build/signoff/rate_tile
SIGNOFF_TOP_OUT ?= build/signoff/katabatic
# The sign-off runs write their figures to runs/signoff.csv, which signoff run --release and CI
# compare with; SIGNOFF_RECORD= leaves the record as it is.
SIGNOFF_RECORD ?= --record
# The steps run side by side in two lanes, each step's output in its own log under
# SIGNOFF_LOGS: the two sign-off runs, the tile's (on SIGNOFF_TILE_CORES) before the top's (on
# SIGNOFF_CORES), and the checks that read only the final databases (one thread each). The top's
# run must follow the tile's: its levels check reads the tile's report, and its power counts each
# tile with the power of the tile's run. Started side by side on top run 25, the top's run found
# the tile's folder emptied and gave levels FAIL ("no run of its own has judged this GDS") and
# 7.5 mW, the top's own cells alone. The checks that read the sign-off runs' outputs follow
# them: flat timing then port agreement, beside the instance IR (OWN_THREADS each). On top run
# 24 in sequence these took 9, 25 and about 35 minutes.
SIGNOFF_TILE_CORES ?= 4
SIGNOFF_LOGS ?= build/signoff_logs
SIGNOFF_COMMAND ?= signoff
SIGNOFF_DB_CHECKS ?= check-reset-x check-scan-shift-top check-targets check-scan-shift-tile
SIGNOFF_RUN_CHECKS ?= flat-timing port-agreement
SIGNOFF_SIDE_CHECKS ?= instance-ir

.PHONY: signoff signoff-steps

signoff: handoff-tile final-top
	@$(MAKE) --no-print-directory signoff-steps

# The steps alone, on the databases that build/ holds. A step's status is its exit code, written
# beside its log; a step that leaves none failed.
define signoff_lane
for step in $(1); do \
  case $$step in \
    tile) $(SIGNOFF_COMMAND) run signoff/rate_tile.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_TILE_OUT) -j $(SIGNOFF_TILE_CORES) ;; \
    top) $(SIGNOFF_COMMAND) run signoff/katabatic.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_TOP_OUT) -j $(SIGNOFF_CORES) ;; \
    check-scan-shift-tile) $(MAKE) --no-print-directory $$step SCAN_ODB=$(TILE_RESULTS)/6_final.odb ;; \
    *) $(MAKE) --no-print-directory $$step ;; \
  esac > $(SIGNOFF_LOGS)/$$step.log 2>&1; \
  echo $$? > $(SIGNOFF_LOGS)/$$step.status; \
done
endef

signoff-steps:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: sign-off runs and database checks started $$(date -u +%H:%M)"; \
	( $(call signoff_lane,tile top) ) & \
	( $(call signoff_lane,$(SIGNOFF_DB_CHECKS)) ) & \
	wait; \
	echo "signoff: checks on the sign-off outputs started $$(date -u +%H:%M)"; \
	( $(call signoff_lane,$(SIGNOFF_RUN_CHECKS)) ) & \
	( $(call signoff_lane,$(SIGNOFF_SIDE_CHECKS)) ) & \
	wait; \
	status=0; \
	for step in tile top $(SIGNOFF_DB_CHECKS) $(SIGNOFF_RUN_CHECKS) $(SIGNOFF_SIDE_CHECKS); do \
	  rc=$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null) || rc=none; \
	  echo "signoff: $$step exit $$rc, log $(SIGNOFF_LOGS)/$$step.log"; \
	  test "$$rc" = 0 || status=1; \
	done; \
	for step in tile top; do echo "signoff: $$step: $$(grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/$$step.log | tail -n 1)"; done; \
	exit $$status
