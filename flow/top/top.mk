# TOP LEVEL
TOP := build/top
TOP_RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/allier_top.json)
TOP_SDC := constraints/allier_top_func.sdc
TOP_SYNTH_NETLIST := $(TOP)/synth.v
TOP_PLACED_DEF := $(TOP)/3_place.def
TOP_FLOW := flow/top/open.tcl flow/top/settings.tcl

# MACROS
# The tiles are hardened: synthesis keeps them as black boxes with the timing of the tile's
# slow view, once the tile has been routed, and layout takes its abstract and both views.
TOP_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_TILE_VIEWS := build/tile/views
TOP_TILE_LEF := $(TOP_TILE_VIEWS)/allier_tile.lef
TOP_TILE_SLOW_LIB := $(TOP_TILE_VIEWS)/allier_tile_slow_1p08V_125C.lib
TOP_TILE_FAST_LIB := $(TOP_TILE_VIEWS)/allier_tile_fast_1p32V_m40C.lib
TOP_MACRO_LIBS := $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(wildcard $(TOP_TILE_SLOW_LIB))
TOP_MACRO_LEFS := $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(wildcard $(TOP_TILE_LEF))

TOP_ENV = RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports SYNTH_NETLIST=$(TOP_SYNTH_NETLIST) SDC_FILE=$(TOP_SDC) \
	PDK_ROOT=$(PDK_ROOT) TILE_LEF=$(TOP_TILE_LEF) TILE_SLOW_LIB=$(TOP_TILE_SLOW_LIB) TILE_FAST_LIB=$(TOP_TILE_FAST_LIB)

# SYNTHESIS
$(TOP_SYNTH_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth.tcl designs/allier_top.json $(wildcard $(TOP_TILE_SLOW_LIB))
	mkdir -p $(TOP)/synth
	$(call synthesize,allier_top,$(TOP_RTL),$(TOP_SDC),$(TOP)/synth,"macro_libs=$(TOP_MACRO_LIBS)" \
		"macro_lefs=$(TOP_MACRO_LEFS)" blackboxes=allier_tile "resets=rst_n cfg_rst_n" clock_gate=sg13g2_slgcp_1)
	grep FLOW-040 $(TOP)/synth/synth.log
	cp $(TOP)/synth/allier_top.v $@

# LAYOUT
$(TOP)/2_1_floorplan.odb $(TOP)/2_1_floorplan.def &: $(TOP_SYNTH_NETLIST) $(TOP_SDC) flow/top/floorplan.tcl $(TOP_FLOW) \
		$(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB)
	mkdir -p $(TOP)/logs $(TOP)/reports
	$(call route,$(TOP_ENV),flow/top/floorplan.tcl,$(TOP)/logs/2_1_floorplan.log)
	grep "^floorplan:" $(TOP)/logs/2_1_floorplan.log

$(TOP)/2_2_scan.odb: $(TOP)/2_1_floorplan.odb flow/top/scan_swap.tcl $(TOP_FLOW)
	$(call route,$(TOP_ENV),flow/top/scan_swap.tcl,$(TOP)/logs/2_2_scan.log)

$(TOP)/2_3_pdn.odb $(TOP)/2_3_pdn.def &: $(TOP)/2_2_scan.odb flow/top/pdn.tcl $(TOP_FLOW)
	$(call route,$(TOP_ENV),flow/top/pdn.tcl,$(TOP)/logs/2_3_pdn.log)

$(TOP)/3_place.odb $(TOP)/3_place.def $(TOP)/3_place.guide &: $(TOP)/2_3_pdn.odb flow/top/place.tcl flow/top/scan_stitch.tcl $(TOP_FLOW)
	$(call route,$(TOP_ENV),flow/top/place.tcl,$(TOP)/logs/3_place.log)
	grep -E "^chain|^worst slack|^tns|GRT-90" $(TOP)/logs/3_place.log

# PICTURES
# The placement, and a congestion map of a global route redone in the open router from the
# placed DEF, which is close to the flow's own route but not the same. The map needs the
# router's heat map, which only the graphical build writes.
.PHONY: pictures-top
pictures-top: $(TOP)/3_place.png $(TOP)/3_place_congestion.png

$(TOP)/3_place.png: $(TOP)/3_place.def flow/top/picture.tcl
	env $(TOP_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_DIR=$(TOP) PICTURE_RESOLUTION=2.0 \
		$(OPENROAD) -no_splash -exit flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1 \
		|| { tail -20 $(TOP)/logs/picture.log; exit 1; }

$(TOP)/3_place_congestion.png: $(TOP)/3_place.def flow/top/congestion.tcl
	env $(TOP_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_DIR=$(TOP) \
		$(OPENROAD) -gui -no_splash -threads $(THREADS) flow/top/congestion.tcl > $(TOP)/logs/congestion.log 2>&1 \
		|| { tail -20 $(TOP)/logs/congestion.log; exit 1; }
