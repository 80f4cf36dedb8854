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
