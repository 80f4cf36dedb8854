# HAND-OFF
# Both levels' views, as the next level or an integrator reads them, with constraints that
# read alone for each speed grade, a check of each abstract and a manifest that names the
# sign-off runs behind every file. This file is read before the Makefile sets TILE, so the
# tile's folders have variables of their own here, with the same defaults.
HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_TILE ?= build/tile
HANDOFF_TILE_VIEWS ?= $(TOP_TILE_VIEWS)
HANDOFF_TILE_SIGNOFF ?= build/signoff/allier_tile
HANDOFF_TILE_150_SIGNOFF ?= build/signoff/allier_tile_150
HANDOFF_TOP_SIGNOFF ?= build/signoff/allier_top
HANDOFF_TOP_150_SIGNOFF ?= build/signoff/allier_top_150
HANDOFF_TOP_RUN ?= allier_top
HANDOFF_TOP_150_RUN ?= allier_top_150
HANDOFF_TOP ?= $(TOP)
HANDOFF_TOP_VIEWS ?= $(TOP_VIEWS)
HANDOFF_TOP_USED_SPARES ?=

# The re-laid top leaves the northeast quarter of its bounding box to the scaler partition.
# HANDOFF_NOTCH=outline judges a layout by its own outline instead, such as one with an
# older notch; none of the hand-off is then fit to deliver.
HANDOFF_NOTCH ?= quarter

HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func scan_shift
HANDOFF_GRADES := 137 150
HANDOFF_SETUP_CORNER := slow_1p08V_125C
HANDOFF_HOLD_CORNER := fast_1p32V_m40C

HANDOFF_TILE_FILES := $(addprefix $(HANDOFF_TILE_VIEWS)/allier_tile,.lef .v .gds \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP_VIEWS)/allier_top,.lef .v .gds \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_SRAM_LEFS := $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

HANDOFF_VIEWS_allier_tile := $(HANDOFF_TILE_VIEWS)
HANDOFF_VIEWS_allier_top := $(HANDOFF_TOP_VIEWS)

# Sign-off runs by level and grade
HANDOFF_SIGNOFF_allier_tile_137 = $(HANDOFF_TILE_SIGNOFF)
HANDOFF_SIGNOFF_allier_tile_150 = $(HANDOFF_TILE_150_SIGNOFF)
HANDOFF_SIGNOFF_allier_top_137 = $(HANDOFF_TOP_SIGNOFF)
HANDOFF_SIGNOFF_allier_top_150 = $(HANDOFF_TOP_150_SIGNOFF)
HANDOFF_RUN_allier_top_137 = $(HANDOFF_TOP_RUN)
HANDOFF_RUN_allier_top_150 = $(HANDOFF_TOP_150_RUN)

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
# layout without spares. Views are one set a level, and SDCs one a mode and grade.
HANDOFF_CHECKS := $(HANDOFF_WORK)/abstract_allier_tile.log $(HANDOFF_WORK)/abstract_allier_top.log \
	$(foreach level,allier_tile allier_top,$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES),\
		$(HANDOFF_WORK)/$(level)_$(mode)_$(grade)_sdc.log)))
HANDOFF_MADE := $(foreach level,allier_tile allier_top,$(HANDOFF_WORK)/$(level)_supply.v \
	$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_WORK)/$(level)_$(mode)_$(grade).sdc)))

handoff: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_MADE) $(HANDOFF_CHECKS) scripts/handoff_manifest.py
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/allier_tile $(HANDOFF)/allier_top
	cp $(HANDOFF_TILE_FILES) $(filter $(HANDOFF_WORK)/allier_tile_%,$(HANDOFF_MADE)) $(HANDOFF)/allier_tile/
	cp $(HANDOFF_TOP_FILES) $(filter $(HANDOFF_WORK)/allier_top_%,$(HANDOFF_MADE)) $(HANDOFF)/allier_top/
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --out $(HANDOFF)/manifest.tsv \
		--note "Abstract check of allier_top under the notch rule '$(HANDOFF_NOTCH)'; constraints checked by port slack against sign-off's at each grade." \
		--level allier_tile $(HANDOFF_TILE)/6_final.def --level allier_top $(HANDOFF_TOP)/6_final.def \
		$(foreach level,allier_tile allier_top,$(foreach grade,$(HANDOFF_GRADES),--run $(level) $(grade) $(HANDOFF_SIGNOFF_$(level)_$(grade)))) \
		$(foreach grade,$(HANDOFF_GRADES),--run-name allier_top:$(grade)=$(HANDOFF_RUN_allier_top_$(grade))) \
		$(if $(HANDOFF_TOP_USED_SPARES),--used allier_top=$(HANDOFF_TOP_USED_SPARES)) \
		$(foreach level,allier_tile allier_top,$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES),\
			--source $(level)/$(level)_$(mode)_$(grade).sdc=constraints/$(level)_$(mode).sdc)))

# VERDICTS BY GRADE
# Both levels of a grade are judged together, because a top's levels check must have read
# the same grade's tile run. The verdict gives the head of every SDC of that grade, so an
# open grade says so in its own constraints.
define handoff_verdict
$(HANDOFF_WORK)/allier_tile_$(1)_head.txt $(HANDOFF_WORK)/allier_top_$(1)_head.txt &: \
		$(HANDOFF_SIGNOFF_allier_tile_$(1))/report.json $(HANDOFF_SIGNOFF_allier_top_$(1))/report.json scripts/handoff_manifest.py
	mkdir -p $$(@D)
	$(PYTHON) scripts/handoff_manifest.py --verdict allier_tile $(1) $(HANDOFF_SIGNOFF_allier_tile_$(1)) \
		--verdict allier_top $(1) $(HANDOFF_SIGNOFF_allier_top_$(1)) --run-name allier_top:$(1)=$(HANDOFF_RUN_allier_top_$(1)) \
		--sdc-head allier_tile:$(1)=$(HANDOFF_WORK)/allier_tile_$(1)_head.txt \
		--sdc-head allier_top:$(1)=$(HANDOFF_WORK)/allier_top_$(1)_head.txt > $(HANDOFF_WORK)/verdict_$(1).log \
		|| { cat $(HANDOFF_WORK)/verdict_$(1).log; exit 1; }
	cat $(HANDOFF_WORK)/verdict_$(1).log
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_verdict,$(grade))))

# Sign-off runs are started by hand, so a missing report stops here and names the run.
$(foreach level,allier_tile allier_top,$(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_SIGNOFF_$(level)_$(grade))/report.json)):
	@echo "$@ is missing: sign-off must be run into $(@D) first" >&2; exit 1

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
# The manifest's verdict rule on small planted reports, without layouts. At 137 MHz an open
# tile, a top whose goal row names one attempt, a top with an open item and no reason and a
# failed top must each be refused for the planted item alone, and a passing tile with a top
# open on 'tool:' rows and a goal with three attempts must be accepted. At 150 MHz a top that
# read the 137 MHz tile's run, a tile open on slack with one attempt and a top open on a goal
# with one attempt must be refused, and a tile open on slack with three attempts, with a top
# open on it, accepted as a grade that is not signed off.
FAULT_HANDOFF_VERDICT ?= build/faults/handoff_verdict
FAULT_VERDICT_CASES := pass-tile open-tile open-top one-attempt-top no-reason-top fail-top \
	pass-tile-150 slack-tile-150 one-attempt-tile-150 open-top-150 tile-137-top-150 one-attempt-top-150
FAULT_VERDICT_OPEN_TILE := allier_tile: the sign-off run .* gave SIGNOFF OPEN, not PASS$$
FAULT_VERDICT_ONE_ATTEMPT := allier_top: goals/cell_area_um2 (fail): pending reason names 1 of its three attempts
FAULT_VERDICT_NO_REASON := allier_top: goals/cell_area_um2 (fail): no pending reason$$
FAULT_VERDICT_FAIL_TOP := allier_top: the sign-off run .* gave SIGNOFF FAIL
FAULT_VERDICT_CROSS_GRADE := allier_top_150: levels/allier_tile read $(FAULT_HANDOFF_VERDICT)/pass-tile, not the 150 MHz run
FAULT_VERDICT_SLACK_ONE := allier_tile_150: slack/setup/func/slow_1p08V_125C (fail): pending reason names 1 of its three attempts
FAULT_VERDICT_GOAL_ONE_150 := allier_top_150: goals/setup_slack_ns (fail): pending reason names 1 of its three attempts

# $(call verdict_refused,CASE,RUNS,PROBLEM): RUNS are LEVEL GRADE CASE triples.
verdict_refused = log=$(FAULT_HANDOFF_VERDICT)/$(1).log; \
	if $(PYTHON) scripts/handoff_manifest.py $(call verdict_runs,$(2)) > $$log; then \
		cat $$log; echo "$@: the planted $(1) report was accepted" >&2; exit 1; fi; \
	cat $$log; \
	[ "$$(grep -c '^problem: ' $$log)" = 1 ] && grep -q '^problem: $(3)' $$log \
		|| { echo "$@: the planted $(1) report was not refused for its planted item alone" >&2; exit 1; }
verdict_runs = $(foreach run,$(1),$(if $(filter allier_%,$(run)),--verdict $(run),$(if $(filter 137 150,$(run)),$(run),$(FAULT_HANDOFF_VERDICT)/$(run))))

.PHONY: fault-handoff-verdict
fault-handoff-verdict: scripts/handoff_manifest.py scripts/plant_signoff_report.py
	rm -rf $(FAULT_HANDOFF_VERDICT)
	for case in $(FAULT_VERDICT_CASES); do \
		$(PYTHON) scripts/plant_signoff_report.py --case $$case --out $(FAULT_HANDOFF_VERDICT)/$$case; done
	@$(call verdict_refused,open-tile,allier_tile 137 open-tile,$(FAULT_VERDICT_OPEN_TILE))
	@$(call verdict_refused,one-attempt-top,allier_tile 137 pass-tile allier_top 137 one-attempt-top,$(FAULT_VERDICT_ONE_ATTEMPT))
	@$(call verdict_refused,no-reason-top,allier_tile 137 pass-tile allier_top 137 no-reason-top,$(FAULT_VERDICT_NO_REASON))
	@$(call verdict_refused,fail-top,allier_tile 137 pass-tile allier_top 137 fail-top,$(FAULT_VERDICT_FAIL_TOP))
	@$(call verdict_refused,tile-137-top-150,allier_tile 150 pass-tile-150 allier_top 150 tile-137-top-150,$(FAULT_VERDICT_CROSS_GRADE))
	@$(call verdict_refused,one-attempt-tile-150,allier_tile 150 one-attempt-tile-150,$(FAULT_VERDICT_SLACK_ONE))
	@$(call verdict_refused,one-attempt-top-150,allier_tile 150 pass-tile-150 allier_top 150 one-attempt-top-150,$(FAULT_VERDICT_GOAL_ONE_150))
	@log=$(FAULT_HANDOFF_VERDICT)/open-top.log; \
	$(PYTHON) scripts/handoff_manifest.py $(call verdict_runs,allier_tile 137 pass-tile allier_top 137 open-top) > $$log \
		|| { cat $$log; echo "$@: the well-formed open top was refused" >&2; exit 1; }; \
	cat $$log; \
	grep -q '^# allier_top: open goals/cell_area_um2: .*Three attempts: (1) ' $$log && grep -q '^# allier_top: open drc/rule/AFil.g2: tool: ' $$log \
		&& grep -q '^# 137 MHz: every sign-off run meets the 137 MHz rule' $$log \
		|| { echo "$@: the accepted top's open items are not named" >&2; exit 1; }
	@log=$(FAULT_HANDOFF_VERDICT)/slack-tile-150.log; head=$(FAULT_HANDOFF_VERDICT)/allier_tile_150_head.txt; \
	$(PYTHON) scripts/handoff_manifest.py $(call verdict_runs,allier_tile 150 slack-tile-150 allier_top 150 open-top-150) \
		--sdc-head allier_tile:150=$$head > $$log || { cat $$log; echo "$@: the tile open on slack after three attempts was refused" >&2; exit 1; }; \
	cat $$log; sed 's/^/SDC head: /' $$head; \
	grep -q '^# 150 MHz: this grade is not signed off' $$log && grep -q '^#   allier_tile_150 slack/setup/func/slow_1p08V_125C: .*Three attempts: (1) ' $$log \
		&& grep -q '^#   allier_top_150 levels/allier_tile: ' $$log && grep -q '^# The 150 MHz grade is not signed off' $$head \
		&& grep -q '^#   allier_tile_150 slack/setup/func/slow_1p08V_125C: .*Three attempts: (1) ' $$head \
		|| { echo "$@: the open 150 MHz grade or its items are not named" >&2; exit 1; }
	@echo "$@: at 137 MHz the open tile, the goal with one attempt, the item without a reason and the failed top were refused," \
		"and the open top with three attempts accepted; at 150 MHz the top that read the 137 MHz tile, the slack and the goal" \
		"with one attempt were refused, and the tile open on slack after three attempts accepted, not signed off"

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
# views at each grade: under sign-off's constraints with GRADE set, which also gives the mean
# arrivals, and under the written constraints, whose port slack must then agree. The written
# ones are timed with GRADE unset, to show that they stand alone.
# $(call handoff_timing,LEVEL,CORNER,SDC,TABLE,GRADE_SETTING,MORE)
handoff_timing = $(call route,$(5) "TIMING_LIBS=$(call handoff_libs_$(1),$(2))" TIMING_NETLIST=$(HANDOFF_VIEWS_$(1))/$(1).v \
	TIMING_TOP=$(1) TIMING_SPEF=$(HANDOFF_VIEWS_$(1))/$(1)_$(2).spef TIMING_SDC=$(3) TIMING_OUT=$(4) $(6),scripts/handoff_timing.tcl,$(4:.tsv=.log))

# $(call handoff_corner,LEVEL,MODE,CORNER,GRADE)
define handoff_corner
$(HANDOFF_WORK)/$(1)_$(2)_$(4)_$(3)_signoff.tsv $(HANDOFF_WORK)/$(1)_$(2)_$(4)_$(3)_arrivals.tsv &: constraints/$(1)_$(2).sdc \
		constraints/grades.tcl scripts/handoff_timing.tcl $(HANDOFF_VIEWS_$(1))/$(1).v $(HANDOFF_VIEWS_$(1))/$(1)_$(3).spef \
		$(call handoff_libs_$(1),$(3))
	mkdir -p $$(@D)
	$$(call handoff_timing,$(1),$(3),constraints/$(1)_$(2).sdc,$(HANDOFF_WORK)/$(1)_$(2)_$(4)_$(3)_signoff.tsv,GRADE=$(4),\
		TIMING_ARRIVALS=$(HANDOFF_WORK)/$(1)_$(2)_$(4)_$(3)_arrivals.tsv)

$(HANDOFF_WORK)/$(1)_$(2)_$(4)_$(3)_handoff.tsv: $(HANDOFF_WORK)/$(1)_$(2)_$(4).sdc scripts/handoff_timing.tcl \
		$(HANDOFF_VIEWS_$(1))/$(1).v $(HANDOFF_VIEWS_$(1))/$(1)_$(3).spef $(call handoff_libs_$(1),$(3))
	$$(call handoff_timing,$(1),$(3),$$<,$$@,-u GRADE)
endef

# The typical corner is timed for its mean arrivals alone, which the written file lists.
# $(call handoff_mode,LEVEL,MODE,GRADE)
define handoff_mode
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(2),$(corner),$(3))))

$(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)_$(2)_$(3)_$(corner)_arrivals.tsv) \
		constraints/$(1)_$(2).sdc constraints/grades.tcl scripts/handoff_sdc.py $(HANDOFF_WORK)/$(1)_$(3)_head.txt
	$(PYTHON) scripts/handoff_sdc.py write --sdc constraints/$(1)_$(2).sdc --grade $(3) --head $(HANDOFF_WORK)/$(1)_$(3)_head.txt \
		--out $$@ $(foreach corner,$(HANDOFF_CORNERS),--arrivals $(corner)=$(HANDOFF_WORK)/$(1)_$(2)_$(3)_$(corner)_arrivals.tsv)

$(HANDOFF_WORK)/$(1)_$(2)_$(3)_sdc.log: $(foreach corner,$(HANDOFF_SETUP_CORNER) $(HANDOFF_HOLD_CORNER),\
		$(HANDOFF_WORK)/$(1)_$(2)_$(3)_$(corner)_signoff.tsv $(HANDOFF_WORK)/$(1)_$(2)_$(3)_$(corner)_handoff.tsv) scripts/handoff_sdc.py
	status=0; \
	$(PYTHON) scripts/handoff_sdc.py compare --check setup --sdc $(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc \
		--reference $(HANDOFF_WORK)/$(1)_$(2)_$(3)_$(HANDOFF_SETUP_CORNER)_signoff.tsv \
		--handoff $(HANDOFF_WORK)/$(1)_$(2)_$(3)_$(HANDOFF_SETUP_CORNER)_handoff.tsv \
		--arrivals $(HANDOFF_WORK)/$(1)_$(2)_$(3)_$(HANDOFF_SETUP_CORNER)_arrivals.tsv > $$@.tmp 2>&1 || status=1; \
	$(PYTHON) scripts/handoff_sdc.py compare --check hold --sdc $(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc \
		--reference $(HANDOFF_WORK)/$(1)_$(2)_$(3)_$(HANDOFF_HOLD_CORNER)_signoff.tsv \
		--handoff $(HANDOFF_WORK)/$(1)_$(2)_$(3)_$(HANDOFF_HOLD_CORNER)_handoff.tsv \
		--arrivals $(HANDOFF_WORK)/$(1)_$(2)_$(3)_$(HANDOFF_HOLD_CORNER)_arrivals.tsv >> $$@.tmp 2>&1 || status=1; \
	sed 's/^/$(1) $(2) $(3) MHz: /' $$@.tmp; \
	exit $$$$status
	mv $$@.tmp $$@
endef
$(foreach level,allier_tile allier_top,$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES),\
	$(eval $(call handoff_mode,$(level),$(mode),$(grade))))))
