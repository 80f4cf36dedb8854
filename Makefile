SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# BUILD FOLDER
# build/ may be a link into a cache. A fresh checkout gets a plain folder.
$(shell mkdir -p "$$(readlink -f build)")

# KIT
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export TYP_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Synthesis maps to plain flops, which the layout flow swaps for their scan twins.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* \
	sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*

# Models of the kit cells and SRAMs that the RTL instantiates, for lint.
TILE_MODELS := tb/models/sg13g2_slgcp_1.sv
TOP_MODELS := $(TILE_MODELS) $(addprefix $(SRAM_DIR)/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v)

# SPEED GRADE
# One layout serves both grades: it is built and closed at 150 MHz and signed off at 137 MHz
# and 150 MHz. The constraints take their periods from constraints/grades.tcl by this name.
export GRADE ?= 150

PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
OPENROAD ?= openroad

include tools/tools.mk
include flow/top/top.mk
include flow/checks.mk
include flow/antenna.mk
include flow/handoff.mk
include flow/breakdown.mk
include flow/proofs.mk
include flow/tile_proof.mk
include flow/eco_trial.mk

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# TILE
TILE := build/tile
TILE_RTL := $(call design_files,designs/allier_tile.json)
TILE_SDC := constraints/allier_tile_func.sdc
TILE_NETLIST := $(TILE)/synth/allier_tile.v
TILE_FLOW := flow/tile/open.tcl flow/tile/settings.tcl flow/tile/scan_enable_tree.tcl flow/tile/scan_enable_report.tcl \
	flow/tile/port_diodes.tcl flow/tile/port_diode_check.tcl
TILE_ENV = RESULTS_DIR=$(TILE) REPORTS_DIR=$(TILE)/reports SYNTH_NETLIST=$(TILE_NETLIST) SDC_FILE=$(TILE_SDC)

.PHONY: all rtl-lint synth-tile place-tile route-tile early-tile equiv-tile check-floorplan ci versions
all: place-tile

versions:
	@$(TOOL_VERSIONS)

rtl-lint:
	$(call lint_rtl,allier_tile,$(TILE_MODELS),$(TILE_RTL))
	$(call lint_rtl,allier_top,$(TOP_MODELS),$(call design_files,designs/allier_top.json))

# TILE SYNTHESIS
synth-tile: $(TILE_NETLIST)

$(TILE_NETLIST): $(TILE_RTL) $(TILE_SDC) tools/synth.tcl designs/allier_tile.json
	mkdir -p $(@D)
	$(call synthesize,allier_tile,$(TILE_RTL),$(TILE_SDC),$(@D),resets=rst_n clock_gate=sg13g2_slgcp_1)
	grep FLOW-040 $(@D)/synth.log

# TILE LAYOUT
place-tile: $(TILE)/3_place.def $(TILE)/3_place.png $(TILE)/reports/check_func.rpt $(TILE)/reports/check_scan_shift.rpt

$(TILE)/2_1_floorplan.odb: $(TILE_NETLIST) $(TILE_SDC) flow/tile/floorplan.tcl $(TILE_FLOW)
	mkdir -p $(TILE)/logs $(TILE)/reports
	$(call route,$(TILE_ENV),flow/tile/floorplan.tcl,$(TILE)/logs/2_1_floorplan.log)

$(TILE)/2_2_scan.odb: $(TILE)/2_1_floorplan.odb flow/tile/scan_swap.tcl $(TILE_FLOW)
	$(call route,$(TILE_ENV),flow/tile/scan_swap.tcl,$(TILE)/logs/2_2_scan.log)

$(TILE)/2_3_pdn.odb $(TILE)/2_3_pdn.def &: $(TILE)/2_2_scan.odb flow/tile/pdn.tcl $(TILE_FLOW)
	$(call route,$(TILE_ENV),flow/tile/pdn.tcl,$(TILE)/logs/2_3_pdn.log)

$(TILE)/3_place.odb $(TILE)/3_place.def $(TILE)/3_place_spares.csv &: $(TILE)/2_3_pdn.odb flow/tile/place.tcl flow/tile/scan_stitch.tcl \
		flow/spares.tcl flow/spare_plan.txt $(TILE_FLOW)
	$(call route,$(TILE_ENV),flow/tile/place.tcl,$(TILE)/logs/3_place.log)
	grep -A4 "^spares\|^worst slack max" $(TILE)/logs/3_place.log

$(TILE)/3_place.v $(TILE)/3_place_equiv.v &: $(TILE)/3_place.odb flow/tile/netlist.tcl $(TILE_FLOW)
	$(call route,$(TILE_ENV),flow/tile/netlist.tcl,$(TILE)/logs/3_netlist.log)

$(TILE)/reports/check_%.rpt: $(TILE)/3_place.odb $(TILE)/3_place_spares.csv flow/tile/check.tcl constraints/allier_tile_%.sdc $(TILE_FLOW)
	$(call route,$(TILE_ENV) SDC_FILE=constraints/allier_tile_$*.sdc CHECK_REPORT=$@ SPARE_LIST=$(TILE)/3_place_spares.csv,flow/tile/check.tcl,$(TILE)/logs/check_$*.log)
	grep "^spare flops" $(TILE)/logs/check_$*.log

route-tile: $(TILE)/6_final.def $(TILE)/6_final.gds

$(TILE)/4_cts.odb: $(TILE)/3_place.odb flow/tile/cts.tcl $(TILE_FLOW)
	$(call route_tree,$(TILE_ENV),flow/tile/cts.tcl,$(TILE)/logs/4_cts.log,0.15)
	grep -A4 "^worst slack max" $(TILE)/logs/4_cts.log

$(TILE)/5_1_grt.odb: $(TILE)/4_cts.odb flow/tile/global_route.tcl $(TILE_FLOW)
	$(call route,$(TILE_ENV),flow/tile/global_route.tcl,$(TILE)/logs/5_1_grt.log)
	grep -A4 "^worst slack max" $(TILE)/logs/5_1_grt.log

$(TILE)/5_2_route.odb: $(TILE)/5_1_grt.odb flow/tile/detail_route.tcl flow/route_repair.tcl flow/spares.tcl flow/spare_plan.txt \
		$(TILE_FLOW)
	$(call route,$(TILE_ENV) RCX_RULES=$(RCX_RULES),flow/tile/detail_route.tcl,$(TILE)/logs/5_2_route.log)
	grep -E -A2 "^routed|^repair|^antenna round" $(TILE)/logs/5_2_route.log

# Spare inputs that the routed wires have shut in get a corridor each, as at the top.
$(TILE)/5_2_escape.odb: $(TILE)/5_2_route.odb $(TILE)/3_place_spares.csv flow/tile/spare_escape.tcl scripts/spare_access_shapes.tcl \
		scripts/spare_escape_plan.py scripts/check_spare_access.py flow/spares.tcl $(TILE_FLOW)
	$(call route,ACCESS_DB=$(TILE)/5_2_route.odb ACCESS_SPARES=$(TILE)/3_place_spares.csv ACCESS_MARGIN=$(SPARE_ACCESS_MARGIN) \
		ACCESS_SHAPES=$(TILE)/5_2_spare_shapes.tsv,scripts/spare_access_shapes.tcl,$(TILE)/logs/5_2_spare_shapes.log)
	$(PYTHON) scripts/spare_escape_plan.py --shapes $(TILE)/5_2_spare_shapes.tsv --spares $(TILE)/3_place_spares.csv \
		--tech-lef $(TECH_LEF) --reach $(SPARE_ACCESS_REACH) --out $(TILE)/5_2_escape_plan.tsv
	$(call route,$(TILE_ENV) ESCAPE_PLAN=$(TILE)/5_2_escape_plan.tsv,flow/tile/spare_escape.tcl,$(TILE)/logs/5_2_escape.log)
	grep -E "^spare escape|^antenna round|^worst slack" $(TILE)/logs/5_2_escape.log

$(TILE)/5_3_fill.odb: $(TILE)/5_2_escape.odb flow/tile/fill.tcl flow/tile/fill_rules.json flow/fill_region.tcl $(TILE_FLOW)
	$(call route,$(TILE_ENV),flow/tile/fill.tcl,$(TILE)/logs/5_3_fill.log)
	grep -E "^fill check|^density" $(TILE)/logs/5_3_fill.log

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v &: $(TILE)/5_3_fill.odb flow/tile/final.tcl $(TILE_FLOW)
	$(call route,$(TILE_ENV),flow/tile/final.tcl,$(TILE)/logs/6_final.log)

$(TILE)/6_final.gds: $(TILE)/6_final.def flow/tile/gds.py flow/frontend_fill.py
	$(KLAYOUT_PYTHON) flow/tile/gds.py --def $< --top allier_tile --tech $(PLATFORM_DIR)/sg13g2.lyt \
		--map $(PLATFORM_DIR)/sg13g2.map --lef $(TECH_LEF) --lef $(SC_LEF) \
		--cells $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --out $@ > $(TILE)/logs/6_gds.log 2>&1 || { tail -20 $(TILE)/logs/6_gds.log; exit 1; }

# TILE VIEWS
# The timing views are written from the functional constraints less their set_driving_cell
# lines, which would count the clock port's driver into every arc.
TILE_VIEWS := $(TILE)/views
TILE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TILE_VIEW_FILES := $(TILE_VIEWS)/allier_tile.lef $(TILE_VIEWS)/allier_tile.v $(TILE_VIEWS)/allier_tile.gds \
	$(TILE_VIEWS)/allier_tile_spares.csv \
	$(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/allier_tile_$(corner).lib $(TILE_VIEWS)/allier_tile_$(corner).spef)

.PHONY: views-tile
views-tile: $(TILE_VIEW_FILES)

$(TILE_VIEWS)/allier_tile_views.sdc: $(TILE_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TILE_VIEWS)/allier_tile_%.lib $(TILE_VIEWS)/allier_tile_%.spef: $(TILE)/6_final.def $(TILE_VIEWS)/allier_tile_views.sdc flow/tile/views.tcl flow/tile/settings.tcl
	$(call route,$(TILE_ENV) SDC_FILE=$(TILE_VIEWS)/allier_tile_views.sdc VIEWS_DIR=$(TILE_VIEWS) VIEW_CORNER=$* \
		VIEW_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$*.lib,flow/tile/views.tcl,$(TILE)/logs/views_$*.log)
	grep -A4 "^corner" $(TILE)/logs/views_$*.log

$(TILE_VIEWS)/allier_tile.lef: $(TILE)/6_final.def flow/tile/abstract.tcl flow/tile/settings.tcl
	mkdir -p $(@D)
	$(call route,$(TILE_ENV) VIEWS_DIR=$(TILE_VIEWS),flow/tile/abstract.tcl,$(TILE)/logs/abstract.log)

$(TILE_VIEWS)/allier_tile.v: $(TILE)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(TILE_VIEWS)/allier_tile.gds: $(TILE)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# The spare list goes with the netlist, so that a check of the top can tell the tile's spare
# flops from its scan flops.
$(TILE_VIEWS)/allier_tile_spares.csv: $(TILE)/3_place_spares.csv
	mkdir -p $(@D)
	cp $< $@

$(TILE)/3_place.png $(TILE)/6_final.png: $(TILE)/%.png: $(TILE)/%.def flow/tile/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=1.0 \
		$(OPENROAD) -no_splash -exit flow/tile/picture.tcl > $(TILE)/logs/picture_$*.log 2>&1

# The hold and delay cells alone, so that those on the chain inputs show along the west edge.
$(TILE)/6_final_hold.png: $(TILE)/6_final.def flow/tile/hold_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=1.0 \
		$(OPENROAD) -no_splash -exit flow/tile/hold_picture.tcl > $(TILE)/logs/picture_hold.log 2>&1 \
		|| { tail -20 $(TILE)/logs/picture_hold.log; exit 1; }
	grep "^hold picture" $(TILE)/logs/picture_hold.log

# TILE CHECKS
early-tile: $(TILE)/3_place.def
	status=0; \
	signoff run signoff/allier_tile.toml --early $< --out build/signoff/allier_tile.early || status=1; \
	signoff run signoff/allier_tile_150.toml --early $< --out build/signoff/allier_tile_150.early || status=1; \
	exit $$status

equiv-tile: $(TILE)/3_place_equiv.v $(TILE_NETLIST)
	$(call equivalence,allier_tile,$(TILE_RTL),$(TILE)/3_place_equiv.v,$(TILE)/synth/stages,$(TILE)/equivalence,scan_out,{scan_en: 0},clk)

check-floorplan: $(TILE)/3_place.def $(TILE)/2_3_pdn.def $(TILE)/3_place_spares.csv
	$(PYTHON) scripts/check_floorplan.py --level tile --def $(TILE)/3_place.def --floorplan-def $(TILE)/2_3_pdn.def \
		--settings flow/tile/settings.tcl --limits signoff/allier_tile.limits.toml --lef $(TECH_LEF) --lef $(SC_LEF) \
		--spares $(TILE)/3_place_spares.csv

# SYNTHESIZED AREA OF THE TILE
# The tile keeps release 1.7's outline while synthesis stays within this area (run 038). Beyond
# it, the outline must go back to the RTL-freeze die, which the floorplan does not do by itself.
TILE_SYNTH_AREA_GOAL := 205400
SYNTH_AREA_NETLIST ?= $(TILE_NETLIST)
SYNTH_AREA_OUT ?= build/checks/tile_synth_area.log
.PHONY: check-tile-synth-area fault-tile-synth-area
check-tile-synth-area:
	@[ -f $(SYNTH_AREA_NETLIST) ] || { echo "$@: no $(SYNTH_AREA_NETLIST)" >&2; exit 1; }
	mkdir -p $(dir $(SYNTH_AREA_OUT))
	env TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) AREA_LIB=$(SLOW_LIB_FILES) AREA_NETLIST=$(SYNTH_AREA_NETLIST) AREA_TOP=allier_tile \
		$(OPENROAD) -no_splash -exit scripts/synth_area.tcl > $(SYNTH_AREA_OUT) 2>&1 || { tail -5 $(SYNTH_AREA_OUT); exit 1; }
	@area=$$(sed -n 's/^synthesized area \([0-9.]*\) um2.*/\1/p' $(SYNTH_AREA_OUT)); \
	[ -n "$$area" ] || { echo "$@: no area in $(SYNTH_AREA_OUT)" >&2; exit 1; }; \
	if awk -v area=$$area 'BEGIN { exit !(area <= $(TILE_SYNTH_AREA_GOAL)) }'; then \
		echo "tile synthesized area $$area um2, goal at most $(TILE_SYNTH_AREA_GOAL) um2: pass"; \
	else echo "tile synthesized area $$area um2, goal at most $(TILE_SYNTH_AREA_GOAL) um2: FAIL" >&2; exit 1; fi

# A copy of the netlist with 400 more flops must fail the check.
FAULT_SYNTH_AREA ?= build/faults/tile_synth_area
fault-tile-synth-area:
	@[ -f $(TILE_NETLIST) ] || { echo "$@: no $(TILE_NETLIST)" >&2; exit 1; }
	mkdir -p $(FAULT_SYNTH_AREA)
	awk '/^endmodule/ && !done { for (i = 0; i < 400; i++) printf "  sg13g2_dfrbp_1 planted_%d ();\n", i; done = 1 } { print }' \
		$(TILE_NETLIST) > $(FAULT_SYNTH_AREA)/allier_tile.v
	@if $(MAKE) --no-print-directory check-tile-synth-area SYNTH_AREA_NETLIST=$(FAULT_SYNTH_AREA)/allier_tile.v \
		SYNTH_AREA_OUT=$(FAULT_SYNTH_AREA)/check.log; then echo "$@: the check passed on 400 planted flops" >&2; exit 1; fi
	@echo "$@: the check failed on the netlist with 400 planted flops"

# The top's outline and pins, at its floorplan.
.PHONY: check-floorplan-top
check-floorplan-top: $(TOP)/2_1_floorplan.def
	$(PYTHON) scripts/check_floorplan.py --level top --def $< --settings flow/top/settings.tcl --limits signoff/allier_top.limits.toml \
		--lef $(TECH_LEF) --lef $(SC_LEF) $(foreach lef,$(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(TOP_TILE_LEF),--lef $(lef))

# TILE SIGN-OFF
# The own checks run first, then the whole sign-off in both modes.
.PHONY: signoff-tile check-final-tile
signoff-tile: route-tile views-tile check-final-tile check-scan-tile
	status=0; \
	signoff run signoff/allier_tile.toml --out build/signoff/allier_tile || status=1; \
	signoff run signoff/allier_tile_150.toml --out build/signoff/allier_tile_150 || status=1; \
	exit $$status

check-final-tile: $(TILE)/6_final.def $(TILE)/2_3_pdn.def $(TILE)/6_final.gds $(TILE)/3_place_spares.csv
	$(PYTHON) scripts/check_floorplan.py --level tile --final --def $(TILE)/6_final.def --floorplan-def $(TILE)/2_3_pdn.def \
		--settings flow/tile/settings.tcl --limits signoff/allier_tile.limits.toml --lef $(TECH_LEF) --lef $(SC_LEF) \
		--spares $(TILE)/3_place_spares.csv
	$(KLAYOUT_PYTHON) scripts/check_port_diodes.py --def $(TILE)/6_final.def --gds $(TILE)/6_final.gds --lef $(SC_LEF)

# TILE OWN CHECKS
# A pattern shifted through each scan chain of the routed netlist, with cell models from
# Liberty. The spare flops are on no chain, so the flops that the spare list names are left
# out of the count. SCAN_NETLIST, SCAN_SPARES and SCAN_DIR let it run on another netlist.
SCAN_NETLIST ?= $(TILE)/6_final.v
SCAN_SPARES ?= $(TILE)/3_place_spares.csv
SCAN_DIR ?= $(TILE)/scan_shift
.PHONY: check-scan-tile
check-scan-tile: $(SCAN_DIR)/scan_shift.log

$(SCAN_DIR)/scan_shift.log: $(SCAN_NETLIST) $(SCAN_SPARES) scripts/scan_flops.py scripts/cell_models.py scripts/scan_shift_tb.sv \
		$(TILE_MODELS)
	mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --liberty $(TYP_LIB_FILES) --netlist $< --own $(TILE_MODELS) --out $(@D)/cells.v
	flops=$$($(PYTHON) scripts/scan_flops.py --netlist $< --spares $(SCAN_SPARES)); \
		$(call simulate,scan_shift_tb,$(@D)/cells.v $(TILE_MODELS) $< scripts/scan_shift_tb.sv,+flops=$$flops,$@.tmp) \
		|| { tail -20 $@.tmp; exit 1; }
	grep "^scan shift\|^SCAN SHIFT PASS" $@.tmp
	grep -q "^SCAN SHIFT PASS" $@.tmp
	mv $@.tmp $@

# TOP LEVEL
# flow/top/top.mk sets TOP_SYNTH_NETLIST and TOP_PLACED_DEF and the rules that build them.
.PHONY: sim synth-top place-top
synth-top: $(TOP_SYNTH_NETLIST)
	$(if $(TOP_SYNTH_NETLIST),,@echo "synth-top: flow/top/top.mk sets no TOP_SYNTH_NETLIST" >&2; exit 1)

place-top: $(TOP_PLACED_DEF)
	$(if $(TOP_PLACED_DEF),,@echo "place-top: flow/top/top.mk sets no TOP_PLACED_DEF" >&2; exit 1)

# FOUR-STATE CHECK
# No control output of the top is unknown once both resets have acted. It is one of the own
# checks of make signoff, and runs each time. XCHECK_RTL and XCHECK_DIR let it run on a copy.
XCHECK_RTL ?= rtl
XCHECK_DIR ?= build/xcheck
XCHECK_FILES = $(patsubst rtl/%,$(XCHECK_RTL)/%,$(call design_files,designs/allier_top.json))
.PHONY: xcheck fault-xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	$(call simulate_rtl,allier_xcheck_tb,$(XCHECK_FILES) $(TOP_MODELS) tb/allier_xcheck_tb.sv,$(XCHECK_DIR)/xcheck.log.tmp) \
		|| { tail -5 $(XCHECK_DIR)/xcheck.log.tmp; exit 1; }
	grep "checks, .* errors\|^XCHECK\|unknown" $(XCHECK_DIR)/xcheck.log.tmp
	grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log.tmp
	mv $(XCHECK_DIR)/xcheck.log.tmp $(XCHECK_DIR)/xcheck.log

# A copy of the RTL whose AXI4-Lite slave leaves bvalid out of its reset must fail the check.
fault-xcheck:
	rm -rf build/xcheck_fault
	mkdir -p build/xcheck_fault
	cp -r rtl build/xcheck_fault/rtl
	sed -i '0,/^      bvalid <= 1.b0;$$/{//d}' build/xcheck_fault/rtl/allier_axil_slave.sv
	[ $$(diff rtl/allier_axil_slave.sv build/xcheck_fault/rtl/allier_axil_slave.sv | grep -c "^<") -eq 1 ]
	if $(MAKE) --no-print-directory xcheck XCHECK_RTL=build/xcheck_fault/rtl XCHECK_DIR=build/xcheck_fault; then \
		echo "fault-xcheck: the faulty copy passed"; exit 1; \
	else echo "fault-xcheck: the faulty copy failed, as it must"; fi

# PROTOCOL MODELS
# Run outside CI: each model takes up to five minutes.
.PHONY: model
model:
	sh murphi/run.sh

# BENCHES
sim: bench-tile bench-top

# CONTINUOUS INTEGRATION
# Every step runs, so that one failure does not hide the others, and ci fails if any did.
CI_STEPS := bench-tile bench-top place-tile equiv-tile check-tile-synth-area fault-tile-synth-area tile-proof tile-proof-faults fault-tile-scan-gate early-tile early-top \
	check-floorplan check-final-tile check-scan-tile check-floorplan-top check-abstract-floorplan check-pins-top fault-pins-top \
	fault-handoff-verdict xcheck fault-xcheck fault-reset-arcs bench-monitors bench-saturation flag-mutants proofs port-compare proof-faults proofs-1.7 proof-faults-1.7
.PHONY: ci bench-tile bench-top early-top
ci:
	@failed=""; passed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	[ -z "$$failed" ] || echo "failed steps:$$failed"; \
	echo "ci: $$passed passed, $$(( $(words $(CI_STEPS)) - passed )) failed"; \
	[ -z "$$failed" ]

# The bank and scheduler monitors bind inside the design, which sign-off's bench does not
# allow, so they run here on the RTL, every run of the bench with +monitors.
TOP_BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/allier_top.json"))["bench"]["plusargs"]))')
.PHONY: bench-monitors
bench-monitors: $(call design_files,designs/allier_top.json) $(TOP_MODELS) tb/allier_tb.sv tb/allier_monitors.sv
	mkdir -p build/bench_monitors
	failed=""; for run in $(TOP_BENCH_RUNS); do \
		name=$${run#+test=}; \
		$(call simulate_bench,allier_tb,$(call design_files,designs/allier_top.json) $(TOP_MODELS) tb/allier_tb.sv \
			tb/allier_monitors.sv $$run +period_ns=7.3 +monitors,build/bench_monitors/$$name.log) || true; \
		if grep -q "^BENCH PASS" build/bench_monitors/$$name.log; then echo "$$name: pass"; \
		else echo "$$name: FAIL"; grep -m1 "^ERROR" build/bench_monitors/$$name.log || true; \
			tail -5 build/bench_monitors/$$name.log; failed="$$failed $$name"; fi; \
		grep -h "^bank monitors\|^scheduler monitor" build/bench_monitors/$$name.log || true; \
	done; [ -z "$$failed" ] || { echo "bench-monitors failed:$$failed"; exit 1; }

# SATURATION RUN
# Two climbs to 0xFFFF need about 660,000 clk cycles, which is too long for the runs that
# sign-off repeats on netlists and mutants, so this run is kept out of the design's plusargs.
# Only a saturated count can set STATUS.det_overflow, so every case of the flag runs here.
# SATURATION_RTL and SATURATION_DIR let it run on a copy of rtl/.
SATURATION_RTL ?= rtl
SATURATION_DIR ?= build/bench_saturation
SATURATION_FILES = $(patsubst rtl/%,$(SATURATION_RTL)/%,$(call design_files,designs/allier_top.json))
.PHONY: bench-saturation
bench-saturation: $(SATURATION_FILES) $(TOP_MODELS) tb/allier_tb.sv
	mkdir -p $(SATURATION_DIR)
	$(call simulate_bench,allier_tb,$(SATURATION_FILES) $(TOP_MODELS) tb/allier_tb.sv \
		+test=saturation +period_ns=7.3,$(SATURATION_DIR)/saturation.log) || true
	grep -h "saturation:\|overflow\|^checks" $(SATURATION_DIR)/saturation.log || true
	grep -q "^BENCH PASS" $(SATURATION_DIR)/saturation.log || { tail -20 $(SATURATION_DIR)/saturation.log; exit 1; }

# MUTANTS OF THE FLAG
# scripts/flag_mutants.py draws every mutant of the lines of rtl/allier_regs.sv that name
# det_overflow or sit in the block that assigns it, each a copy of rtl/ with one edit, beside an
# unmutated copy in base. Each runs the saturation run. The simulator takes about two threads a
# run, so two runs go at a time. The target fails if the unmutated run fails or any mutant
# survives.
FLAG_MUTANTS := build/flag_mutants
FLAG_MUTANT_NAMES = $(shell cat $(FLAG_MUTANTS)/names.txt 2>/dev/null)
TOP_RTL_FILES := $(call design_files,designs/allier_top.json)

.PHONY: flag-mutants flag-mutant-runs
flag-mutants: $(TOP_RTL_FILES) $(TOP_MODELS) tb/allier_tb.sv scripts/flag_mutants.py
	rm -rf $(FLAG_MUTANTS)
	$(PYTHON) scripts/flag_mutants.py draw --rtl rtl --out $(FLAG_MUTANTS)
	$(MAKE) --no-print-directory -j2 flag-mutant-runs
	$(PYTHON) scripts/flag_mutants.py judge --out $(FLAG_MUTANTS)

flag-mutant-runs: $(patsubst %,$(FLAG_MUTANTS)/%/saturation.log,$(FLAG_MUTANT_NAMES))

$(FLAG_MUTANTS)/%/saturation.log:
	$(call simulate_bench_capped,allier_tb,$(patsubst rtl/%,$(@D)/rtl/%,$(TOP_RTL_FILES)) $(TOP_MODELS) tb/allier_tb.sv \
		+test=saturation +period_ns=7.3,$@.tmp,1) || true
	mv $@.tmp $@

bench-tile:
	signoff run signoff/allier_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/allier_tile.ci

bench-top:
	test -f signoff/allier_top.toml
	signoff run signoff/allier_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/allier_top.ci

early-top: synth-top
	status=0; \
	signoff run signoff/allier_top.toml --early $(TOP_SYNTH_NETLIST) --out build/signoff/allier_top.early || status=1; \
	signoff run signoff/allier_top_150.toml --early $(TOP_SYNTH_NETLIST) --out build/signoff/allier_top_150.early || status=1; \
	exit $$status

# SIGN-OFF
# Both levels from a clean checkout to GDS and views, then the command on each. The tile goes
# first, because the top's check of levels reads the tile's passed run. The own checks read the
# sign-off run, so they come after it, and run even when it fails.
.PHONY: signoff signoff-top
signoff: signoff-tile
	$(MAKE) --no-print-directory signoff-top

signoff-top: route-top views-top
	status=0; \
	signoff run signoff/allier_top.toml --out build/signoff/allier_top || status=$$?; \
	signoff run signoff/allier_top_150.toml --out build/signoff/allier_top_150 || status=$$?; \
	echo $$status > $(TOP)/signoff.status
	$(MAKE) --no-print-directory own-checks
	exit "$$(cat $(TOP)/signoff.status)"
