# OWN CHECKS
# Targets of the specification that sign-off does not measure. The checks judge the files as
# they stand and never build them: a flow output named as a prerequisite would have make
# remake it in the middle of a sign-off run. So every check runs each time, and fails first
# thing when an input is missing. The inputs can be pointed elsewhere, and CHECK_OUT with
# them, to run a check on an altered copy.
CHECK_OUT ?= build/checks
CHECK_TOP_DEF ?= build/top/6_final.def
CHECK_TOP_GDS ?= build/top/6_final.gds
CHECK_TOP_NETLIST ?= build/top/6_final.v
CHECK_TOP_VIEWS ?= build/top/views
CHECK_TOP_SIGNOFF ?= build/signoff/allier_top$(call grade_suffix,$(GRADE))
CHECK_TILE_SIGNOFF ?= build/signoff/allier_tile$(call grade_suffix,$(GRADE))
CHECK_TOP_LIMITS ?= signoff/allier_top$(call grade_suffix,$(GRADE)).limits.toml
CHECK_TILE_LIMITS ?= signoff/allier_tile$(call grade_suffix,$(GRADE)).limits.toml
CHECK_TILE_DEF ?= build/tile/6_final.def
CHECK_TILE_FLOORPLAN_DEF ?= build/tile/2_3_pdn.def
CHECK_TILE_VIEWS ?= build/tile/views
CHECK_TILE_NETLIST ?= $(CHECK_TILE_VIEWS)/allier_tile.v
CHECK_TILE_SPARES ?= $(CHECK_TILE_VIEWS)/allier_tile_spares.csv
CHECK_TOP_SPARES ?= build/top/3_place_spares.csv
CHECK_TILE_DB ?= build/tile/6_final.odb
CHECK_TOP_DB ?= build/top/6_final.odb
CHECK_TOP_USED_SPARES ?=
CHECK_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CHECK_MACRO_LEFS := $(foreach sram,$(CHECK_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(CHECK_TILE_VIEWS)/allier_tile.lef
CHECK_DRC_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

# Routing and sign-off share the machine.
$(CHECK_OUT)/%: THREADS = 4

# A prerequisite that is never up to date, so that every check runs.
check-inputs:

# $(call need,FILES): stops the recipe when one of the inputs is missing.
need = for file in $(1); do [ -f "$$file" ] || { echo "$@: no $$file" >&2; exit 1; }; done

# $(call check_log,COMMAND): runs a check into $@ and shows it; a failing one is kept as $@.failed.
check_log = rm -f $@.failed; ( $(1) ) > $@.tmp 2>&1 || { cat $@.tmp; mv $@.tmp $@.failed; exit 1; }; cat $@.tmp; mv $@.tmp $@

OWN_CHECKS := check-flat-timing check-core-skew check-tile-spread check-ir-split check-current-density check-tm2-spacing \
	check-channels check-tile-utilization check-scan-top check-density-tile check-density-windows check-spares-tile check-spares-top \
	check-spare-access-tile check-spare-access-top check-forward-delay-cells xcheck
.PHONY: own-checks own-checks-once $(OWN_CHECKS) check-inputs check-spares

# SPEED GRADES
# Flat timing reads the top's functional SDC, whose periods follow GRADE, and the IR drop and
# current density checks read sign-off runs, whose power is taken at the grade's clock. These
# run once for each grade, together with the core skew and tile spread that read the flat
# sessions' tables, each grade into its own folder with its own sign-off runs. The 137 MHz runs
# keep the release 1.7 names. The other checks read the layout alone and run once.
CHECK_GRADES := 137 150
GRADE_CHECKS := check-flat-timing check-core-skew check-tile-spread check-ir-split check-current-density
ONCE_CHECKS = $(filter-out $(GRADE_CHECKS),$(OWN_CHECKS))
grade_suffix = $(if $(filter 137,$(1)),,_$(1))
.PHONY: $(foreach grade,$(CHECK_GRADES),own-checks-$(grade))

# $(call run_checks,CHECKS,ARGUMENTS): every check runs, so that one failure does not hide the others.
run_checks = failed=""; \
	for check in $(1); do \
		echo "== $$check $(2)"; \
		$(MAKE) --no-print-directory $$check $(2) || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || echo "$@ failed:$$failed"; \
	[ -z "$$failed" ]

own-checks:
	@failed=""; \
	for part in $(foreach grade,$(CHECK_GRADES),own-checks-$(grade)) own-checks-once; do \
		$(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	[ -z "$$failed" ] || echo "own checks failed:$$failed"; \
	[ -z "$$failed" ]

$(foreach grade,$(CHECK_GRADES),own-checks-$(grade)): own-checks-%:
	@$(call run_checks,$(GRADE_CHECKS),GRADE=$* CHECK_OUT=$(CHECK_OUT)/$*)

own-checks-once:
	@$(call run_checks,$(ONCE_CHECKS),)

# FLAT TIMING
# Both levels' routed netlists linked flat, each tile with its own parasitics under its
# instance, one session for each mode and corner. The top's parasitics are the newer of
# sign-off's extraction and the flow's views, and must be newer than the top's netlist: a
# stale file leaves nets unannotated or summed, and the timing is wrong. Each SPEF must also
# hold every loaded net of its own level, which the session checks with the top linked to the
# tile's Liberty view before it links flat. A session writes its report whatever the slack, so
# that the skew check still gets its arrivals, and the verdict comes after.
FLAT_MODES := func scan_shift
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FLAT_LIBS_slow_1p08V_125C := $(SLOW_LIB_FILES) $(foreach sram,$(CHECK_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
FLAT_LIBS_fast_1p32V_m40C := $(FAST_LIB_FILES) $(foreach sram,$(CHECK_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
flat_spefs = $(wildcard $(CHECK_TOP_SIGNOFF)/parasitics/$(1).spef $(CHECK_TOP_VIEWS)/allier_top_$(1).spef)
flat_top_spef = $(or $(FLAT_TOP_SPEF_$(1)),$(if $(call flat_spefs,$(1)),$(firstword $(shell ls -t $(call flat_spefs,$(1))))),\
	$(CHECK_TOP_SIGNOFF)/parasitics/$(1).spef)

define flat_timing
$(CHECK_OUT)/flat/$(1)_$(2).rpt $(CHECK_OUT)/flat/$(1)_$(2)_tile_clocks.tsv $(CHECK_OUT)/flat/$(1)_$(2)_tile_launch.tsv \
		$(if $(filter func,$(1)),$(CHECK_OUT)/flat/$(2)_arrivals.tsv) &: check-inputs \
		constraints/allier_top_$(1).sdc scripts/flat_timing.tcl scripts/reset_arcs.tcl
	@$$(call need,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(call flat_top_spef,$(2)) $(CHECK_TILE_VIEWS)/allier_tile_$(2).spef \
		$(CHECK_TILE_VIEWS)/allier_tile_$(2).lib)
	@[ $(call flat_top_spef,$(2)) -nt $(CHECK_TOP_NETLIST) ] || { echo "$$@: $(call flat_top_spef,$(2)) is older than $(CHECK_TOP_NETLIST)" >&2; exit 1; }
	mkdir -p $$(@D)
	$$(call route,FLAT_MODE=$(1) FLAT_CORNER=$(2) "FLAT_LIBS=$(FLAT_LIBS_$(2))" FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
		FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) \
		FLAT_TILE_SPEF=$(CHECK_TILE_VIEWS)/allier_tile_$(2).spef FLAT_TILE_LIB=$(CHECK_TILE_VIEWS)/allier_tile_$(2).lib \
		FLAT_SDC=constraints/allier_top_$(1).sdc \
		FLAT_REPORT=$(CHECK_OUT)/flat/$(1)_$(2).rpt FLAT_PATHS=$(CHECK_OUT)/flat/$(1)_$(2)_paths.rpt \
		FLAT_TILE_CLOCKS=$(CHECK_OUT)/flat/$(1)_$(2)_tile_clocks.tsv FLAT_TILE_LAUNCH=$(CHECK_OUT)/flat/$(1)_$(2)_tile_launch.tsv \
		$(if $(filter func,$(1)),FLAT_ARRIVALS=$(CHECK_OUT)/flat/$(2)_arrivals.tsv),scripts/flat_timing.tcl,$(CHECK_OUT)/flat/$(1)_$(2).log)
	grep -v "^top \|^tile " $(CHECK_OUT)/flat/$(1)_$(2).rpt
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing,$(mode),$(corner)))))

FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECK_OUT)/flat/$(mode)_$(corner).rpt))
FLAT_HOP = ^u_tile[0-3] > u_tile[0-3] +(fwd_out|ret_out|all) +(setup|hold) +-?[0-9.]+ ns
FLAT_HOP_LINES := 24
# Five groups of reset arcs, each with a setup and a hold line. In scan shift the resets are
# held and a group may show its pins held instead of a path, which func never may.
FLAT_ARC = ^reset arc .+ (setup|hold) +(-?[0-9.]+ ns |held,|none$$)
FLAT_ARC_HELD = ^reset arc .+ (setup|hold) +held,
FLAT_ARC_LINES := 10
check-flat-timing: $(CHECK_OUT)/flat_timing.log
$(CHECK_OUT)/flat_timing.log: $(FLAT_REPORTS)
	@$(call check_log,echo "grade $(GRADE)"; \
		grep -hE "^flat timing|^parasitics |^no parasitics|^setup|^hold|$(FLAT_HOP)|^set and clear|^reset |^FLAT" $(FLAT_REPORTS); \
		for report in $(FLAT_REPORTS); do \
			hops=$$(grep -cE "$(FLAT_HOP)" $$report || true); \
			[ $$hops -eq $(FLAT_HOP_LINES) ] || { echo "FAIL  $$report: $$hops of $(FLAT_HOP_LINES) hop lines between tiles"; exit 1; }; \
			arcs=$$(grep -cE "$(FLAT_ARC)" $$report || true); \
			[ $$arcs -eq $(FLAT_ARC_LINES) ] || { echo "FAIL  $$report: $$arcs of $(FLAT_ARC_LINES) reset arc lines"; exit 1; }; \
			grep -q "^set and clear arcs on$$" $$report || { echo "FAIL  $$report: set and clear arcs not on"; exit 1; }; \
			grep -q "^reset ports reach no set or clear pin$$" $$report || { echo "FAIL  $$report: no line for the reset ports"; exit 1; }; \
		done; \
		for report in $(filter $(CHECK_OUT)/flat/func_%,$(FLAT_REPORTS)); do \
			! grep -qE "$(FLAT_ARC_HELD)" $$report || { echo "FAIL  $$report: reset arcs held in func"; exit 1; }; \
		done; \
		[ $$(grep -l "^FLAT TIMING PASS" $(FLAT_REPORTS) | wc -l) -eq $(words $(FLAT_REPORTS)) ])

# A few kit cells hold the three handshakes, with twelve delay cells on the core reset's branch
# to a register with a set, in the place of release 2.0's core_in_reset. Timed as func with the
# arcs on, the setup line of the clk clears into cfg_clk must fail through that register, and
# no other judged line may fail. Without the arcs the same check must find no path at all.
# With test_mode high and the resets free, the ports' bound must reach past a set or clear pin.
# Held as in scan shift, the case must pass.
FAULT_RESET_ARCS ?= build/faults/reset_arcs/$(FAULT_GRADE)
RESET_ARC_CASES := func:1 func:0 bypass:1 held:1
RESET_ARC_CASE_LIBS := $(SLOW_LIB_FILES) $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
.PHONY: fault-reset-arcs
fault-reset-arcs: scripts/reset_arcs.tcl scripts/reset_arcs_case.tcl tests/reset_arcs/reset_arcs.v tests/reset_arcs/reset_arcs.sdc
	rm -rf $(FAULT_RESET_ARCS)
	mkdir -p $(FAULT_RESET_ARCS)
	@for case in $(RESET_ARC_CASES); do \
		mode=$${case%:*}; arcs=$${case#*:}; \
		$(call route,GRADE=$(FAULT_GRADE) CASE_MODE=$$mode CASE_ARCS=$$arcs "CASE_LIBS=$(RESET_ARC_CASE_LIBS)" \
			CASE_REPORT=$(FAULT_RESET_ARCS)/$${mode}_$$arcs.rpt CASE_PATHS=$(FAULT_RESET_ARCS)/$${mode}_$${arcs}_paths.rpt,\
			scripts/reset_arcs_case.tcl,$(FAULT_RESET_ARCS)/$${mode}_$$arcs.log); \
	done
	@cd $(FAULT_RESET_ARCS); \
	grep -q "^RESET ARCS FAIL" func_1.rpt || { echo "$@: the slow branch passed" >&2; exit 1; }; \
	negative=$$(grep -E "^reset arc .* -[0-9.]+ ns " func_1.rpt | grep -v ", not judged$$" || true); \
	[ $$(echo "$$negative" | grep -cE "^reset arc clk clears > cfg_clk +setup .* via u_regs.core_in_reset") -eq 1 ] \
		&& [ $$(echo "$$negative" | wc -l) -eq 1 ] \
		|| { echo "$@: expected the setup line into cfg_clk alone to fail, through the set register" >&2; exit 1; }; \
	grep -qE "^reset arc clk clears > clk +setup +-?[0-9.]+ ns .*, not judged$$" func_1.rpt \
		&& grep -q "^reset ports reach no set or clear pin$$" func_1.rpt \
		|| { echo "$@: with the arcs the shown group found no path, or the reset ports passed a set or clear pin" >&2; exit 1; }; \
	[ $$(grep -cE "^reset arc .+ (setup|hold) +(none|no path, .*)$$" func_0.rpt || true) -eq $(FLAT_ARC_LINES) ] \
		|| { echo "$@: without the arcs a group found a path" >&2; exit 1; }; \
	grep -q "^reset ports pass a set or clear pin: rst_n > " bypass_1.rpt || { echo "$@: the bypass kept the ports' bound" >&2; exit 1; }; \
	grep -q "^RESET ARCS PASS$$" held_1.rpt && [ $$(grep -cE "$(FLAT_ARC_HELD)" held_1.rpt) -eq $(FLAT_ARC_LINES) ] \
		|| { echo "$@: the held case did not pass on held pins" >&2; exit 1; }; \
	echo "func, arcs on:"; echo "$$negative"; \
	echo "func, arcs off: $$(grep -cE '^reset arc .+ (none|no path, .*)$$' func_0.rpt) of $(FLAT_ARC_LINES) lines without a path"; \
	echo "bypass:         $$(grep -m1 '^reset ports pass' bypass_1.rpt)"; \
	echo "held:           $$(grep -cE "$(FLAT_ARC_HELD)" held_1.rpt) of $(FLAT_ARC_LINES) lines held, $$(tail -1 held_1.rpt)"; \
	echo "$@: the check failed on the slow branch alone, and without the arcs found no path"

# CORE SKEW
# Clock arrivals at the tiles' registers from the functional sessions.
check-core-skew: $(CHECK_OUT)/core_skew.log
$(CHECK_OUT)/core_skew.log: $(foreach corner,$(FLAT_CORNERS),$(CHECK_OUT)/flat/$(corner)_arrivals.tsv) scripts/check_core_skew.py
	@$(call check_log,$(PYTHON) scripts/check_core_skew.py --limit 0.6 --aim 0.3 $(filter %.tsv,$^))

# TILE CLOCK SPREAD
# Each tile's clock pin and the mean over its chain registers, from every flat session, held
# to the top tree's skew target, which the tiles' hold budgets on their chain and scan inputs
# assume. The top's registers that launch into a tile's chain and scan inputs may lead that
# tile's mean by no more than the same bound.
TILE_CLOCK_TABLES = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECK_OUT)/flat/$(mode)_$(corner)_tile_clocks.tsv))
TILE_LAUNCH_TABLES = $(TILE_CLOCK_TABLES:_tile_clocks.tsv=_tile_launch.tsv)
check-tile-spread: $(CHECK_OUT)/tile_spread.log
$(CHECK_OUT)/tile_spread.log: $(TILE_CLOCK_TABLES) $(TILE_LAUNCH_TABLES) scripts/check_tile_spread.py
	@$(call check_log,$(PYTHON) scripts/check_tile_spread.py --bound 0.15 $(foreach table,$(TILE_LAUNCH_TABLES),--launch $(table)) \
		$(TILE_CLOCK_TABLES))

# Two delay cells in series on u_tile1's clock, in a copy of the top's netlist, must fail the
# check with u_tile1 the late tile. The copy keeps the time stamp of its source, so that the
# top's SPEF still counts as newer. Flat timing then notes the two new nets as loaded nets
# without parasitics, and the leaf net that fed the tile as annotated in part. The flat
# sessions of both faults run at FAULT_GRADE.
FAULT_GRADE ?= 150
FAULT_TILE_SPREAD ?= build/faults/tile_spread/$(FAULT_GRADE)
FAULT_LATE_TILE := u_tile1
.PHONY: fault-tile-spread
fault-tile-spread: check-inputs scripts/plant_tile_clock_delay.py
	@$(call need,$(CHECK_TOP_NETLIST))
	mkdir -p $(FAULT_TILE_SPREAD)
	$(PYTHON) scripts/plant_tile_clock_delay.py $(CHECK_TOP_NETLIST) $(FAULT_LATE_TILE) $(FAULT_TILE_SPREAD)/6_final.v
	touch -r $(CHECK_TOP_NETLIST) $(FAULT_TILE_SPREAD)/6_final.v
	rm -f $(FAULT_TILE_SPREAD)/tile_spread.log $(FAULT_TILE_SPREAD)/tile_spread.log.failed
	@if $(MAKE) --no-print-directory check-tile-spread GRADE=$(FAULT_GRADE) CHECK_OUT=$(FAULT_TILE_SPREAD) \
		CHECK_TOP_NETLIST=$(FAULT_TILE_SPREAD)/6_final.v; then \
		echo "$@: check-tile-spread passed on the planted fault" >&2; exit 1; fi
	@log=$(FAULT_TILE_SPREAD)/tile_spread.log.failed; \
	[ -f $$log ] || { echo "$@: check-tile-spread stopped before its verdict" >&2; exit 1; }; \
	late=$$(grep -c "^FAIL .*, latest $(FAULT_LATE_TILE)," $$log || true); \
	other=$$(grep "^FAIL" $$log | grep -vc ", latest $(FAULT_LATE_TILE)," || true); \
	[ $$late -gt 0 ] && [ $$other -eq 0 ] || { echo "$@: expected failures with $(FAULT_LATE_TILE) latest alone" >&2; exit 1; }; \
	echo "$@: check-tile-spread at grade $(FAULT_GRADE) failed $$late times, with $(FAULT_LATE_TILE) latest each time"

# The same two delay cells on u_tile0's clock put the scheduler's forward registers more than
# the bound ahead of tile 0's mean, and the check must fail on tile 0's launch registers in
# every session and on no other tile's.
FAULT_TILE_LAUNCH ?= build/faults/tile_launch/$(FAULT_GRADE)
FAULT_LAUNCH_TILE := u_tile0
.PHONY: fault-tile-launch
fault-tile-launch: check-inputs scripts/plant_tile_clock_delay.py
	@$(call need,$(CHECK_TOP_NETLIST))
	mkdir -p $(FAULT_TILE_LAUNCH)
	$(PYTHON) scripts/plant_tile_clock_delay.py $(CHECK_TOP_NETLIST) $(FAULT_LAUNCH_TILE) $(FAULT_TILE_LAUNCH)/6_final.v
	touch -r $(CHECK_TOP_NETLIST) $(FAULT_TILE_LAUNCH)/6_final.v
	rm -f $(FAULT_TILE_LAUNCH)/tile_spread.log $(FAULT_TILE_LAUNCH)/tile_spread.log.failed
	@if $(MAKE) --no-print-directory check-tile-spread GRADE=$(FAULT_GRADE) CHECK_OUT=$(FAULT_TILE_LAUNCH) \
		CHECK_TOP_NETLIST=$(FAULT_TILE_LAUNCH)/6_final.v; then \
		echo "$@: check-tile-spread passed on the planted fault" >&2; exit 1; fi
	@log=$(FAULT_TILE_LAUNCH)/tile_spread.log.failed; \
	[ -f $$log ] || { echo "$@: check-tile-spread stopped before its verdict" >&2; exit 1; }; \
	caught=$$(grep -c "^FAIL  [^ ]* $(FAULT_LAUNCH_TILE) launch registers at the top: [0-9]*, .* over the bound$$" $$log || true); \
	other=$$(grep "^FAIL .* launch registers at the top" $$log | grep -vc "^FAIL  [^ ]* $(FAULT_LAUNCH_TILE) " || true); \
	[ $$caught -eq $(words $(TILE_LAUNCH_TABLES)) ] && [ $$other -eq 0 ] || \
		{ echo "$@: expected the launch registers of $(FAULT_LAUNCH_TILE) alone to fail, in all $(words $(TILE_LAUNCH_TABLES)) sessions" >&2; exit 1; }; \
	grep "^FAIL .* $(FAULT_LAUNCH_TILE) launch registers at the top" $$log; \
	echo "$@: check-tile-spread at grade $(FAULT_GRADE) failed on the launch registers of $(FAULT_LAUNCH_TILE) in $$caught sessions"

# IR DROP SPLIT
check-ir-split: $(CHECK_OUT)/ir_split.log
$(CHECK_OUT)/ir_split.log: check-inputs scripts/check_ir_split.py $(CHECK_TILE_LIMITS) $(CHECK_TOP_LIMITS)
	@$(call need,$(CHECK_TILE_SIGNOFF)/report.json $(CHECK_TOP_SIGNOFF)/report.json)
	mkdir -p $(@D)
	@$(call check_log,$(PYTHON) scripts/check_ir_split.py --tile $(CHECK_TILE_SIGNOFF)/report.json --top $(CHECK_TOP_SIGNOFF)/report.json \
		--tile-limits $(CHECK_TILE_LIMITS) --top-limits $(CHECK_TOP_LIMITS) --total 3.0)

# CURRENT DENSITY
# Sign-off's solution of the top's grid, on the layout that it was solved on.
CHECK_RAILS := VDD VSS
check-current-density: $(CHECK_OUT)/current_density.log
$(CHECK_OUT)/current_density.log: check-inputs scripts/check_current_density.py scripts/supply_def.py
	@$(call need,$(foreach rail,$(CHECK_RAILS),$(CHECK_TOP_SIGNOFF)/ir/$(rail).current.csv) $(CHECK_TOP_SIGNOFF)/layout/final.def)
	mkdir -p $(@D)
	@$(call check_log,$(PYTHON) scripts/check_current_density.py $(foreach rail,$(CHECK_RAILS),--current $(CHECK_TOP_SIGNOFF)/ir/$(rail).current.csv) \
		--def $(CHECK_TOP_SIGNOFF)/layout/final.def --tech-lef $(TECH_LEF) --lef $(SC_LEF) $(foreach lef,$(CHECK_MACRO_LEFS),--lef $(lef)))

# TOPMETAL2 SPACING
check-tm2-spacing: $(CHECK_OUT)/tm2_spacing.log
$(CHECK_OUT)/tm2_spacing.log: check-inputs scripts/check_tm2_spacing.py scripts/supply_def.py
	@$(call need,$(CHECK_TOP_DEF) $(CHECK_TOP_GDS))
	mkdir -p $(@D)
	@$(call check_log,$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py --layout $(CHECK_TOP_DEF) --rules $(CHECK_DRC_RULES) \
		&& $(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py --layout $(CHECK_TOP_GDS) --rules $(CHECK_DRC_RULES))

# CHANNELS AND TILE FLOORPLAN
# The tile's own check holds its floorplan utilization, and pairs each east chain pin with its
# west partner's layer and track.
check-channels: $(CHECK_OUT)/channels.log $(CHECK_OUT)/tile_floorplan.log
check-tile-utilization: $(CHECK_OUT)/tile_floorplan.log

$(CHECK_OUT)/channels.log: check-inputs scripts/check_channels.py scripts/supply_def.py
	@$(call need,$(CHECK_TOP_DEF) $(CHECK_TILE_DEF))
	mkdir -p $(@D)
	@$(call check_log,$(PYTHON) scripts/check_channels.py --def $(CHECK_TOP_DEF) --tile-def $(CHECK_TILE_DEF) --max-gap 20.0 \
		--lef $(SC_LEF) $(foreach lef,$(CHECK_MACRO_LEFS),--lef $(lef)))

$(CHECK_OUT)/tile_floorplan.log: check-inputs scripts/check_floorplan.py flow/tile/settings.tcl
	@$(call need,$(CHECK_TILE_DEF) $(CHECK_TILE_FLOORPLAN_DEF) $(CHECK_TILE_SPARES))
	mkdir -p $(@D)
	@$(call check_log,$(PYTHON) scripts/check_floorplan.py --level tile --final --def $(CHECK_TILE_DEF) \
		--floorplan-def $(CHECK_TILE_FLOORPLAN_DEF) --settings flow/tile/settings.tcl --limits signoff/allier_tile.limits.toml \
		--lef $(TECH_LEF) --lef $(SC_LEF) --spares $(CHECK_TILE_SPARES))

# SCAN SHIFT AT THE TOP
# A pattern through all eight chains of the routed top, each tile as its routed netlist. The
# spare flops of both levels are on no chain and are left out of the count, except the top's
# spare flops that CHECK_TOP_USED_SPARES names, which an ECO has stitched into a chain.
check-scan-top: $(CHECK_OUT)/scan_shift_top/scan_shift.log
$(CHECK_OUT)/scan_shift_top/scan_shift.log: check-inputs scripts/scan_flops.py scripts/cell_models.py scripts/scan_shift_top_tb.sv \
		$(TOP_MODELS)
	@$(call need,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_TOP_SPARES) $(CHECK_TILE_SPARES) $(CHECK_TOP_USED_SPARES))
	mkdir -p $(@D)
	cat $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) > $(@D)/netlists.v
	$(PYTHON) scripts/cell_models.py --liberty $(TYP_LIB_FILES) --netlist $(@D)/netlists.v --own $(TILE_MODELS) --out $(@D)/cells.v
	tiles=$$(grep -cE '^\s*allier_tile\s' $(CHECK_TOP_NETLIST)); \
		top_flops=$$($(PYTHON) scripts/scan_flops.py --netlist $(CHECK_TOP_NETLIST) --spares $(CHECK_TOP_SPARES) \
			$(if $(CHECK_TOP_USED_SPARES),--used $(CHECK_TOP_USED_SPARES))); \
		tile_flops=$$($(PYTHON) scripts/scan_flops.py --netlist $(CHECK_TILE_NETLIST) --spares $(CHECK_TILE_SPARES)); \
		flops=$$(( top_flops + tiles * tile_flops )); \
		echo "scan shift: $$tiles tiles, $$flops scan flops"; \
		$(call simulate_netlist,scan_shift_top_tb,$(@D)/cells.v $(TOP_MODELS) $(@D)/netlists.v scripts/scan_shift_top_tb.sv,+flops=$$flops,$@.tmp) \
		|| { tail -20 $@.tmp; exit 1; }
	grep "^scan shift\|^SCAN SHIFT PASS" $@.tmp
	grep -q "^SCAN SHIFT PASS" $@.tmp
	mv $@.tmp $@

# A design register in a used list must stop the count before the simulation. An unused
# spare flop in it is on no chain, so the count must come out one over the registers that
# the chains hold.
FAULT_SCAN_USED ?= build/faults/scan_used
FAULT_USED_FLOP := spare_000_flop1
.PHONY: fault-scan-used
fault-scan-used: check-inputs scripts/plant_used_spares.py
	@$(call need,$(CHECK_TOP_SPARES) $(CHECK_TOP_NETLIST))
	rm -rf $(FAULT_SCAN_USED)
	mkdir -p $(FAULT_SCAN_USED)/register $(FAULT_SCAN_USED)/flop

	$(PYTHON) scripts/plant_used_spares.py --spares $(CHECK_TOP_SPARES) --register $(CHECK_TOP_NETLIST) \
		--out $(FAULT_SCAN_USED)/register/used_spares.csv
	@if $(MAKE) --no-print-directory check-scan-top CHECK_OUT=$(FAULT_SCAN_USED)/register \
		CHECK_TOP_USED_SPARES=$(FAULT_SCAN_USED)/register/used_spares.csv 2>&1 | tee $(FAULT_SCAN_USED)/register/make.log; then \
		echo "$@: check-scan-top passed with a design register in the used list" >&2; exit 1; fi
	@[ ! -e $(FAULT_SCAN_USED)/register/scan_shift_top/scan_shift.log.tmp ] || \
		{ echo "$@: the simulation ran with a design register in the used list" >&2; exit 1; }
	@grep "^scan_flops: .* is not a spare flop of " $(FAULT_SCAN_USED)/register/make.log || \
		{ echo "$@: the count did not name the design register" >&2; exit 1; }

	$(PYTHON) scripts/plant_used_spares.py --spares $(CHECK_TOP_SPARES) --pick $(FAULT_USED_FLOP) \
		--out $(FAULT_SCAN_USED)/flop/used_spares.csv
	@if $(MAKE) --no-print-directory check-scan-top CHECK_OUT=$(FAULT_SCAN_USED)/flop \
		CHECK_TOP_USED_SPARES=$(FAULT_SCAN_USED)/flop/used_spares.csv; then \
		echo "$@: check-scan-top passed with $(FAULT_USED_FLOP) counted" >&2; exit 1; fi
	@log=$(FAULT_SCAN_USED)/flop/scan_shift_top/scan_shift.log.tmp; \
	[ -f $$log ] || { echo "$@: check-scan-top stopped before the simulation" >&2; exit 1; }; \
	found=$$(grep -o "the chains hold [0-9]* registers, the netlists [0-9]* scan flops" $$log) || \
		{ echo "$@: the simulation did not fail on the count" >&2; exit 1; }; \
	echo "$$found"; \
	set -- $$(echo "$$found" | tr -cs '0-9' ' '); \
	[ $$(( $$2 - $$1 )) -eq 1 ] || { echo "$@: the count is not one over the chains" >&2; exit 1; }; \
	echo "$@: check-scan-top failed with $(FAULT_USED_FLOP) counted, one scan flop over the chains"

# SPARE CLUSTERS
# Each level's spare list against its final DEF: every spare in place, fixed and tied, every
# cluster full, every register near a full cluster, and the spares' share of the cell area.
# The top's control units take the shorter reach. After a metal-only ECO of the top, the
# release's spare list stays as issued and CHECK_TOP_USED_SPARES names the spares that the ECO
# wired into logic. The used spares must then carry signals, and only the others are held to
# their ties.
SPARE_DENSE_UNITS := u_scheduler* u_regs* u_axil* u_hub.g_bank*u_arbiter*
check-spares: check-spares-tile check-spares-top
check-spares-tile: $(CHECK_OUT)/spares_tile.log
check-spares-top: $(CHECK_OUT)/spares_top.log

$(CHECK_OUT)/spares_tile.log: check-inputs scripts/check_spares.py flow/spare_plan.txt
	@$(call need,$(CHECK_TILE_DEF) $(CHECK_TILE_SPARES))
	mkdir -p $(@D)
	@$(call check_log,$(PYTHON) scripts/check_spares.py --level tile --def $(CHECK_TILE_DEF) --spares $(CHECK_TILE_SPARES) \
		--plan flow/spare_plan.txt --lef $(SC_LEF) --reach 200 --share-min 1.5 --share-max 3.0)

$(CHECK_OUT)/spares_top.log: check-inputs scripts/check_spares.py flow/spare_plan.txt
	@$(call need,$(CHECK_TOP_DEF) $(CHECK_TOP_SPARES) $(CHECK_MACRO_LEFS) $(CHECK_TOP_USED_SPARES))
	mkdir -p $(@D)
	@$(call check_log,$(PYTHON) scripts/check_spares.py --level top --def $(CHECK_TOP_DEF) --spares $(CHECK_TOP_SPARES) \
		--plan flow/spare_plan.txt --lef $(SC_LEF) $(foreach lef,$(CHECK_MACRO_LEFS),--lef $(lef)) --reach 200 --share-min 1.5 --share-max 3.0 \
		--dense-reach 180 $(foreach unit,$(SPARE_DENSE_UNITS),--dense-unit '$(unit)') \
		$(if $(CHECK_TOP_USED_SPARES),--used $(CHECK_TOP_USED_SPARES)))

# A used list that names spares which the release leaves tied must fail the check with one
# problem for each of them and no other problem.
FAULT_SPARES_USED ?= build/faults/spares_used
FAULT_USED_PICKS := spare_000_nand2 spare_000_flop1 spare_041_mux2
.PHONY: fault-spares-used
fault-spares-used: check-inputs scripts/plant_used_spares.py
	@$(call need,$(CHECK_TOP_SPARES))
	mkdir -p $(FAULT_SPARES_USED)
	$(PYTHON) scripts/plant_used_spares.py --spares $(CHECK_TOP_SPARES) $(foreach spare,$(FAULT_USED_PICKS),--pick $(spare)) \
		--out $(FAULT_SPARES_USED)/used_spares.csv
	rm -f $(FAULT_SPARES_USED)/spares_top.log $(FAULT_SPARES_USED)/spares_top.log.failed
	@if $(MAKE) --no-print-directory check-spares-top CHECK_OUT=$(FAULT_SPARES_USED) \
		CHECK_TOP_USED_SPARES=$(FAULT_SPARES_USED)/used_spares.csv; then \
		echo "$@: check-spares-top passed on the planted list" >&2; exit 1; fi
	@log=$(FAULT_SPARES_USED)/spares_top.log.failed; \
	[ -f $$log ] || { echo "$@: check-spares-top stopped before its verdict" >&2; exit 1; }; \
	for spare in $(FAULT_USED_PICKS); do \
		grep "^problem: $$spare is listed as used but " $$log || { echo "$@: no problem for $$spare" >&2; exit 1; }; \
	done; \
	other=$$(grep "^problem:" $$log | grep -vc " is listed as used but " || true); \
	[ $$other -eq 0 ] || { echo "$@: $$other other problems" >&2; exit 1; }; \
	echo "$@: check-spares-top failed on the $(words $(FAULT_USED_PICKS)) planted spares alone"

# SPARE PIN ACCESS
# Every pin of every unused spare must take a Via1 inside its Metal1 and a wire on Metal2 to
# Metal4 out to one gcell of the global route (7.2 um) from the pin, with every other net and
# cell held and the kit's spacing kept. Fill is left out, because a metal-only change refills.
# The shapes are read from the routed database, so the check needs the router's session.
# The shapes are taken 1 um further than the reach, for the widest spacing and a via's
# enclosure.
SPARE_ACCESS_REACH := 7.2
SPARE_ACCESS_MARGIN := 8.2
.PHONY: check-spare-access check-spare-access-tile check-spare-access-top fault-spare-access-r14
check-spare-access: check-spare-access-tile check-spare-access-top
check-spare-access-tile: $(CHECK_OUT)/spare_access/tile.log
check-spare-access-top: $(CHECK_OUT)/spare_access/top.log

# $(call spare_access,LEVEL,DATABASE,SPARE_LIST,USED_LIST)
define spare_access
$(CHECK_OUT)/spare_access/$(1).log: check-inputs scripts/spare_access_shapes.tcl scripts/check_spare_access.py
	@$$(call need,$(2) $(3) $(4))
	mkdir -p $$(@D)
	$$(call route,ACCESS_DB=$(2) ACCESS_SPARES=$(3) ACCESS_MARGIN=$(SPARE_ACCESS_MARGIN) \
		ACCESS_SHAPES=$$(@D)/$(1)_shapes.tsv,scripts/spare_access_shapes.tcl,$$(@D)/$(1)_shapes.log)
	@$$(call check_log,$(PYTHON) scripts/check_spare_access.py --level $(1) --shapes $$(@D)/$(1)_shapes.tsv --spares $(3) \
		$(if $(4),--used $(4)) --tech-lef $(TECH_LEF) --reach $(SPARE_ACCESS_REACH) --table $$(@D)/$(1)_pins.tsv)
endef
$(eval $(call spare_access,tile,$(CHECK_TILE_DB),$(CHECK_TILE_SPARES),))
$(eval $(call spare_access,top,$(CHECK_TOP_DB),$(CHECK_TOP_SPARES),$(CHECK_TOP_USED_SPARES)))

# Release 1.4's routed top must fail the check at the two output pins that release 1.5's
# change found shut in. RELEASE14_TOP names the folder that holds its 6_final.odb and
# 3_place_spares.csv.
RELEASE14_TOP ?=
FAULT_SPARE_ACCESS ?= build/faults/spare_access_r14
FAULT_ACCESS_PINS := spare_053_oai21/Y spare_049_inv/Y
fault-spare-access-r14: check-inputs
	@[ -n "$(RELEASE14_TOP)" ] || { echo "$@: RELEASE14_TOP must name the folder of release 1.4's routed top" >&2; exit 1; }
	rm -f $(FAULT_SPARE_ACCESS)/spare_access/top.log $(FAULT_SPARE_ACCESS)/spare_access/top.log.failed
	@if $(MAKE) --no-print-directory check-spare-access-top CHECK_OUT=$(FAULT_SPARE_ACCESS) \
		CHECK_TOP_DB=$(RELEASE14_TOP)/6_final.odb CHECK_TOP_SPARES=$(RELEASE14_TOP)/3_place_spares.csv CHECK_TOP_USED_SPARES=; then \
		echo "$@: check-spare-access-top passed on release 1.4's top" >&2; exit 1; fi
	@log=$(FAULT_SPARE_ACCESS)/spare_access/top.log.failed; \
	[ -f $$log ] || { echo "$@: check-spare-access-top stopped before its verdict" >&2; exit 1; }; \
	for pin in $(FAULT_ACCESS_PINS); do \
		grep "^no access: $$pin " $$log || { echo "$@: no failure at $$pin" >&2; exit 1; }; \
	done; \
	echo "$@: check-spare-access-top failed with $$(grep -c '^no access:' $$log) pins without access, $(FAULT_ACCESS_PINS) among them"

# DENSITY
# The tile has no TopMetal and is smaller than one of the kit's 800 um windows, so its own
# layers are held to the window limits, read from the kit's density deck on its GDS. The
# top's global and window rules are sign-off's, except the windows that overlap the notch,
# which the deck reads as empty beyond the L: each of those windows is judged here over its
# part inside prBoundary.
CHECK_TILE_GDS ?= $(CHECK_TILE_VIEWS)/allier_tile.gds
TILE_DENSITY_GOALS := Activ=25:65 Metal1=25:75 Metal2=25:75 Metal3=25:75 Metal4=25:75 Metal5=25:75
check-density-tile: $(CHECK_OUT)/density_tile.log
$(CHECK_OUT)/density_tile.log: check-inputs scripts/density_report.py
	@$(call need,$(CHECK_TILE_GDS))
	mkdir -p $(@D)
	@$(call check_log,$(KLAYOUT_PYTHON) scripts/density_report.py --gds $(CHECK_TILE_GDS) --top allier_tile \
		--out $(CHECK_OUT)/density_tile --threads 4 $(foreach goal,$(TILE_DENSITY_GOALS),--goal $(goal)))

check-density-windows: $(CHECK_OUT)/density_windows.log
$(CHECK_OUT)/density_windows.log: check-inputs scripts/density_windows.py
	@$(call need,$(CHECK_TOP_GDS) $(CHECK_TOP_SIGNOFF)/drc/density.lyrdb)
	mkdir -p $(@D)
	@$(call check_log,$(KLAYOUT_PYTHON) scripts/density_windows.py --gds $(CHECK_TOP_GDS) --top allier_top \
		--deck-report $(CHECK_TOP_SIGNOFF)/drc/density.lyrdb --threads 4)

# EXTRA DRC RULES
# The kit's residual rule set, which sign-off's deck leaves out, on the top's GDS. It takes
# about an hour, so it runs once on the final layout and is not one of the own checks. The
# runner exits with an error on markers too, and merges the two tables' reports into one, so
# the verdict is each table's own line that it completed and the count of the merged
# report's markers.
# Each run gets a new, empty folder, and the runner a process group of its own, which a stop
# of the recipe ends as a whole. A stopped run once lived on in a shared folder and took a
# later run's report with it.
DRC_EXTRA_THREADS ?= 4
.PHONY: check-drc-extra
check-drc-extra: $(CHECK_OUT)/drc_extra.log
$(CHECK_OUT)/drc_extra.log: check-inputs scripts/drc_markers.py
	@$(call need,$(CHECK_TOP_GDS))
	mkdir -p $(CHECK_OUT)
	@run=$$(mktemp -d $(abspath $(CHECK_OUT))/drc_extra.XXXXXX); \
	chmod 755 $$run; \
	echo "drc extra: $$run"; \
	set -m; \
	$(PYTHON) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(abspath $(CHECK_TOP_GDS)) \
		--topcell=allier_top --run_dir=$$run --no_feol --no_beol --no_offgrid --no_angle \
		--no_density --density_thr=$(DRC_EXTRA_THREADS) --mp=1 < /dev/null > $$run/run.log 2>&1 & runner=$$!; \
	trap 'kill -TERM -- -$$runner 2>/dev/null || true; wait $$runner || true; \
		echo "drc extra: stopped, process group $$runner ended" >&2; exit 143' INT TERM HUP; \
	wait $$runner || tail -5 $$run/run.log; \
	trap - INT TERM HUP; \
	$(call check_log,echo "run folder: $$run" && grep -H "tables 'main' completed" $$run/*_main.log \
		&& grep -H "maximum ruleSet completed" $$run/*_sg13g2_maximal.log \
		&& $(PYTHON) scripts/drc_markers.py --require _full $$run/*.lyrdb)

# FORWARD DELAY CELLS
# Delay cells on the tile's forward data branches, found on each branch's shortest path at
# the fast corner with sign-off's parasitics and constraints, against release 1.7's goal.
FORWARD_DELAY_CELL_GOAL := 289
check-forward-delay-cells: $(CHECK_OUT)/forward_delay_cells.log
$(CHECK_OUT)/forward_delay_cells.log: check-inputs scripts/forward_hold_parts.tcl scripts/check_forward_delay_cells.py
	@$(call need,$(CHECK_TILE_DEF) $(CHECK_TILE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
		$(CHECK_TILE_SIGNOFF)/timing/func/fast_1p32V_m40C/effective.sdc)
	mkdir -p $(@D)
	env PARTS_CORNERS=one PARTS_LAYOUT=$(CHECK_TILE_DEF) PARTS_SPEF=$(CHECK_TILE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
		PARTS_SDC=$(CHECK_TILE_SIGNOFF)/timing/func/fast_1p32V_m40C/effective.sdc PARTS_OUT=$(@D)/forward_parts.tsv \
		$(OPENROAD) -no_splash -exit scripts/forward_hold_parts.tcl > $(@D)/forward_parts.log 2>&1 \
		|| { tail -20 $(@D)/forward_parts.log; exit 1; }
	@$(call check_log,$(PYTHON) scripts/check_forward_delay_cells.py $(@D)/forward_parts.tsv --goal $(FORWARD_DELAY_CELL_GOAL))

# Release 1.6's tile, with two delay cells on most forward inputs, must fail the goal.
FAULT_FORWARD_DELAY_LAYOUT ?= build/r16/tile
FAULT_FORWARD_DELAY_RUN ?= build/r16/signoff/allier_tile
.PHONY: fault-forward-delay-cells
fault-forward-delay-cells:
	@if $(MAKE) --no-print-directory check-forward-delay-cells CHECK_OUT=build/faults/forward_delay_cells \
		CHECK_TILE_DEF=$(FAULT_FORWARD_DELAY_LAYOUT)/6_final.def CHECK_TILE_SIGNOFF=$(FAULT_FORWARD_DELAY_RUN); then \
		echo "$@: check-forward-delay-cells passed on release 1.6's tile" >&2; exit 1; fi
	@grep -q "^FAIL  [0-9]* delay cells on the forward data branches" build/faults/forward_delay_cells/forward_delay_cells.log.failed \
		|| { echo "$@: the check stopped before its count" >&2; exit 1; }
	@echo "$@: check-forward-delay-cells failed on release 1.6's tile: $$(cut -c7- build/faults/forward_delay_cells/forward_delay_cells.log.failed)"
