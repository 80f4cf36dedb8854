# RELEASE 1.5: STATUS.det_overflow AS A METAL-ONLY ECO
# rtl/ and tb/ stay as released in 1.4. The one patch, eco/det_overflow.patch, is applied to a
# copy of the released sources under build/eco/src, which designs/allier_top_eco.json names.
ECO := build/eco
ECO_SRC ?= $(ECO)/src
ECO_PATCH := eco/det_overflow.patch
ECO_SOURCES := $(shell find rtl tb tests model -type f -not -path '*/__pycache__/*') doc/spec.rst
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(call design_files,designs/allier_top.json))

.PHONY: eco-src eco-saturation
eco-src: $(ECO)/src/.applied

# The copy is made afresh whenever the patch or a released source changes.
$(ECO)/src/.applied: $(ECO_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src/doc
	cp -r rtl tb tests model $(ECO)/src/
	cp doc/spec.rst $(ECO)/src/doc/
	patch -p1 --forward --no-backup-if-mismatch -d $(ECO)/src < $(ECO_PATCH) > $(ECO)/patch.log 2>&1 \
		|| { cat $(ECO)/patch.log; exit 1; }
	! grep -q -i "fuzz\|offset\|reject" $(ECO)/patch.log || { cat $(ECO)/patch.log; echo "eco-src: the patch does not apply exactly" >&2; exit 1; }
	cat $(ECO)/patch.log
	touch $@

# PATCHED SATURATION RUN
# Only a saturated count can set the flag, so every flag case runs here. ECO_SRC may name
# another copy of the sources, and ECO_BENCH its own folder.
ECO_BENCH ?= $(ECO)/bench
eco-saturation: $(if $(filter $(ECO)/src,$(ECO_SRC)),$(ECO)/src/.applied)
	mkdir -p $(ECO_BENCH)
	$(call simulate_bench,allier_tb,$(ECO_RTL) $(TOP_MODELS) $(ECO_SRC)/tb/allier_tb.sv \
		+test=saturation +period_ns=7.3,$(ECO_BENCH)/saturation.log) || true
	grep -h "saturation:\|overflow\|^checks" $(ECO_BENCH)/saturation.log || true
	grep -q "^BENCH PASS" $(ECO_BENCH)/saturation.log || { tail -20 $(ECO_BENCH)/saturation.log; exit 1; }

# PRE-EDIT RECORD
# Read on release 1.4's routed top with its sign-off parasitics, before any stage edits a
# database: the clusters near the flag, the new wires, the leaves and the chain that the flag
# joins, the touched nets, and the read term's estimated delay.
ECO_RELEASE_SIGNOFF ?= build/signoff/allier_top
ECO_PRE := $(ECO)/pre_edit
.PHONY: eco-pre-edit
eco-pre-edit: $(ECO_PRE)/report.txt
$(ECO_PRE)/report.txt: $(TOP)/6_final.odb eco/pre_edit.tcl eco/det_overflow.tcl $(ECO_RELEASE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	mkdir -p $(@D)
	$(call route,$(TOP_ENV) ECO_START=$(TOP)/6_final.odb ECO_PRE_REPORT=$@.tmp ECO_PRE_PATHS=$(@D)/paths.rpt \
		ECO_SPEF_SLOW=$(ECO_RELEASE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		ECO_SPEF_FAST=$(ECO_RELEASE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef,eco/pre_edit.tcl,$(@D)/pre_edit.log)
	mv $@.tmp $@
	cat $@

# MUTANTS OF THE CHANGED LOGIC
# eco/mutants.py draws every mutant of the lines that the patch adds or changes in
# allier_regs.sv (operands inverted and stuck, set and clear swapped, lost reset, read bit
# stuck), each a copy of the patched sources with one edit in build/eco/mutants/NAME, beside
# the unmutated copy in build/eco/mutants/base. Each runs the patched saturation run, at most
# 4 at once. The target fails if the unmutated run fails or any mutant survives; the table is
# build/eco/mutants/mutants.csv.
ECO_MUTANTS := $(ECO)/mutants
ECO_MUTANT_NAMES = $(shell cat $(ECO_MUTANTS)/names.txt 2>/dev/null)

.PHONY: eco-mutants eco-mutant-runs
eco-mutants: $(ECO)/src/.applied eco/mutants.py
	rm -rf $(ECO_MUTANTS)
	$(PYTHON) eco/mutants.py draw --src $(ECO)/src --patch $(ECO_PATCH) --out $(ECO_MUTANTS)
	$(MAKE) --no-print-directory -j4 eco-mutant-runs
	$(PYTHON) eco/mutants.py judge --out $(ECO_MUTANTS)

eco-mutant-runs: $(patsubst %,$(ECO_MUTANTS)/%/saturation.log,$(ECO_MUTANT_NAMES))

$(ECO_MUTANTS)/%/saturation.log:
	$(call simulate_bench,allier_tb,$(patsubst rtl/%,$(@D)/rtl/%,$(call design_files,designs/allier_top.json)) \
		$(TOP_MODELS) $(@D)/tb/allier_tb.sv +test=saturation +period_ns=7.3,$@.tmp) || true
	mv $@.tmp $@

# LAYOUT
# Stages after release 1.4's final one, on a copy of its routed database.
ECO_TOP := $(ECO)/top
ECO_ENV = $(TOP_ENV) RCX_RULES=$(RCX_RULES) ECO_RESULTS=$(ECO_TOP) REPORTS_DIR=$(ECO_TOP)/reports

$(ECO_TOP)/eco_1_connect.def $(ECO_TOP)/eco_1_connect.tcl $(ECO_TOP)/eco_1_nets.txt $(ECO_TOP)/6_final_used_spares.csv &: \
		$(TOP)/6_final.odb eco/connect.tcl eco/det_overflow.tcl flow/top/open.tcl
	mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	$(call route,$(ECO_ENV) ECO_START=$(TOP)/6_final.odb,eco/connect.tcl,$(ECO_TOP)/logs/eco_1_connect.log)
	grep "^eco:" $(ECO_TOP)/logs/eco_1_connect.log

$(ECO_TOP)/eco_2_route.def: $(ECO_TOP)/eco_1_connect.def $(ECO_TOP)/eco_1_connect.tcl eco/route.tcl flow/top/open.tcl
	$(call route,$(ECO_ENV) ECO_CONNECT_DEF=$<,eco/route.tcl,$(ECO_TOP)/logs/eco_2_route.log)
	grep "^eco:" $(ECO_TOP)/logs/eco_2_route.log

$(ECO_TOP)/eco_2_spliced.def: $(ECO_TOP)/eco_2_route.def $(ECO_TOP)/eco_1_connect.def $(ECO_TOP)/eco_1_nets.txt eco/splice.py
	$(PYTHON) eco/splice.py --start $(ECO_TOP)/eco_1_connect.def --routed $(ECO_TOP)/eco_2_route.def \
		--nets $(ECO_TOP)/eco_1_nets.txt --out $@

$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef &: $(ECO_TOP)/eco_2_spliced.def \
		eco/final.tcl eco/det_overflow.tcl flow/fill_region.tcl flow/top/fill_rules.json flow/top/open.tcl
	$(call route,$(ECO_ENV) ECO_SPLICED_DEF=$<,eco/final.tcl,$(ECO_TOP)/logs/eco_3_final.log)
	grep -E "^eco|^refill|^fill check|^worst slack|^tns" $(ECO_TOP)/logs/eco_3_final.log

# The tiles and SRAMs come in whole from their own GDS, as in the release.
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def flow/top/gds.py flow/frontend_fill.py $(TOP_TILE_VIEWS)/allier_tile.gds
	$(KLAYOUT_PYTHON) flow/top/gds.py --def $< --top allier_top --tech $(PLATFORM_DIR)/sg13g2.lyt \
		--map $(PLATFORM_DIR)/sg13g2.map --lef $(TECH_LEF) --lef $(SC_LEF) $(foreach lef,$(TOP_MACRO_LEFS),--lef $(abspath $(lef))) \
		--cells $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
		$(foreach sram,$(TOP_SRAMS),--macro $(sram)=$(SRAM_DIR)/gds/$(sram).gds) \
		--macro allier_tile=$(abspath $(TOP_TILE_VIEWS)/allier_tile.gds) --out $@ > $(ECO_TOP)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(ECO_TOP)/logs/6_gds.log; exit 1; }
	tail -1 $(ECO_TOP)/logs/6_gds.log

.PHONY: route-eco views-eco eco-equiv
route-eco: $(ECO_TOP)/6_final.gds $(ECO_TOP)/6_final_used_spares.csv

# SYNTHESIS
# The patched copy with release 1.4's settings: sign-off's synthesized netlist for the ECO.
$(ECO)/synth.v: $(ECO)/src/.applied $(TOP_SDC) tools/synth.tcl designs/allier_top_eco.json $(wildcard $(TOP_TILE_SLOW_LIB))
	mkdir -p $(ECO)/synth
	$(call synthesize,allier_top,$(ECO_RTL),$(TOP_SDC),$(ECO)/synth,"macro_libs=$(TOP_MACRO_LIBS)" \
		"macro_lefs=$(TOP_MACRO_LEFS)" blackboxes=allier_tile "resets=rst_n cfg_rst_n" clock_gate=sg13g2_slgcp_1)
	grep FLOW-040 $(ECO)/synth/synth.log
	cp $(ECO)/synth/allier_top.v $@

# VIEWS
# As for release 1.4: one session a corner, from the functional constraints less their
# set_driving_cell lines. Outline, pins and grid are kept, so the abstract must equal 1.4's.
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

$(ECO_VIEWS)/allier_top.lef: $(ECO_TOP)/6_final.def flow/top/abstract.tcl flow/top/settings.tcl $(TOP_VIEWS)/allier_top.lef
	mkdir -p $(@D)
	$(call route,$(TOP_ENV) RESULTS_DIR=$(ECO_TOP) VIEWS_DIR=$(ECO_VIEWS),flow/top/abstract.tcl,$(ECO_TOP)/logs/abstract.log)
	cmp $@ $(TOP_VIEWS)/allier_top.lef || { echo "views-eco: the abstract differs from release 1.4's" >&2; rm -f $@; exit 1; }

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
$(ECO_TOP)/6_final_equiv.v: $(ECO_TOP)/6_final.odb eco/equiv_netlist.tcl
	$(call route,ECO_FINAL_ODB=$< ECO_EQUIV_NETLIST=$@,eco/equiv_netlist.tcl,$(ECO_TOP)/logs/equiv_netlist.log)

$(ECO_TOP)/equivalence/report.json: $(ECO_TOP)/6_final_equiv.v $(ECO)/synth.v $(ECO)/src/.applied
	$(call equivalence,allier_top,$(ECO_RTL),$(ECO_TOP)/6_final_equiv.v,$(ECO)/synth/stages,$(ECO_TOP)/equivalence,scan_out,\
		{scan_en: 0},clk cfg_clk,$(filter-out $(TOP_TILE_SLOW_LIB),$(TOP_MACRO_LIBS)) $(TOP_TILE_SLOW_LIB),allier_tile)

# FOUR-STATE CHECK OF THE PATCHED RTL
.PHONY: eco-xcheck
eco-xcheck: $(ECO)/xcheck/xcheck.log
$(ECO)/xcheck/xcheck.log: $(ECO)/src/.applied $(TOP_MODELS)
	mkdir -p $(@D)
	$(call simulate_rtl,allier_xcheck_tb,$(ECO_RTL) $(TOP_MODELS) $(ECO)/src/tb/allier_xcheck_tb.sv,$@.tmp) \
		|| { tail -5 $@.tmp; exit 1; }
	grep -q "^XCHECK PASS" $@.tmp
	mv $@.tmp $@

# SIGN-OFF
# The command on the ECO's configuration, then the own checks on the ECO'd top with release
# 1.4's tile and both spare lists, and the four-state check of the patched RTL.
ECO_SIGNOFF := build/signoff/allier_top_eco
ECO_CHECKS := CHECK_OUT=build/checks_eco CHECK_TOP_DEF=$(ECO_TOP)/6_final.def CHECK_TOP_GDS=$(ECO_TOP)/6_final.gds \
	CHECK_TOP_NETLIST=$(ECO_TOP)/6_final.v CHECK_TOP_VIEWS=$(ECO_VIEWS) CHECK_TOP_SIGNOFF=$(ECO_SIGNOFF) \
	CHECK_TOP_USED_SPARES=$(ECO_TOP)/6_final_used_spares.csv
.PHONY: signoff-eco own-checks-eco
signoff-eco: route-eco views-eco $(ECO)/synth.v eco-equiv
	status=0; signoff run signoff/allier_top_eco.toml --out $(ECO_SIGNOFF) || status=$$?; echo $$status > $(ECO_TOP)/signoff.status
	$(MAKE) --no-print-directory own-checks-eco
	exit "$$(cat $(ECO_TOP)/signoff.status)"

own-checks-eco:
	status=0; \
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS) || status=1; \
	echo "== xcheck of the patched RTL"; \
	$(MAKE) --no-print-directory eco-xcheck || status=1; \
	echo "== masks against release 1.4"; \
	$(MAKE) --no-print-directory check-eco-masks || status=1; \
	exit $$status

# PICTURES
# The ECO'd top whole, and the used spares with the touched nets' new wires over the region.
.PHONY: pictures-eco
pictures-eco: $(ECO_TOP)/6_final.png $(ECO_TOP)/6_final_eco.png

$(ECO_TOP)/6_final.png: $(ECO_TOP)/6_final.def flow/top/picture.tcl
	env $(TOP_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_DIR=$(ECO_TOP) PICTURE_RESOLUTION=2.0 \
		$(OPENROAD) -no_splash -exit flow/top/picture.tcl > $(ECO_TOP)/logs/picture.log 2>&1 \
		|| { tail -20 $(ECO_TOP)/logs/picture.log; exit 1; }

$(ECO_TOP)/6_final_eco.png: $(ECO_TOP)/6_final.def $(ECO_TOP)/eco_1_connect.tcl eco/picture.tcl eco/det_overflow.tcl
	env $(TOP_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RECORD=$(ECO_TOP)/eco_1_connect.tcl \
		PICTURE_RESOLUTION=0.25 $(OPENROAD) -no_splash -exit eco/picture.tcl > $(ECO_TOP)/logs/picture_eco.log 2>&1 \
		|| { tail -20 $(ECO_TOP)/logs/picture_eco.log; exit 1; }
	grep "^eco picture" $(ECO_TOP)/logs/picture_eco.log

# HAND-OFF
# The views of release 1.5: release 1.4's tile and the ECO'd top, whose abstract equals 1.4's,
# with a manifest naming the ECO's sign-off run and a spare list that marks the used spares.
.PHONY: handoff-eco
handoff-eco: $(ECO_VIEWS)/allier_top.lef $(ECO_TOP)/6_final_used_spares.csv
	$(MAKE) --no-print-directory handoff HANDOFF=build/handoff_eco HANDOFF_WORK=build/handoff_eco_work \
		HANDOFF_TOP=$(ECO_TOP) HANDOFF_TOP_VIEWS=$(ECO_VIEWS) HANDOFF_TOP_SIGNOFF=$(ECO_SIGNOFF) HANDOFF_TOP_RUN=allier_top_eco \
		HANDOFF_TOP_USED_SPARES=$(ECO_TOP)/6_final_used_spares.csv

# MASKS
# Release 1.4's top against the ECO'd top, layer by layer: only Metal2 to Metal4 and the
# vias from Via1 to Via3 may change. The fault run plants a box on Metal5 in a copy.
ECO_MASK_ARGS = --top allier_top --map $(PLATFORM_DIR)/sg13g2.map --allow-layer Metal2 --allow-layer Metal3 \
	--allow-layer Metal4 --allow-cell 'VIA_Via1_*' --allow-cell 'VIA_Via2_*' --allow-cell 'VIA_Via3_*'
.PHONY: check-eco-masks fault-eco-masks
check-eco-masks: $(ECO_TOP)/masks.log
$(ECO_TOP)/masks.log: $(TOP)/6_final.gds $(ECO_TOP)/6_final.gds scripts/gds_layer_diff.py
	$(KLAYOUT_PYTHON) scripts/gds_layer_diff.py --before $(TOP)/6_final.gds --after $(ECO_TOP)/6_final.gds $(ECO_MASK_ARGS) \
		> $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

fault-eco-masks: $(TOP)/6_final.gds $(ECO_TOP)/6_final.gds scripts/gds_layer_diff.py scripts/plant_gds_shape.py
	mkdir -p build/faults/eco_masks
	$(KLAYOUT_PYTHON) scripts/plant_gds_shape.py --gds $(ECO_TOP)/6_final.gds --top allier_top --layer 67/0 \
		--out build/faults/eco_masks/planted.gds
	if $(KLAYOUT_PYTHON) scripts/gds_layer_diff.py --before $(TOP)/6_final.gds --after build/faults/eco_masks/planted.gds \
		$(ECO_MASK_ARGS) > build/faults/eco_masks/masks.log; then echo "$@: the planted Metal5 box passed" >&2; exit 1; fi
	grep "^problem: layer 67/0 Metal5 changed" build/faults/eco_masks/masks.log

# PLANTED USED LISTS
# The ECO'd top with a used list that leaves out one used gate must fail the spare check, and
# one that leaves out the flag's flop must fail the scan shift by one register.
.PHONY: fault-eco-spares fault-eco-scan
fault-eco-spares: $(ECO_TOP)/6_final_used_spares.csv
	mkdir -p build/faults/eco_spares
	grep -v '^spare_049_aoi21,' $< > build/faults/eco_spares/used_spares.csv
	if $(MAKE) --no-print-directory check-spares-top $(ECO_CHECKS) CHECK_OUT=build/faults/eco_spares \
		CHECK_TOP_USED_SPARES=build/faults/eco_spares/used_spares.csv; then \
		echo "$@: the spare check passed without spare_049_aoi21 in the used list" >&2; exit 1; fi
	grep "^problem: spare_049_aoi21" build/faults/eco_spares/spares_top.log.failed

fault-eco-scan: $(ECO_TOP)/6_final_used_spares.csv
	mkdir -p build/faults/eco_scan
	grep -v '^spare_053_flop0,' $< > build/faults/eco_scan/used_spares.csv
	if $(MAKE) --no-print-directory check-scan-top $(ECO_CHECKS) CHECK_OUT=build/faults/eco_scan \
		CHECK_TOP_USED_SPARES=build/faults/eco_scan/used_spares.csv; then \
		echo "$@: the scan shift passed without the flag's flop in the used list" >&2; exit 1; fi
	grep -o "the chains hold [0-9]* registers, the netlists [0-9]* scan flops" build/faults/eco_scan/scan_shift_top/scan_shift.log.tmp

# NET SEARCH
# The release nets that equal a term of the change, or its complement, on random words of the
# routed netlist (run 024). The count's bits lean to ones and half the addresses are decoded
# words, so that the rare terms occur.
ECO_REGS := \u_regs.
eco_q = q(r'$(ECO_REGS)$(1)')
ECO_STATE_DECODE = ($(call eco_q,state[0])&~$(call eco_q,state[1]))
ECO_ADDRESS_HIGH = $(foreach bit,3 4 5 6 7 8 9 10 11,&~$(call eco_q,access_address[$(bit)]))
ECO_STATUS = ($(call eco_q,access_address[0])&~$(call eco_q,access_address[1])&~$(call eco_q,access_address[2])$(ECO_ADDRESS_HIGH))
ECO_DETECTIONS = ($(call eco_q,access_address[0])&~$(call eco_q,access_address[1])&$(call eco_q,access_address[2])$(ECO_ADDRESS_HIGH))
ECO_FULL = ($(subst $(eval) ,&,$(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,$(call eco_q,detections[$(bit)]))))
.PHONY: eco-find-nets
eco-find-nets: $(TOP)/6_final.v eco/find_nets.py
	mkdir -p $(ECO_PRE)
	$(PYTHON) eco/find_nets.py --netlist $< --liberty $(TYP_LIB_FILES) --bias '\\u_regs\.detections\[\d+\]=0.96' \
		--bus '\u_regs.access_address=12=0,1,2,3,4,5,6,7,0x40,0x41,0x60,0x800,0x801' \
		--target "full=$(ECO_FULL)" --target "transfer=$(call eco_q,detection_transfer)" \
		--target "status=$(ECO_STATUS)" --target "detections_write=$(ECO_STATE_DECODE)&$(call eco_q,access_write)&$(ECO_DETECTIONS)" \
		--target "decode_read=$(ECO_STATE_DECODE)&~$(call eco_q,access_write)" \
		--target "decode_write=$(ECO_STATE_DECODE)&$(call eco_q,access_write)" > $(ECO_PRE)/find_nets.txt
	cat $(ECO_PRE)/find_nets.txt
