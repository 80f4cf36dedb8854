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
