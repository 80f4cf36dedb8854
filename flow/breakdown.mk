# CELL BREAKDOWN OF THE TOP
# The top is synthesized three times with the flow's settings: flat as in the flow, with every
# module kept so that the cells can be counted by unit, and as a trial that may drop constant
# registers and join equal ones. None of the netlists goes further.
BREAKDOWN := build/breakdown
BREAKDOWN_WORDS = "macro_libs=$(TOP_MACRO_LIBS)" "macro_lefs=$(TOP_MACRO_LEFS)" blackboxes=allier_tile \
	"resets=rst_n cfg_rst_n" clock_gate=sg13g2_slgcp_1

# The tile's slow view is read where it exists but is no prerequisite, because its rule would
# run the tile's flow in a folder that other runs share.
BREAKDOWN_INPUTS := $(TOP_RTL) $(TOP_SDC) tools/synth.tcl designs/allier_top.json

.PHONY: breakdown
breakdown: $(BREAKDOWN)/flat/cells.txt $(BREAKDOWN)/kept/cells.txt $(BREAKDOWN)/trial/cells.txt scripts/cell_breakdown.py
	$(PYTHON) scripts/cell_breakdown.py --cells $(BREAKDOWN)/kept/cells.txt --registers $(BREAKDOWN)/kept/registers.tsv \
		--flat $(BREAKDOWN)/flat/cells.txt --trial-cells $(BREAKDOWN)/trial/cells.txt \
		--trial-registers $(BREAKDOWN)/trial/registers.tsv --document doc/cell_count.rst

$(BREAKDOWN)/flat/cells.txt: $(BREAKDOWN_INPUTS)
	mkdir -p $(@D)
	$(call synthesize,allier_top,$(TOP_RTL),$(TOP_SDC),$(@D),$(BREAKDOWN_WORDS))

$(BREAKDOWN)/kept/cells.txt: $(BREAKDOWN_INPUTS)
	mkdir -p $(@D)
	$(call synthesize,allier_top,$(TOP_RTL),$(TOP_SDC),$(@D),$(BREAKDOWN_WORDS) hierarchy=kept)

$(BREAKDOWN)/trial/cells.txt: $(BREAKDOWN_INPUTS)
	mkdir -p $(@D)
	$(call synthesize_trial,allier_top,$(TOP_RTL),$(TOP_SDC),$(@D),$(BREAKDOWN_WORDS))

# POWER BREAKDOWN
# Reads a sign-off run of each level, with its power, layout and parasitics, and splits the
# power by group and by unit. Each register's power at its clock pin comes from a second
# power analysis with its data pins held still.
POWER_TOP_RUN ?= build/signoff/allier_top
POWER_TILE_RUN ?= build/signoff/allier_tile
POWER_OUT ?= build/power

.PHONY: power-breakdown
power-breakdown: scripts/power_breakdown.py scripts/power_clock_pins.tcl
	mkdir -p $(POWER_OUT)
	for level in top tile; do \
		run=$$( [ $$level = top ] && echo $(POWER_TOP_RUN) || echo $(POWER_TILE_RUN) ); \
		env "POWER_LIBS=$(TYP_LIB_FILES) $$(ls $$run/power/macro*.lib 2>/dev/null | tr '\n' ' ')" \
			POWER_ODB=$$run/layout/final.odb POWER_SPEF=$$run/parasitics/typ_1p20V_25C.spef \
			POWER_PORTS_SDC=$$run/power/ports.sdc POWER_ACTIVITY=$$run/activity/activity.tcl \
			POWER_REGISTER_CELLS='^sg13g2_s?dfrbp' POWER_OUT=$(POWER_OUT)/$${level}_registers.tsv \
			$(OPENROAD) -no_splash -exit scripts/power_clock_pins.tcl > $(POWER_OUT)/$${level}_registers.log 2>&1 \
			|| { tail -20 $(POWER_OUT)/$${level}_registers.log; exit 1; }; \
		grep "^registers" $(POWER_OUT)/$${level}_registers.log; \
	done
	tile_mw=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
		$(POWER_TILE_RUN)/report.json); \
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_TILE_RUN) --registers $(POWER_OUT)/tile_registers.tsv \
		--level tile --out $(POWER_OUT)/tile.rst; \
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_TOP_RUN) --registers $(POWER_OUT)/top_registers.tsv \
		--level top --tile-mw $$tile_mw --out $(POWER_OUT)/top.rst

# TILE BREAKDOWN
# Cell area and power of one sign-off run of the tile by group. Hold and delay cells are split
# by the ports that start their paths.
BREAKDOWN_TILE_RUN ?= build/signoff/allier_tile
BREAKDOWN_TILE_OUT ?= build/breakdown_tile

.PHONY: tile-breakdown
tile-breakdown: scripts/tile_groups.tcl scripts/chain_hold_delay.tcl scripts/tile_breakdown.py
	mkdir -p $(BREAKDOWN_TILE_OUT)
	env GROUPS_LIBS=$(TYP_LIB_FILES) GROUPS_ODB=$(BREAKDOWN_TILE_RUN)/layout/final.odb GROUPS_OUT=$(BREAKDOWN_TILE_OUT)/groups.tsv \
		$(OPENROAD) -no_splash -exit scripts/tile_groups.tcl > $(BREAKDOWN_TILE_OUT)/groups.log 2>&1 \
		|| { tail -20 $(BREAKDOWN_TILE_OUT)/groups.log; exit 1; }
	env HOLD_LIBS=$(FAST_LIB_FILES) HOLD_ODB=$(BREAKDOWN_TILE_RUN)/layout/final.odb \
		HOLD_SPEF=$(BREAKDOWN_TILE_RUN)/parasitics/fast_1p32V_m40C.spef \
		HOLD_SDC=$(BREAKDOWN_TILE_RUN)/timing/func/fast_1p32V_m40C/effective.sdc HOLD_OUT=$(BREAKDOWN_TILE_OUT)/hold_fast.tsv \
		$(OPENROAD) -no_splash -exit scripts/chain_hold_delay.tcl > $(BREAKDOWN_TILE_OUT)/hold_fast.log 2>&1 \
		|| { tail -20 $(BREAKDOWN_TILE_OUT)/hold_fast.log; exit 1; }
	$(PYTHON) scripts/tile_breakdown.py --groups $(BREAKDOWN_TILE_OUT)/groups.tsv --power $(BREAKDOWN_TILE_RUN)/power/instances.tsv \
		--report $(BREAKDOWN_TILE_RUN)/report.json --hold-delay $(BREAKDOWN_TILE_OUT)/hold_fast.tsv --out $(BREAKDOWN_TILE_OUT)/tile.rst

# Worst setup and hold from the chain and scan inputs and between registers, for each mode and
# corner of the same run, on its parasitics and its effective constraints.
.PHONY: tile-port-slack
tile-port-slack: scripts/tile_port_slack.tcl
	mkdir -p $(BREAKDOWN_TILE_OUT)
	for mode in func scan_shift; do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
		env PORT_LIBS=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$corner.lib PORT_ODB=$(BREAKDOWN_TILE_RUN)/layout/final.odb \
			PORT_SPEF=$(BREAKDOWN_TILE_RUN)/parasitics/$$corner.spef PORT_SDC=$(BREAKDOWN_TILE_RUN)/timing/$$mode/$$corner/effective.sdc \
			PORT_OUT=$(BREAKDOWN_TILE_OUT)/port_slack_$${mode}_$$corner.tsv \
			$(OPENROAD) -no_splash -exit scripts/tile_port_slack.tcl > $(BREAKDOWN_TILE_OUT)/port_slack_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(BREAKDOWN_TILE_OUT)/port_slack_$${mode}_$$corner.log; exit 1; }; \
		sed "1d; s/^/$$mode $$corner\t/" $(BREAKDOWN_TILE_OUT)/port_slack_$${mode}_$$corner.tsv; \
	done; done

# RELEASE 1.6 FORWARD BUFFER
# The tile's forward buffer on a routed layout of release 1.4 and its sign-off run: cells and
# power by group, hold of each forward data branch once its multiplexer goes, the setup of the
# fwd_out_ready cone against a gate enable, and the goals that follow. The run must have signed
# off exactly the layout's DEF.
BREAKDOWN_16_LAYOUT ?= build/tile
BREAKDOWN_16_RUN ?= build/signoff/allier_tile
BREAKDOWN_16_TOP_RUN ?= build/signoff/allier_top
BREAKDOWN_16_OUT ?= build/breakdown_16
BREAKDOWN_16_HOLD_CELLS := sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

.PHONY: breakdown-16
breakdown-16: $(BREAKDOWN_16_OUT)/forward.rst

$(BREAKDOWN_16_OUT)/layout.ok: $(BREAKDOWN_16_LAYOUT)/6_final.def $(BREAKDOWN_16_RUN)/report.json
	mkdir -p $(@D)
	signed=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"]["build/tile/6_final.def"])' \
		$(BREAKDOWN_16_RUN)/report.json); \
	[ "$$(sha256sum < $< | cut -d' ' -f1)" = "$$signed" ] || { echo "$< is not the DEF that $(BREAKDOWN_16_RUN) signed off"; exit 1; }
	touch $@

$(BREAKDOWN_16_OUT)/forward_cells.tsv: scripts/forward_buffer_cells.tcl $(BREAKDOWN_16_OUT)/layout.ok
	env FORWARD_LIBS=$(TYP_LIB_FILES) FORWARD_DEF=$(BREAKDOWN_16_LAYOUT)/6_final.def FORWARD_OUT=$@ \
		$(OPENROAD) -no_splash -exit $< > $(@D)/forward_cells.log 2>&1 || { tail -20 $(@D)/forward_cells.log; exit 1; }

$(BREAKDOWN_16_OUT)/groups.tsv: scripts/tile_groups.tcl $(BREAKDOWN_16_OUT)/layout.ok
	env GROUPS_LIBS=$(TYP_LIB_FILES) GROUPS_ODB=$(BREAKDOWN_16_RUN)/layout/final.odb GROUPS_OUT=$@ \
		$(OPENROAD) -no_splash -exit $< > $(@D)/groups.log 2>&1 || { tail -20 $(@D)/groups.log; exit 1; }

$(BREAKDOWN_16_OUT)/registers.tsv: scripts/power_clock_pins.tcl $(BREAKDOWN_16_OUT)/layout.ok
	env POWER_LIBS=$(TYP_LIB_FILES) POWER_ODB=$(BREAKDOWN_16_RUN)/layout/final.odb \
		POWER_SPEF=$(BREAKDOWN_16_RUN)/parasitics/typ_1p20V_25C.spef POWER_PORTS_SDC=$(BREAKDOWN_16_RUN)/power/ports.sdc \
		POWER_ACTIVITY=$(BREAKDOWN_16_RUN)/activity/activity.tcl POWER_REGISTER_CELLS='^sg13g2_s?dfrbp' POWER_OUT=$@ \
		$(OPENROAD) -no_splash -exit $< > $(@D)/registers.log 2>&1 || { tail -20 $(@D)/registers.log; exit 1; }

# One corner a session, as sign-off times it.
$(BREAKDOWN_16_OUT)/forward_hold.tsv: scripts/forward_hold.tcl $(BREAKDOWN_16_OUT)/forward_cells.tsv
	env HOLD_LIBS=$(FAST_LIB_FILES) HOLD_DEF=$(BREAKDOWN_16_LAYOUT)/6_final.def \
		HOLD_SPEF=$(BREAKDOWN_16_RUN)/parasitics/fast_1p32V_m40C.spef \
		HOLD_SDC=$(BREAKDOWN_16_RUN)/timing/func/fast_1p32V_m40C/effective.sdc HOLD_CELLS=$(@D)/forward_cells.tsv \
		HOLD_CELL=sg13g2_dlygate4sd3_1 "HOLD_REPAIR_CELLS=$(BREAKDOWN_16_HOLD_CELLS)" HOLD_DELAYS=$(@D)/hold_delays.tsv HOLD_OUT=$@ \
		$(OPENROAD) -no_splash -exit $< > $(@D)/forward_hold.log 2>&1 || { tail -20 $(@D)/forward_hold.log; exit 1; }

$(BREAKDOWN_16_OUT)/ready_setup.tsv: scripts/forward_ready_setup.tcl $(BREAKDOWN_16_OUT)/layout.ok
	env READY_LIBS=$(SLOW_LIB_FILES) READY_DEF=$(BREAKDOWN_16_LAYOUT)/6_final.def \
		READY_SPEF=$(BREAKDOWN_16_RUN)/parasitics/slow_1p08V_125C.spef \
		READY_SDC=$(BREAKDOWN_16_RUN)/timing/func/slow_1p08V_125C/effective.sdc READY_GATE_CELL=sg13g2_slgcp_1 READY_OUT=$@ \
		$(OPENROAD) -no_splash -exit $< > $(@D)/ready_setup.log 2>&1 || { tail -20 $(@D)/ready_setup.log; exit 1; }

# The bench run whose activity sign-off's power reads, on the RTL, with a counter of the
# forward buffer's loads bound into it.
$(BREAKDOWN_16_OUT)/loads.log: scripts/forward_load_counts.sv $(TILE_RTL) tb/allier_tile_tb.sv
	mkdir -p $(@D)
	$(call simulate_bench,allier_tile_tb,$(TILE_RTL) $(TILE_MODELS) tb/allier_tile_tb.sv $< +test=features +period_ns=7.3,$@) \
		|| { tail -20 $@; exit 1; }
	grep -q "BENCH PASS" $@

# Margins: tile area, the spread of the chain hold repair between release 1.3's three layouts,
# to which the script adds the route stage's repair to its own target; tile power, what release
# 1.4's relayout moved outside its planned change; top power, as release 1.4's goal.
$(BREAKDOWN_16_OUT)/forward.rst: scripts/forward_breakdown.py scripts/tile_breakdown.py $(addprefix $(BREAKDOWN_16_OUT)/,\
		forward_cells.tsv groups.tsv registers.tsv forward_hold.tsv ready_setup.tsv loads.log)
	$(PYTHON) $< --groups $(@D)/groups.tsv --forward $(@D)/forward_cells.tsv --power $(BREAKDOWN_16_RUN)/power/instances.tsv \
		--registers $(@D)/registers.tsv --report $(BREAKDOWN_16_RUN)/report.json --top-report $(BREAKDOWN_16_TOP_RUN)/report.json \
		--hold $(@D)/forward_hold.tsv --hold-cells $(@D)/hold_delays.tsv --ready $(@D)/ready_setup.tsv --loads $(@D)/loads.log \
		--gate-area 30.8448 --area-spread 3950 --power-margin 0.030 --top-power-margin 0.50 --top-area-goal 890700 --out $@

# FORWARD HOLD BY PART
# Each forward data branch's hold split into its parts on a release's routed tile and at its
# tree stage, beside an older release, with the stage at which each hold cell came. The tree
# stage is timed as the flow timed it, with the constraints of the release's own commit.
BREAKDOWN_17_OUT ?= build/breakdown_17
BREAKDOWN_17_LAYOUT ?= build/tile
BREAKDOWN_17_RUN ?= build/signoff/allier_tile
BREAKDOWN_17_COMMIT ?= eb5201b
BREAKDOWN_17_BASE_LAYOUT ?= build/r14/tile
BREAKDOWN_17_BASE_RUN ?= build/signoff/tile14_release
BREAKDOWN_17_BASE_COMMIT ?= dd42eee
BREAKDOWN_17_MARGIN ?= 0.06
BREAKDOWN_17_RELIEF ?= 0.11
BREAKDOWN_17_STAGES := 4_cts 5_1_grt 5_2_route 6_final
BREAKDOWN_17_VIEWS := $(foreach release,new base,$(foreach view,signoff tree,$(BREAKDOWN_17_OUT)/$(release)_$(view).tsv))

.PHONY: breakdown-17
breakdown-17: $(BREAKDOWN_17_OUT)/forward_hold.rst $(BREAKDOWN_17_OUT)/view_setup.tsv

breakdown_17_layout_new := $(BREAKDOWN_17_LAYOUT)
breakdown_17_layout_base := $(BREAKDOWN_17_BASE_LAYOUT)
breakdown_17_run_new := $(BREAKDOWN_17_RUN)
breakdown_17_run_base := $(BREAKDOWN_17_BASE_RUN)
breakdown_17_commit_new := $(BREAKDOWN_17_COMMIT)
breakdown_17_commit_base := $(BREAKDOWN_17_BASE_COMMIT)

$(BREAKDOWN_17_OUT)/%.ok:
	mkdir -p $(@D)
	signed=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"]["build/tile/6_final.def"])' \
		$(breakdown_17_run_$*)/report.json); \
	[ "$$(sha256sum < $(breakdown_17_layout_$*)/6_final.def | cut -d' ' -f1)" = "$$signed" ] \
		|| { echo "$(breakdown_17_layout_$*)/6_final.def is not the DEF that $(breakdown_17_run_$*) signed off"; exit 1; }
	git show $(breakdown_17_commit_$*):constraints/allier_tile_func.sdc > $(@D)/$*_flow.sdc
	touch $@

$(BREAKDOWN_17_OUT)/%_signoff.tsv: scripts/forward_hold_parts.tcl $(BREAKDOWN_17_OUT)/%.ok
	env PARTS_CORNERS=one PARTS_LAYOUT=$(breakdown_17_layout_$*)/6_final.def \
		PARTS_SPEF=$(breakdown_17_run_$*)/parasitics/fast_1p32V_m40C.spef \
		PARTS_SDC=$(breakdown_17_run_$*)/timing/func/fast_1p32V_m40C/effective.sdc PARTS_OUT=$@ \
		$(OPENROAD) -no_splash -exit $< > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

$(BREAKDOWN_17_OUT)/%_tree.tsv: scripts/forward_hold_parts.tcl $(BREAKDOWN_17_OUT)/%.ok
	$(call route,PARTS_CORNERS=flow PARTS_ESTIMATE=-placement PARTS_LAYOUT=$(breakdown_17_layout_$*)/4_cts.odb \
		PARTS_SDC=$(@D)/$*_flow.sdc PARTS_OUT=$@,$<,$(@:.tsv=.log))

$(BREAKDOWN_17_OUT)/names_%.tsv: scripts/hold_cell_names.tcl $(BREAKDOWN_17_OUT)/new.ok
	$(call route,NAMES_LAYOUT=$(BREAKDOWN_17_LAYOUT)/$*.odb NAMES_OUT=$@,$<,$(@:.tsv=.log))

$(BREAKDOWN_17_OUT)/forward_hold.rst: scripts/forward_hold_report.py $(BREAKDOWN_17_VIEWS) \
		$(foreach stage,$(BREAKDOWN_17_STAGES),$(BREAKDOWN_17_OUT)/names_$(stage).tsv)
	$(PYTHON) $< --view "new, sign-off" $(@D)/new_signoff.tsv --view "new, tree stage" $(@D)/new_tree.tsv \
		--view "base, sign-off" $(@D)/base_signoff.tsv --view "base, tree stage" $(@D)/base_tree.tsv \
		--stages tree $(@D)/names_4_cts.tsv --stages "global route" $(@D)/names_5_1_grt.tsv \
		--stages "detailed route" $(@D)/names_5_2_route.tsv --stages final $(@D)/names_6_final.tsv \
		--margin $(BREAKDOWN_17_MARGIN) --relief $(BREAKDOWN_17_RELIEF) --out $@

$(BREAKDOWN_17_OUT)/view_setup.tsv: scripts/view_input_setup.py $(BREAKDOWN_17_OUT)/new.ok $(BREAKDOWN_17_OUT)/base.ok
	$(PYTHON) $< --view base $(BREAKDOWN_17_BASE_LAYOUT)/views/allier_tile_slow_1p08V_125C.lib \
		--view new $(BREAKDOWN_17_LAYOUT)/views/allier_tile_slow_1p08V_125C.lib > $@
	cat $@

# RELEASE 1.7 TOP AREA SPLIT
# The top is synthesized on two views of the tile, release 1.6's (NEW) and release 1.5's (OLD),
# and on hybrids of release 1.6's slow view that take some of tile 0's forward pins from
# release 1.5's. The top's area moves by some 9,000 um2 with any small change of synthesis's
# input, so the two views and two hybrids run over several seeds, and three outputs of the tile
# are moved by fixed steps at seed 0.
BREAKDOWN_17_NEW_VIEWS ?= build/tile/views
BREAKDOWN_17_OLD_VIEWS ?=
BREAKDOWN_17_TOP_OUT ?= build/breakdown_17_top
BREAKDOWN_17_SEEDS ?= 0 1 2 3 4 5 6 7
BREAKDOWN_17_NEW_LIB = $(BREAKDOWN_17_NEW_VIEWS)/allier_tile_slow_1p08V_125C.lib
BREAKDOWN_17_OLD_LIB = $(BREAKDOWN_17_OLD_VIEWS)/allier_tile_slow_1p08V_125C.lib
BREAKDOWN_17_SRAM_LIBS := $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
BREAKDOWN_17_SRAM_LEFS := $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
BREAKDOWN_17_TOP_VIEWS := $(BREAKDOWN_17_TOP_OUT)/views
BREAKDOWN_17_SEEDED := new old setup ready
BREAKDOWN_17_SHIFTS := fwd_in_ready-300ps fwd_in_ready-100ps fwd_in_ready-20ps fwd_in_ready-10ps fwd_in_ready+100ps \
	cp_req_valid-300ps ret_out_valid-300ps
BREAKDOWN_17_RUNS := $(foreach variant,$(BREAKDOWN_17_SEEDED),$(foreach seed,$(BREAKDOWN_17_SEEDS),$(variant).$(seed))) \
	pins.0 $(addsuffix .0,$(BREAKDOWN_17_SHIFTS))

.PHONY: breakdown-17-top
breakdown-17-top: $(BREAKDOWN_17_TOP_OUT)/top_split.rst

ifneq ($(filter breakdown-17-top%,$(MAKECMDGOALS)),)
ifeq ($(BREAKDOWN_17_OLD_VIEWS),)
$(error breakdown-17-top: give BREAKDOWN_17_OLD_VIEWS, the folder of release 1.5's tile views)
endif
endif

# The views are read, not made: their rules would run the tile's flow. The record of their sums
# changes only with them, so the runs below follow it.
$(BREAKDOWN_17_TOP_OUT)/inputs.ok: FORCE
	for views in $(BREAKDOWN_17_NEW_VIEWS) $(BREAKDOWN_17_OLD_VIEWS); do \
		for file in allier_tile.lef allier_tile_slow_1p08V_125C.lib; do \
			[ -s $$views/$$file ] || { echo "breakdown-17-top: $$views/$$file is missing"; exit 1; }; done; done
	mkdir -p $(@D)
	sha256sum $(BREAKDOWN_17_NEW_LIB) $(BREAKDOWN_17_OLD_LIB) $(BREAKDOWN_17_NEW_VIEWS)/allier_tile.lef \
		$(BREAKDOWN_17_OLD_VIEWS)/allier_tile.lef > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: FORCE
FORCE:

# HYBRID VIEWS
# $(call breakdown_17_hybrid,NAME,WORDS): release 1.6's slow view with the generator's WORDS.
define breakdown_17_hybrid
$(BREAKDOWN_17_TOP_VIEWS)/$(1).lib: scripts/hybrid_liberty.py $(BREAKDOWN_17_TOP_OUT)/inputs.ok
	mkdir -p $$(@D)
	$(PYTHON) $$< --base $(BREAKDOWN_17_NEW_LIB) $(2) --out $$@ > $$@.log || { cat $$@.log; exit 1; }
	cat $$@.log
endef

$(eval $(call breakdown_17_hybrid,setup,--donor $(BREAKDOWN_17_OLD_LIB) --pins 'fwd_in_data[*]' fwd_in_kind fwd_in_valid \
	--part setup --expect-pins 156))
$(eval $(call breakdown_17_hybrid,ready,--donor $(BREAKDOWN_17_OLD_LIB) --pins fwd_in_ready --part arcs --expect-pins 1))
$(eval $(call breakdown_17_hybrid,pins,--donor $(BREAKDOWN_17_OLD_LIB) --pins 'fwd_in_*' --part pin --expect-pins 157))
$(eval $(call breakdown_17_hybrid,fwd_in_ready-300ps,--pins fwd_in_ready --part arcs --shift -0.300))
$(eval $(call breakdown_17_hybrid,fwd_in_ready-100ps,--pins fwd_in_ready --part arcs --shift -0.100))
$(eval $(call breakdown_17_hybrid,fwd_in_ready-20ps,--pins fwd_in_ready --part arcs --shift -0.020))
$(eval $(call breakdown_17_hybrid,fwd_in_ready-10ps,--pins fwd_in_ready --part arcs --shift -0.010))
$(eval $(call breakdown_17_hybrid,fwd_in_ready+100ps,--pins fwd_in_ready --part arcs --shift +0.100))
$(eval $(call breakdown_17_hybrid,cp_req_valid-300ps,--pins 'cp_req_valid[*]' --part arcs --shift -0.300))
$(eval $(call breakdown_17_hybrid,ret_out_valid-300ps,--pins ret_out_valid --part arcs --shift -0.300))

# SYNTHESIS
# $(call breakdown_17_synthesis,VARIANT,TILE_LIB,TILE_LEF,HYBRID): one rule for VARIANT.SEED.
define breakdown_17_synthesis
$(BREAKDOWN_17_TOP_OUT)/synth/$(1).%/cells.txt: $(BREAKDOWN_INPUTS) $(BREAKDOWN_17_TOP_OUT)/inputs.ok $(4)
	mkdir -p $$(@D)
	$$(call synthesize,allier_top,$(TOP_RTL),$(TOP_SDC),$$(@D),"macro_libs=$(BREAKDOWN_17_SRAM_LIBS) $(2)" \
		"macro_lefs=$(BREAKDOWN_17_SRAM_LEFS) $(3)" blackboxes=allier_tile "resets=rst_n cfg_rst_n" \
		clock_gate=sg13g2_slgcp_1 seed=$$*)
	grep -E "^(cells|area)" $$(@D)/results.txt
	rm -rf $$(@D)/stages
endef

$(eval $(call breakdown_17_synthesis,new,$(BREAKDOWN_17_NEW_LIB),$(BREAKDOWN_17_NEW_VIEWS)/allier_tile.lef))
$(eval $(call breakdown_17_synthesis,old,$(BREAKDOWN_17_OLD_LIB),$(BREAKDOWN_17_OLD_VIEWS)/allier_tile.lef))
$(foreach hybrid,setup ready pins $(BREAKDOWN_17_SHIFTS),$(eval $(call breakdown_17_synthesis,$(hybrid),\
	$(BREAKDOWN_17_TOP_VIEWS)/$(hybrid).lib,$(BREAKDOWN_17_NEW_VIEWS)/allier_tile.lef,$(BREAKDOWN_17_TOP_VIEWS)/$(hybrid).lib)))

# PATHS
# $(call breakdown_17_paths,CASE,RUN,TILE_LIB): the forward inputs and fwd_in_ready of tile 0 on
# the netlist of RUN, timed with TILE_LIB.
define breakdown_17_paths
$(BREAKDOWN_17_TOP_OUT)/timing/$(1)/to.txt: $(BREAKDOWN_17_TOP_OUT)/synth/$(2)/cells.txt $(BREAKDOWN_17_TOP_OUT)/inputs.ok \
		$(filter $(BREAKDOWN_17_TOP_VIEWS)/%,$(3)) tools/path_report.tcl
	mkdir -p $$(@D)
	$$(call report_paths,$(BREAKDOWN_17_TOP_OUT)/synth/$(2)/allier_top.v,$(TOP_SDC),$(BREAKDOWN_17_SRAM_LIBS) $(3),$$(@D),\
		"to=u_tile0/fwd_in_data[*] u_tile0/fwd_in_kind u_tile0/fwd_in_valid" through=u_tile0/fwd_in_ready)
	grep "^path_report" $$(@D)/path_report.log
endef

$(eval $(call breakdown_17_paths,new,new.0,$(BREAKDOWN_17_NEW_LIB)))
$(eval $(call breakdown_17_paths,new_on_old,new.0,$(BREAKDOWN_17_OLD_LIB)))
$(eval $(call breakdown_17_paths,old,old.0,$(BREAKDOWN_17_OLD_LIB)))
$(eval $(call breakdown_17_paths,ready,ready.0,$(BREAKDOWN_17_TOP_VIEWS)/ready.lib))

# TABLES
$(BREAKDOWN_17_TOP_OUT)/top_split.rst: scripts/top_split.py scripts/netlist_cones.py scripts/hybrid_liberty.py \
		$(addprefix $(BREAKDOWN_17_TOP_OUT)/synth/,$(addsuffix /cells.txt,$(BREAKDOWN_17_RUNS))) \
		$(addprefix $(BREAKDOWN_17_TOP_OUT)/timing/,$(addsuffix /to.txt,new new_on_old old ready))
	$(PYTHON) $< --synth $(BREAKDOWN_17_TOP_OUT)/synth --timing $(BREAKDOWN_17_TOP_OUT)/timing --variants new old setup ready pins \
		--seeded $(BREAKDOWN_17_SEEDED) --seeds $(BREAKDOWN_17_SEEDS) --shifts $(BREAKDOWN_17_SHIFTS) \
		--new-lib $(BREAKDOWN_17_NEW_LIB) --old-lib $(BREAKDOWN_17_OLD_LIB) --cell-lib $(SLOW_LIB_FILES) \
		--macro-libs $(BREAKDOWN_17_SRAM_LIBS) --out $@ --pins-out $(@D)/top_split_pins.rst

# The table script and the hybrid generator on planted faults, each of which must stop them.
.PHONY: breakdown-17-top-faults
breakdown-17-top-faults: scripts/top_split_faults.py $(BREAKDOWN_17_TOP_OUT)/top_split.rst
	$(PYTHON) $< --synth $(BREAKDOWN_17_TOP_OUT)/synth --timing $(BREAKDOWN_17_TOP_OUT)/timing --new-lib $(BREAKDOWN_17_NEW_LIB) \
		--old-lib $(BREAKDOWN_17_OLD_LIB) --cell-lib $(SLOW_LIB_FILES) --macro-libs $(BREAKDOWN_17_SRAM_LIBS) \
		--out $(BREAKDOWN_17_TOP_OUT)/faults

# RELEASE 2.0 BREAKDOWN
# Release 1.7's routed tile, top and flat netlist timed at the 150 MHz grade, with sign-off's
# parasitics, in both modes and at both corners. The run and view folders may point into a
# clean clone of release 1.7.
BREAKDOWN_20_OUT ?= build/breakdown_20
BREAKDOWN_20_COMMIT ?= d0bcc42
BREAKDOWN_20_PERIOD ?= 6.666
BREAKDOWN_20_TILE_RUN ?= build/r17/signoff/allier_tile
BREAKDOWN_20_TOP_RUN ?= build/r17/signoff/allier_top
BREAKDOWN_20_TILE_VIEWS ?= build/r17/tile/views
BREAKDOWN_20_MODES := func scan_shift
BREAKDOWN_20_CORNERS := slow_1p08V_125C fast_1p32V_m40C
BREAKDOWN_20_SESSIONS := $(foreach level,tile top flat,$(foreach mode,$(BREAKDOWN_20_MODES),\
	$(foreach corner,$(BREAKDOWN_20_CORNERS),$(BREAKDOWN_20_OUT)/$(level)/$(mode)/$(corner)/paths.tsv))) \
	$(BREAKDOWN_20_OUT)/period/r17/paths.tsv $(BREAKDOWN_20_OUT)/period/grade/paths.tsv
BREAKDOWN_20_SDC = $(BREAKDOWN_20_OUT)/constraints

.PHONY: breakdown-20
breakdown-20: $(BREAKDOWN_20_OUT)/breakdown.rst

# CONSTRAINTS
# The release's functional SDCs with the period and every budget that derives from it
# substituted. The substitution reproduces the 150 MHz constraints exactly (clk 6.666 ns,
# cfg_clk 13.332 ns, tile budgets 2.746, 4.146, 4.946 and 2.946 ns, top scan ports 1.6665 and
# 3.333 ns). Scan shift keeps its 40 ns and is copied as it stands.
$(BREAKDOWN_20_SDC)/allier_%_func.sdc: scripts/grade_constraints.py
	mkdir -p $(@D)
	git show $(BREAKDOWN_20_COMMIT):constraints/allier_$*_func.sdc \
		| $(PYTHON) $< --level $* --period $(BREAKDOWN_20_PERIOD) - --out $@

$(BREAKDOWN_20_SDC)/allier_%_scan_shift.sdc:
	mkdir -p $(@D)
	git show $(BREAKDOWN_20_COMMIT):constraints/allier_$*_scan_shift.sdc > $@

# The tile's views are written without the ports' drivers.
$(BREAKDOWN_20_SDC)/views_r17.sdc:
	mkdir -p $(@D)
	git show $(BREAKDOWN_20_COMMIT):constraints/allier_tile_func.sdc | grep -v '^set_driving_cell' > $@

$(BREAKDOWN_20_SDC)/views_grade.sdc: $(BREAKDOWN_20_SDC)/allier_tile_func.sdc
	grep -v '^set_driving_cell' $< > $@

# SESSIONS
# Each level is linked from its routed netlist, the top alone with the tile's views at
# release 1.7's period, as sign-off timed it.
breakdown_20_corner = $(word 3,$(subst /, ,$(patsubst $(BREAKDOWN_20_OUT)/%,%,$(1))))
breakdown_20_mode = $(word 2,$(subst /, ,$(patsubst $(BREAKDOWN_20_OUT)/%,%,$(1))))
breakdown_20_sdc = $(BREAKDOWN_20_SDC)/allier_$(1)_$(call breakdown_20_mode,$(2)).sdc

$(BREAKDOWN_20_OUT)/tile/%/paths.tsv: scripts/grade_timing.tcl $(BREAKDOWN_20_SDC)/allier_tile_func.sdc \
		$(BREAKDOWN_20_SDC)/allier_tile_scan_shift.sdc
	mkdir -p $(@D)
	$(call route,GRADE_LEVEL=tile GRADE_MODE=$(call breakdown_20_mode,$@) GRADE_CORNER=$(call breakdown_20_corner,$@) \
		GRADE_LIBS=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(call breakdown_20_corner,$@).lib \
		GRADE_NETLIST=$(BREAKDOWN_20_TILE_RUN)/layout/final.v \
		GRADE_SPEF=$(BREAKDOWN_20_TILE_RUN)/parasitics/$(call breakdown_20_corner,$@).spef \
		GRADE_SDC=$(call breakdown_20_sdc,tile,$@) GRADE_OUT=$(@D),$<,$(@D)/session.log)

$(BREAKDOWN_20_OUT)/top/%/paths.tsv: scripts/grade_timing.tcl $(BREAKDOWN_20_SDC)/allier_top_func.sdc \
		$(BREAKDOWN_20_SDC)/allier_top_scan_shift.sdc
	mkdir -p $(@D)
	$(call route,GRADE_LEVEL=top GRADE_MODE=$(call breakdown_20_mode,$@) GRADE_CORNER=$(call breakdown_20_corner,$@) \
		"GRADE_LIBS=$(FLAT_LIBS_$(call breakdown_20_corner,$@)) \
		$(BREAKDOWN_20_TILE_VIEWS)/allier_tile_$(call breakdown_20_corner,$@).lib" \
		GRADE_NETLIST=$(BREAKDOWN_20_TOP_RUN)/layout/final.v \
		GRADE_SPEF=$(BREAKDOWN_20_TOP_RUN)/parasitics/$(call breakdown_20_corner,$@).spef \
		GRADE_SDC=$(call breakdown_20_sdc,top,$@) GRADE_OUT=$(@D),$<,$(@D)/session.log)

$(BREAKDOWN_20_OUT)/flat/%/paths.tsv: scripts/grade_timing.tcl $(BREAKDOWN_20_SDC)/allier_top_func.sdc \
		$(BREAKDOWN_20_SDC)/allier_top_scan_shift.sdc
	mkdir -p $(@D)
	$(call route,GRADE_LEVEL=flat GRADE_MODE=$(call breakdown_20_mode,$@) GRADE_CORNER=$(call breakdown_20_corner,$@) \
		"GRADE_LIBS=$(FLAT_LIBS_$(call breakdown_20_corner,$@))" \
		GRADE_NETLIST=$(BREAKDOWN_20_TOP_RUN)/layout/final.v GRADE_TILE_NETLIST=$(BREAKDOWN_20_TILE_RUN)/layout/final.v \
		GRADE_SPEF=$(BREAKDOWN_20_TOP_RUN)/parasitics/$(call breakdown_20_corner,$@).spef \
		GRADE_TILE_SPEF=$(BREAKDOWN_20_TILE_RUN)/parasitics/$(call breakdown_20_corner,$@).spef \
		GRADE_SDC=$(call breakdown_20_sdc,top,$@) GRADE_OUT=$(@D),$<,$(@D)/session.log)

# The tile's slow view as the flow writes it, on the view's own netlist and parasitics with
# scan_en free, at release 1.7's period and at the grade's, so that its least period can be
# traced to its paths.
$(BREAKDOWN_20_OUT)/period/%/paths.tsv: scripts/grade_timing.tcl $(BREAKDOWN_20_SDC)/views_%.sdc
	mkdir -p $(@D)
	$(call route,GRADE_LEVEL=tile GRADE_MODE=func GRADE_CORNER=slow_1p08V_125C GRADE_AS_FLOW=1 \
		GRADE_LIBS=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib GRADE_NETLIST=$(BREAKDOWN_20_TILE_VIEWS)/allier_tile.v \
		GRADE_SPEF=$(BREAKDOWN_20_TILE_VIEWS)/allier_tile_slow_1p08V_125C.spef \
		GRADE_SDC=$(BREAKDOWN_20_SDC)/views_$*.sdc GRADE_OUT=$(@D),$<,$(@D)/session.log)

# TABLES
$(BREAKDOWN_20_OUT)/breakdown.rst: scripts/grade_breakdown.py $(BREAKDOWN_20_SESSIONS)
	$(PYTHON) $< --sessions $(BREAKDOWN_20_OUT) --tile-view $(BREAKDOWN_20_TILE_VIEWS)/allier_tile_slow_1p08V_125C.lib --out $@

# The table and constraint scripts on planted faults, each of which must stop them.
.PHONY: breakdown-20-faults
breakdown-20-faults: scripts/grade_faults.py $(BREAKDOWN_20_OUT)/breakdown.rst
	git show $(BREAKDOWN_20_COMMIT):constraints/allier_tile_func.sdc > $(BREAKDOWN_20_OUT)/release_tile_func.sdc
	$(PYTHON) $< --sessions $(BREAKDOWN_20_OUT) --tile-view $(BREAKDOWN_20_TILE_VIEWS)/allier_tile_slow_1p08V_125C.lib \
		--sdc $(BREAKDOWN_20_OUT)/release_tile_func.sdc --out $(BREAKDOWN_20_OUT)/faults
