# HAND-OFF
# Both levels' views, as the next level or an integrator reads them, with constraints that
# read alone, a check of each abstract and a manifest that names the sign-off run behind
# every file. This file is read before the Makefile sets TILE, so the tile's folders have
# variables of their own here, with the same defaults.
HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_TILE ?= build/tile
HANDOFF_TILE_VIEWS ?= $(TOP_TILE_VIEWS)
HANDOFF_TILE_SIGNOFF ?= build/signoff/allier_tile
HANDOFF_TOP_SIGNOFF ?= build/signoff/allier_top
HANDOFF_TOP_RUN ?= allier_top
HANDOFF_TOP ?= $(TOP)
HANDOFF_TOP_VIEWS ?= $(TOP_VIEWS)
HANDOFF_TOP_USED_SPARES ?=

# The re-laid top leaves the northeast quarter of its bounding box to the scaler partition.
# HANDOFF_NOTCH=outline judges a layout by its own outline instead, such as one with an
# older notch; none of the hand-off is then fit to deliver.
HANDOFF_NOTCH ?= quarter

HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func scan_shift
HANDOFF_SETUP_CORNER := slow_1p08V_125C
HANDOFF_HOLD_CORNER := fast_1p32V_m40C

HANDOFF_TILE_FILES := $(addprefix $(HANDOFF_TILE_VIEWS)/allier_tile,.lef .v .gds \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP_VIEWS)/allier_top,.lef .v .gds \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_SRAM_LEFS := $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

HANDOFF_VIEWS_allier_tile := $(HANDOFF_TILE_VIEWS)
HANDOFF_VIEWS_allier_top := $(HANDOFF_TOP_VIEWS)

# $(call handoff_libs_LEVEL,CORNER): the Liberty files that time the level's netlist. The kit
# characterises its SRAMs at -55 C for the fast corner.
handoff_libs_allier_tile = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib
handoff_libs_allier_top = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
	$(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_$(subst m40C,m55C,$(1)).lib) $(TOP_TILE_VIEWS)/allier_tile_$(1).lib

.PHONY: handoff check-abstract check-abstract-floorplan

# ASSEMBLY
# Sign-off read the merged GDS, so it is copied as the views hold it. Nothing is copied until
# every check below has passed. The manifest step writes each level's spare list (instance,
# cell, origin, orientation and cluster) from the final DEF that sign-off read, and fails on a
# layout without spares.
HANDOFF_CHECKS := $(HANDOFF_WORK)/abstract_allier_tile.log $(HANDOFF_WORK)/abstract_allier_top.log \
	$(foreach level,allier_tile allier_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)_$(mode)_sdc.log))
HANDOFF_MADE := $(foreach level,allier_tile allier_top,$(HANDOFF_WORK)/$(level)_supply.v \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)_$(mode).sdc))

handoff: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_MADE) $(HANDOFF_CHECKS) scripts/handoff_manifest.py
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/allier_tile $(HANDOFF)/allier_top
	cp $(HANDOFF_TILE_FILES) $(filter $(HANDOFF_WORK)/allier_tile_%,$(HANDOFF_MADE)) $(HANDOFF)/allier_tile/
	cp $(HANDOFF_TOP_FILES) $(filter $(HANDOFF_WORK)/allier_top_%,$(HANDOFF_MADE)) $(HANDOFF)/allier_top/
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --out $(HANDOFF)/manifest.tsv \
		--note "Abstract check of allier_top under the notch rule '$(HANDOFF_NOTCH)'; constraints checked by port slack against sign-off's." \
		--level allier_tile $(HANDOFF_TILE_SIGNOFF) $(HANDOFF_TILE)/6_final.def \
		--level allier_top $(HANDOFF_TOP_SIGNOFF) $(HANDOFF_TOP)/6_final.def --run-name allier_top=$(HANDOFF_TOP_RUN) \
		$(if $(HANDOFF_TOP_USED_SPARES),--used allier_top=$(HANDOFF_TOP_USED_SPARES)) \
		$(foreach level,allier_tile allier_top,$(foreach mode,$(HANDOFF_MODES),--source $(level)/$(level)_$(mode).sdc=constraints/$(level)_$(mode).sdc))

# SUPPLY NETLISTS
$(HANDOFF_WORK)/allier_tile_supply.v: $(HANDOFF_TILE)/6_final.def scripts/supply_netlist.tcl
	mkdir -p $(@D)
	$(call route,NETLIST_DEF=$< NETLIST_OUT=$@ NETLIST_LEFS=,scripts/supply_netlist.tcl,$(@:.v=.log))

$(HANDOFF_WORK)/allier_top_supply.v: $(HANDOFF_TOP)/6_final.def scripts/supply_netlist.tcl $(TOP_TILE_LEF)
	mkdir -p $(@D)
	$(call route,NETLIST_DEF=$< NETLIST_OUT=$@ "NETLIST_LEFS=$(HANDOFF_SRAM_LEFS) $(TOP_TILE_LEF)",scripts/supply_netlist.tcl,$(@:.v=.log))

# ABSTRACT CHECKS
# The notch must hold no obstruction, no pin and, in the merged GDS, no shape.
$(HANDOFF_WORK)/abstract_allier_tile.log: $(HANDOFF_TILE_VIEWS)/allier_tile.lef $(HANDOFF_TILE)/6_final.def \
		$(HANDOFF_TILE_VIEWS)/allier_tile.gds scripts/check_abstract.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/check_abstract.py --lef $< --macro allier_tile --notch none --def $(HANDOFF_TILE)/6_final.def \
		--gds $(HANDOFF_TILE_VIEWS)/allier_tile.gds > $@.tmp || { cat $@.tmp; exit 1; }
	cat $@.tmp
	mv $@.tmp $@

$(HANDOFF_WORK)/abstract_allier_top.log: $(HANDOFF_TOP_VIEWS)/allier_top.lef $(HANDOFF_TOP)/6_final.def \
		$(HANDOFF_TOP_VIEWS)/allier_top.gds scripts/check_abstract.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/check_abstract.py --lef $< --macro allier_top --notch $(HANDOFF_NOTCH) --def $(HANDOFF_TOP)/6_final.def \
		--gds $(HANDOFF_TOP_VIEWS)/allier_top.gds > $@.tmp || { cat $@.tmp; exit 1; }
	cat $@.tmp
	mv $@.tmp $@

check-abstract: $(HANDOFF_WORK)/abstract_allier_tile.log $(HANDOFF_WORK)/abstract_allier_top.log

# The same check on an abstract of the top's floorplan, with its pins and power grid, so that
# a notch that is blocked shows before the top is routed.
check-abstract-floorplan: $(TOP)/floorplan_abstract/allier_top.lef scripts/check_abstract.py
	$(PYTHON) scripts/check_abstract.py --lef $< --macro allier_top --notch $(HANDOFF_NOTCH) --def $(TOP)/2_3_pdn.def

$(TOP)/floorplan_abstract/allier_top.lef: $(TOP)/2_3_pdn.def flow/top/abstract.tcl flow/top/settings.tcl $(TOP_TILE_LEF)
	mkdir -p $(@D) $(TOP)/logs
	$(call route,$(TOP_ENV) VIEWS_DIR=$(@D) ABSTRACT_DEF=$<,flow/top/abstract.tcl,$(TOP)/logs/floorplan_abstract.log)

# PLANTED VERDICTS
# The manifest's verdict rule on small planted reports, without layouts. An open tile, a top
# whose goal row names one attempt, a top with an open item and no reason, and a failed top
# must each be refused for the planted item alone, and a passing tile with a top open on
# 'tool:' rows and a goal with three attempts must be accepted.
FAULT_HANDOFF_VERDICT ?= build/faults/handoff_verdict
FAULT_VERDICT_CASES := pass-tile open-tile open-top one-attempt-top no-reason-top fail-top
FAULT_VERDICT_OPEN_TILE := allier_tile: the sign-off run .* gave SIGNOFF OPEN, not PASS$$
FAULT_VERDICT_ONE_ATTEMPT := allier_top: goals/cell_area_um2 (fail): pending reason names 1 of its three attempts
FAULT_VERDICT_NO_REASON := allier_top: goals/cell_area_um2 (fail): no pending reason$$
FAULT_VERDICT_FAIL_TOP := allier_top: the sign-off run .* gave SIGNOFF FAIL

# $(call verdict_refused,CASE,LEVEL,PROBLEM)
verdict_refused = log=$(FAULT_HANDOFF_VERDICT)/$(1).log; \
	if $(PYTHON) scripts/handoff_manifest.py --verdict $(2) $(FAULT_HANDOFF_VERDICT)/$(1) > $$log; then \
		cat $$log; echo "$@: the planted $(1) report was accepted" >&2; exit 1; fi; \
	cat $$log; \
	[ "$$(grep -c '^problem: ' $$log)" = 1 ] && grep -q '^problem: $(3)' $$log \
		|| { echo "$@: the planted $(1) report was not refused for its planted item alone" >&2; exit 1; }

.PHONY: fault-handoff-verdict
fault-handoff-verdict: scripts/handoff_manifest.py scripts/plant_signoff_report.py
	rm -rf $(FAULT_HANDOFF_VERDICT)
	for case in $(FAULT_VERDICT_CASES); do \
		$(PYTHON) scripts/plant_signoff_report.py --case $$case --out $(FAULT_HANDOFF_VERDICT)/$$case; done
	@$(call verdict_refused,open-tile,allier_tile,$(FAULT_VERDICT_OPEN_TILE))
	@$(call verdict_refused,one-attempt-top,allier_top,$(FAULT_VERDICT_ONE_ATTEMPT))
	@$(call verdict_refused,no-reason-top,allier_top,$(FAULT_VERDICT_NO_REASON))
	@$(call verdict_refused,fail-top,allier_top,$(FAULT_VERDICT_FAIL_TOP))
	@log=$(FAULT_HANDOFF_VERDICT)/open-top.log; \
	$(PYTHON) scripts/handoff_manifest.py --verdict allier_tile $(FAULT_HANDOFF_VERDICT)/pass-tile \
		--verdict allier_top $(FAULT_HANDOFF_VERDICT)/open-top > $$log || { cat $$log; echo "$@: the well-formed open top was refused" >&2; exit 1; }; \
	cat $$log; \
	grep -q '^# allier_top: open goals/cell_area_um2: .*Three attempts: (1) ' $$log && grep -q '^# allier_top: open drc/rule/AFil.g2: tool: ' $$log \
		|| { echo "$@: the accepted top's open items are not named" >&2; exit 1; }
	@echo "$@: the open tile, the goal with one attempt, the item without a reason and the failed top were refused, and the open top with three attempts accepted"

# PINS AGAINST THE RELEASE
# Every pin of the top, supplies included, must keep the name, direction, layer and
# rectangles of release 1.5's hand-off, on which the SoC's floorplan is built. CI checks the
# floorplan's abstract, and PIN_CHECK_LEF points the check at a routed top's.
TOP_PIN_TABLE := tests/cases/top_pins/release_1.5.tsv
PIN_CHECK_LEF ?= $(TOP)/floorplan_abstract/allier_top.lef
.PHONY: check-pins-top fault-pins-top top-pin-table
check-pins-top: $(PIN_CHECK_LEF) $(TOP_PIN_TABLE) scripts/top_pins.py scripts/check_abstract.py
	$(PYTHON) scripts/top_pins.py compare --lef $< --macro allier_top --table $(TOP_PIN_TABLE)

# The table is written once from the release's abstract, which a clean checkout does not have.
RELEASE_TOP_LEF ?= build/handoff_eco/allier_top/allier_top.lef
top-pin-table: scripts/top_pins.py scripts/check_abstract.py
	$(PYTHON) scripts/top_pins.py extract --lef $(RELEASE_TOP_LEF) --macro allier_top \
		--source "allier_top.lef of release 1.5's hand-off (make handoff-eco at commit dd42eee)" --out $(TOP_PIN_TABLE)

# One pin moved a track north in a copy of the abstract must fail the check, and be the only
# pin that it names.
FAULT_PINS_TOP ?= build/faults/pins_top
FAULT_MOVED_PIN := m_axis_det_tvalid
fault-pins-top: $(PIN_CHECK_LEF) $(TOP_PIN_TABLE) scripts/top_pins.py scripts/plant_moved_pin.py
	mkdir -p $(FAULT_PINS_TOP)
	$(PYTHON) scripts/plant_moved_pin.py --lef $< --pin $(FAULT_MOVED_PIN) --dy 0.42 --out $(FAULT_PINS_TOP)/allier_top.lef
	@if $(PYTHON) scripts/top_pins.py compare --lef $(FAULT_PINS_TOP)/allier_top.lef --macro allier_top --table $(TOP_PIN_TABLE) \
		> $(FAULT_PINS_TOP)/check.log; then cat $(FAULT_PINS_TOP)/check.log; echo "$@: the check passed on the planted pin" >&2; exit 1; fi
	@cat $(FAULT_PINS_TOP)/check.log
	@grep -q "^PIN CHECK FAIL" $(FAULT_PINS_TOP)/check.log && grep -q "^1 pins differ" $(FAULT_PINS_TOP)/check.log \
		&& grep -q "^problem: $(FAULT_MOVED_PIN): " $(FAULT_PINS_TOP)/check.log \
		|| { echo "$@: expected $(FAULT_MOVED_PIN) alone to differ" >&2; exit 1; }
	@echo "$@: the check failed on $(FAULT_MOVED_PIN) moved 0.42 um, and on no other pin"

# CONSTRAINTS
# Sign-off's constraints count every port budget from the mean clock arrival at the registers
# through a helper that another team's tools do not have. Each mode is timed twice on the
# views: under sign-off's constraints, which also gives the mean arrivals, and under the
# written constraints, whose port slack must then agree.
# $(call handoff_timing,LEVEL,CORNER,SDC,TABLE,MORE)
handoff_timing = $(call route,"TIMING_LIBS=$(call handoff_libs_$(1),$(2))" TIMING_NETLIST=$(HANDOFF_VIEWS_$(1))/$(1).v \
	TIMING_TOP=$(1) TIMING_SPEF=$(HANDOFF_VIEWS_$(1))/$(1)_$(2).spef TIMING_SDC=$(3) TIMING_OUT=$(4) $(5),scripts/handoff_timing.tcl,$(4:.tsv=.log))

define handoff_corner
$(HANDOFF_WORK)/$(1)_$(2)_$(3)_signoff.tsv $(HANDOFF_WORK)/$(1)_$(2)_$(3)_arrivals.tsv &: constraints/$(1)_$(2).sdc \
		scripts/handoff_timing.tcl $(HANDOFF_VIEWS_$(1))/$(1).v $(HANDOFF_VIEWS_$(1))/$(1)_$(3).spef $(call handoff_libs_$(1),$(3))
	mkdir -p $$(@D)
	$$(call handoff_timing,$(1),$(3),constraints/$(1)_$(2).sdc,$(HANDOFF_WORK)/$(1)_$(2)_$(3)_signoff.tsv,TIMING_ARRIVALS=$(HANDOFF_WORK)/$(1)_$(2)_$(3)_arrivals.tsv)

$(HANDOFF_WORK)/$(1)_$(2)_$(3)_handoff.tsv: $(HANDOFF_WORK)/$(1)_$(2).sdc scripts/handoff_timing.tcl \
		$(HANDOFF_VIEWS_$(1))/$(1).v $(HANDOFF_VIEWS_$(1))/$(1)_$(3).spef $(call handoff_libs_$(1),$(3))
	$$(call handoff_timing,$(1),$(3),$$<,$$@)
endef

# The typical corner is timed for its mean arrivals alone, which the written file lists.
define handoff_mode
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(2),$(corner))))

$(HANDOFF_WORK)/$(1)_$(2).sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)_$(2)_$(corner)_arrivals.tsv) \
		constraints/$(1)_$(2).sdc scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py write --sdc constraints/$(1)_$(2).sdc --out $$@ \
		$(foreach corner,$(HANDOFF_CORNERS),--arrivals $(corner)=$(HANDOFF_WORK)/$(1)_$(2)_$(corner)_arrivals.tsv)

$(HANDOFF_WORK)/$(1)_$(2)_sdc.log: $(foreach corner,$(HANDOFF_SETUP_CORNER) $(HANDOFF_HOLD_CORNER),\
		$(HANDOFF_WORK)/$(1)_$(2)_$(corner)_signoff.tsv $(HANDOFF_WORK)/$(1)_$(2)_$(corner)_handoff.tsv) scripts/handoff_sdc.py
	status=0; \
	$(PYTHON) scripts/handoff_sdc.py compare --check setup --sdc $(HANDOFF_WORK)/$(1)_$(2).sdc \
		--reference $(HANDOFF_WORK)/$(1)_$(2)_$(HANDOFF_SETUP_CORNER)_signoff.tsv \
		--handoff $(HANDOFF_WORK)/$(1)_$(2)_$(HANDOFF_SETUP_CORNER)_handoff.tsv \
		--arrivals $(HANDOFF_WORK)/$(1)_$(2)_$(HANDOFF_SETUP_CORNER)_arrivals.tsv > $$@.tmp 2>&1 || status=1; \
	$(PYTHON) scripts/handoff_sdc.py compare --check hold --sdc $(HANDOFF_WORK)/$(1)_$(2).sdc \
		--reference $(HANDOFF_WORK)/$(1)_$(2)_$(HANDOFF_HOLD_CORNER)_signoff.tsv \
		--handoff $(HANDOFF_WORK)/$(1)_$(2)_$(HANDOFF_HOLD_CORNER)_handoff.tsv \
		--arrivals $(HANDOFF_WORK)/$(1)_$(2)_$(HANDOFF_HOLD_CORNER)_arrivals.tsv >> $$@.tmp 2>&1 || status=1; \
	sed 's/^/$(1) $(2): /' $$@.tmp; \
	exit $$$$status
	mv $$@.tmp $$@
endef
$(foreach level,allier_tile allier_top,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))
