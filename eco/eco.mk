# ECO 1: THE DETECTIONS REGISTER (RELEASE 1.1)
# rtl/ and tb/ stay as released. The ECO's one patch, eco/detections.patch, is applied to a
# copy of the released sources under build/eco/src, which designs/allier_top_eco1.json names.
# The routed top of release 1.0 (build/top) is then edited by scripted stages that start after
# its final stage; nothing of the release flow is changed.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/detections.patch
ECO_SOURCES := $(shell find rtl tb tests model -type f -not -path '*/__pycache__/*') doc/spec.rst
ECO_DESIGN := designs/allier_top_eco1.json
ECO_CONFIG := signoff/allier_top_eco1.toml
ECO_RTL = $(call design_files,$(ECO_DESIGN))

include eco/bench.mk

.PHONY: eco-src eco-bench
eco-src: $(ECO_SRC)/.applied

# The copy is made afresh whenever the patch or a released source changes.
$(ECO_SRC)/.applied: $(ECO_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/doc
	cp -r rtl tb tests model $(ECO_SRC)/
	cp doc/spec.rst $(ECO_SRC)/doc/
	patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO)/patch.log 2>&1 \
		|| { cat $(ECO)/patch.log; exit 1; }
	! grep -q -i "fuzz\|offset\|reject" $(ECO)/patch.log || { cat $(ECO)/patch.log; echo "eco-src: the patch does not apply exactly" >&2; exit 1; }
	cat $(ECO)/patch.log
	touch $@

# Bench, coverage and mutants of the patched RTL under the ECO's configuration.
eco-bench: $(ECO_SRC)/.applied
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/allier_top_eco1.ci

# SYNTHESIS
# The patched copy with the release's synthesis settings. Its netlist is sign-off's
# synthesized netlist for the ECO and the reference for the equivalence of the new logic.
$(ECO)/synth.v: $(ECO_SRC)/.applied $(TOP_SDC) tools/synth.tcl $(ECO_DESIGN) $(wildcard $(TOP_TILE_SLOW_LIB))
	mkdir -p $(ECO)/synth
	$(call synthesize,allier_top,$(ECO_RTL),$(TOP_SDC),$(ECO)/synth,"macro_libs=$(TOP_MACRO_LIBS)" \
		"macro_lefs=$(TOP_MACRO_LEFS)" blackboxes=allier_tile "resets=rst_n cfg_rst_n" clock_gate=sg13g2_slgcp_1)
	grep FLOW-040 $(ECO)/synth/synth.log
	cp $(ECO)/synth/allier_top.v $@

# LAYOUT
# Stages after the release's final one, on a copy of its routed database. The release's
# nets keep the parasitics of its own extraction while the new logic is repaired.
ECO_TOP := $(ECO)/top
ECO_ENV = $(TOP_ENV) RCX_RULES=$(RCX_RULES) ECO_RESULTS=$(ECO_TOP) RELEASE_DB=$(TOP)/6_final.odb \
	RELEASE_SPEF_SLOW=$(TOP_VIEWS)/allier_top_slow_1p08V_125C.spef RELEASE_SPEF_FAST=$(TOP_VIEWS)/allier_top_fast_1p32V_m40C.spef
ECO_FLOW := $(TOP_FLOW) eco/patch.tcl

$(ECO_TOP)/eco_1_patch.odb: $(TOP)/6_final.odb $(TOP_VIEWS)/allier_top_slow_1p08V_125C.spef \
		$(TOP_VIEWS)/allier_top_fast_1p32V_m40C.spef eco/patch.tcl $(TOP_FLOW)
	mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	$(call route,$(ECO_ENV),eco/patch.tcl,$(ECO_TOP)/logs/eco_1_patch.log)
	grep "^eco:" $(ECO_TOP)/logs/eco_1_patch.log

ECO_STAGE_ENV = $(ECO_ENV) REPORTS_DIR=$(ECO_TOP)/reports

$(ECO_TOP)/eco_2_route.odb: $(ECO_TOP)/eco_1_patch.odb eco/route.tcl $(TOP_FLOW)
	$(call route,$(ECO_STAGE_ENV),eco/route.tcl,$(ECO_TOP)/logs/eco_2_route.log)

$(ECO_TOP)/eco_3_timing.odb: $(ECO_TOP)/eco_2_route.odb eco/timing.tcl $(TOP_FLOW)
	$(call route,$(ECO_STAGE_ENV),eco/timing.tcl,$(ECO_TOP)/logs/eco_3_timing.log)
	grep -E "^eco|^worst slack" $(ECO_TOP)/logs/eco_3_timing.log

$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final_equiv.v &: $(ECO_TOP)/eco_3_timing.odb eco/final.tcl \
		flow/top/channels.tcl flow/top/clock_report.tcl $(TOP_FLOW)
	$(call route,$(ECO_STAGE_ENV),eco/final.tcl,$(ECO_TOP)/logs/6_final.log)
	grep -E "^eco|^clock |^channels|^worst slack|^tns" $(ECO_TOP)/logs/6_final.log

# The tiles and SRAMs come in whole from their own GDS, as in the release.
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def flow/top/gds.py $(TOP_TILE_VIEWS)/allier_tile.gds
	$(KLAYOUT_PYTHON) flow/top/gds.py --def $< --top allier_top --tech $(PLATFORM_DIR)/sg13g2.lyt \
		--map $(PLATFORM_DIR)/sg13g2.map --lef $(TECH_LEF) --lef $(SC_LEF) $(foreach lef,$(TOP_MACRO_LEFS),--lef $(abspath $(lef))) \
		--cells $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
		$(foreach sram,$(TOP_SRAMS),--macro $(sram)=$(SRAM_DIR)/gds/$(sram).gds) \
		--macro allier_tile=$(abspath $(TOP_TILE_VIEWS)/allier_tile.gds) --out $@ > $(ECO_TOP)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(ECO_TOP)/logs/6_gds.log; exit 1; }
	tail -1 $(ECO_TOP)/logs/6_gds.log

.PHONY: route-eco views-eco eco-equiv
route-eco: $(ECO_TOP)/6_final.gds

# VIEWS
# As for the release: one session a corner, from the functional constraints less their
# set_driving_cell lines.
ECO_VIEWS := $(ECO_TOP)/views
ECO_VIEW_FILES := $(ECO_VIEWS)/allier_top.lef $(ECO_VIEWS)/allier_top.v $(ECO_VIEWS)/allier_top.gds \
	$(foreach corner,$(TOP_CORNERS),$(ECO_VIEWS)/allier_top_$(corner).lib $(ECO_VIEWS)/allier_top_$(corner).spef)
views-eco: $(ECO_VIEW_FILES)

$(ECO_VIEWS)/allier_top_views.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ECO_VIEWS)/allier_top_%.lib $(ECO_VIEWS)/allier_top_%.spef &: $(ECO_TOP)/6_final.def $(ECO_VIEWS)/allier_top_views.sdc \
		flow/top/views.tcl flow/top/settings.tcl $(TOP_TILE_VIEW_LIBS)
	$(call route,$(TOP_ENV) RESULTS_DIR=$(ECO_TOP) SDC_FILE=$(ECO_VIEWS)/allier_top_views.sdc VIEWS_DIR=$(ECO_VIEWS) \
		TILE_VIEWS=$(TOP_TILE_VIEWS) RCX_RULES=$(RCX_RULES) VIEW_CORNER=$* VIEW_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$*.lib,\
		flow/top/views.tcl,$(ECO_TOP)/logs/views_$*.log)
	grep -A4 "^corner" $(ECO_TOP)/logs/views_$*.log

# The ECO keeps the outline, pins and grid, so its abstract must equal the release's.
$(ECO_VIEWS)/allier_top.lef: $(ECO_TOP)/6_final.def flow/top/abstract.tcl flow/top/settings.tcl $(TOP_VIEWS)/allier_top.lef
	mkdir -p $(@D)
	$(call route,$(TOP_ENV) RESULTS_DIR=$(ECO_TOP) VIEWS_DIR=$(ECO_VIEWS),flow/top/abstract.tcl,$(ECO_TOP)/logs/abstract.log)
	cmp $@ $(TOP_VIEWS)/allier_top.lef || { echo "views-eco: the abstract differs from release 1.0's" >&2; rm -f $@; exit 1; }

$(ECO_VIEWS)/allier_top.v: $(ECO_TOP)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/allier_top.gds: $(ECO_TOP)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# EQUIVALENCE
# The routed ECO netlist against the patched RTL in functional mode, with the synthesized
# netlist's stages as hints. Tiles are black boxes, proved at their own level.
eco-equiv: $(ECO_TOP)/equivalence/report.json
$(ECO_TOP)/equivalence/report.json: $(ECO_TOP)/6_final_equiv.v $(ECO)/synth.v $(ECO_SRC)/.applied
	$(call equivalence,allier_top,$(ECO_RTL),$(ECO_TOP)/6_final_equiv.v,$(ECO)/synth/stages,$(ECO_TOP)/equivalence,scan_out,\
		{scan_en: 0},clk cfg_clk,$(filter-out $(TOP_TILE_SLOW_LIB),$(TOP_MACRO_LIBS)) $(TOP_TILE_SLOW_LIB),allier_tile)

# FOUR-STATE CHECK ON THE PATCHED RTL
$(ECO)/xcheck/xcheck.log: $(ECO_SRC)/.applied $(TOP_MODELS)
	mkdir -p $(@D)
	$(call simulate_rtl,allier_xcheck_tb,$(ECO_RTL) $(TOP_MODELS) $(ECO_SRC)/tb/allier_xcheck_tb.sv,$@.tmp) \
		|| { tail -5 $@.tmp; exit 1; }
	grep -q "^XCHECK PASS" $@.tmp
	mv $@.tmp $@

# SIGN-OFF OF THE ECO
# The command on the ECO's configuration, then the own checks on the ECO's layout with the
# release's tile, and the four-state check of the patched RTL.
ECO_SIGNOFF := build/signoff/allier_top_eco1
ECO_CHECKS := CHECK_OUT=build/checks_eco CHECK_TOP_DEF=$(ECO_TOP)/6_final.def CHECK_TOP_GDS=$(ECO_TOP)/6_final.gds \
	CHECK_TOP_NETLIST=$(ECO_TOP)/6_final.v CHECK_TOP_VIEWS=$(ECO_VIEWS) CHECK_TOP_SIGNOFF=$(ECO_SIGNOFF)
.PHONY: signoff-eco own-checks-eco
signoff-eco: route-eco views-eco eco-equiv eco-saturation
	status=0; signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF) || status=$$?; echo $$status > $(ECO_TOP)/signoff.status
	$(MAKE) --no-print-directory own-checks-eco
	exit "$$(cat $(ECO_TOP)/signoff.status)"

own-checks-eco:
	status=0; \
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS) || status=1; \
	echo "== xcheck of the patched RTL"; \
	$(MAKE) --no-print-directory $(ECO)/xcheck/xcheck.log || status=1; \
	exit $$status

# HAND-OFF
# The views of release 1.1: the release's tile and the ECO's top, whose abstract was compared
# equal to the release's when it was written, with a manifest naming the ECO's sign-off run.
.PHONY: handoff-eco
handoff-eco: $(ECO_VIEWS)/allier_top.lef
	$(MAKE) --no-print-directory handoff HANDOFF=build/handoff_eco HANDOFF_WORK=build/handoff_eco_work \
		HANDOFF_TOP=$(ECO_TOP) HANDOFF_TOP_VIEWS=$(ECO_VIEWS) HANDOFF_TOP_SIGNOFF=$(ECO_SIGNOFF) HANDOFF_TOP_RUN=allier_top_eco1

# PICTURE
# The west side of the ECO'd top with the new cells highlighted; doc/pictures holds a copy.
$(ECO_TOP)/eco_cells.png: $(ECO_TOP)/6_final.def eco/picture.tcl
	env $(TOP_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=0.8 \
		$(OPENROAD) -gui -no_splash eco/picture.tcl > $(ECO_TOP)/logs/picture.log 2>&1 || { tail -20 $(ECO_TOP)/logs/picture.log; exit 1; }
	grep "^eco picture" $(ECO_TOP)/logs/picture.log
