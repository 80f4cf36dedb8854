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
