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
TOP_TILE_VIEW_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(TOP_TILE_VIEWS)/allier_tile_$(corner).lib)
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

$(TOP)/3_place.odb $(TOP)/3_place.def $(TOP)/3_place.guide $(TOP)/3_place_spares.csv &: $(TOP)/2_3_pdn.odb flow/top/place.tcl \
		flow/top/scan_stitch.tcl flow/spares.tcl flow/spare_plan.txt $(TOP_FLOW)
	$(call route,$(TOP_ENV),flow/top/place.tcl,$(TOP)/logs/3_place.log)
	grep -E "^chain|^write data|^spares|^worst slack|^tns|^judge|^scan_en" $(TOP)/logs/3_place.log

# The scan enable's hold in shift is mended once the clock tree is built. The tree aims at
# release 1.7's clock slew of 0.105 ns at the registers, which the period does not set.
$(TOP)/4_cts.odb: $(TOP)/3_place.odb flow/top/cts.tcl flow/top/channels.tcl flow/top/channel_repeaters.tcl \
		flow/top/clock_report.tcl flow/top/scan_enable_hold.tcl constraints/allier_top_scan_shift.sdc $(TOP_FLOW)
	$(call route_tree,$(TOP_ENV),flow/top/cts.tcl,$(TOP)/logs/4_cts.log,0.15,0.105)
	grep -E "^reset trunk|^clock |^channels|^channel repeaters|^scan_en|^worst slack|^tns" $(TOP)/logs/4_cts.log
	$(call route,$(TOP_ENV) SDC_FILE=constraints/allier_top_scan_shift.sdc,flow/top/scan_enable_hold.tcl,$(TOP)/logs/4_scan_enable.log)
	grep "^scan_en hold" $(TOP)/logs/4_scan_enable.log

$(TOP)/5_1_grt.odb $(TOP)/5_1_grt.guide &: $(TOP)/4_cts.odb flow/top/global_route.tcl flow/top/channels.tcl flow/top/clock_report.tcl $(TOP_FLOW)
	$(call route_fresh,$(TOP_ENV),flow/top/global_route.tcl,$(TOP)/logs/5_1_grt.log)
	grep -E "^tile antennas|^clock |^channels|^overflow|^worst slack|^tns" $(TOP)/logs/5_1_grt.log

.PHONY: route-top
route-top: $(TOP)/6_final.gds $(TOP)/reports/6_final_scan_enable.rpt

$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb flow/top/detail_route.tcl flow/top/hold_macro_inputs.tcl flow/route_repair.tcl \
		flow/spares.tcl flow/spare_plan.txt $(TOP_FLOW)
	$(call route,$(TOP_ENV) RCX_RULES=$(RCX_RULES),flow/top/detail_route.tcl,$(TOP)/logs/5_2_route.log)
	grep -E -A2 "^routed|^repair|^antenna round" $(TOP)/logs/5_2_route.log

# Setup on sign-off's parasitics, with the nets that repair changes routed again.
$(TOP)/5_2_setup.odb: $(TOP)/5_2_route.odb flow/top/setup_repair.tcl flow/route_repair.tcl flow/spares.tcl flow/spare_plan.txt \
		$(TOP_FLOW)
	$(call route,$(TOP_ENV) RCX_RULES=$(RCX_RULES),flow/top/setup_repair.tcl,$(TOP)/logs/5_2_setup.log)
	grep -E "^setup on|^repair|^antenna round|^worst slack" $(TOP)/logs/5_2_setup.log

# Spare inputs that the routed wires have shut in get a corridor each, and the nets across it
# are routed again.
$(TOP)/5_2_escape.odb: $(TOP)/5_2_setup.odb $(TOP)/3_place_spares.csv flow/top/spare_escape.tcl scripts/spare_access_shapes.tcl \
		scripts/spare_escape_plan.py scripts/check_spare_access.py flow/spares.tcl $(TOP_FLOW)
	$(call route,ACCESS_DB=$(TOP)/5_2_setup.odb ACCESS_SPARES=$(TOP)/3_place_spares.csv ACCESS_MARGIN=$(SPARE_ACCESS_MARGIN) \
		ACCESS_SHAPES=$(TOP)/5_2_spare_shapes.tsv,scripts/spare_access_shapes.tcl,$(TOP)/logs/5_2_spare_shapes.log)
	$(PYTHON) scripts/spare_escape_plan.py --shapes $(TOP)/5_2_spare_shapes.tsv --spares $(TOP)/3_place_spares.csv \
		--tech-lef $(TECH_LEF) --reach $(SPARE_ACCESS_REACH) --out $(TOP)/5_2_escape_plan.tsv
	$(call route,$(TOP_ENV) ESCAPE_PLAN=$(TOP)/5_2_escape_plan.tsv,flow/top/spare_escape.tcl,$(TOP)/logs/5_2_escape.log)
	grep -E "^spare escape|^antenna round|^worst slack" $(TOP)/logs/5_2_escape.log

$(TOP)/5_3_fill.odb: $(TOP)/5_2_escape.odb flow/top/fill.tcl flow/top/fill_rules.json flow/fill_region.tcl $(TOP_FLOW)
	$(call route,$(TOP_ENV),flow/top/fill.tcl,$(TOP)/logs/5_3_fill.log)
	grep -E "^fill check|^density" $(TOP)/logs/5_3_fill.log

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/5_3_fill.odb flow/top/final.tcl \
		flow/top/channels.tcl flow/top/clock_report.tcl $(TOP_FLOW)
	$(call route,$(TOP_ENV) RCX_RULES=$(RCX_RULES),flow/top/final.tcl,$(TOP)/logs/6_final.log)
	grep -E "^clock |^channels|^scan_en|^write data|^worst slack|^tns" $(TOP)/logs/6_final.log

$(TOP)/reports/6_final_scan_enable.rpt: $(TOP)/6_final.odb $(TOP)/6_final.spef flow/top/scan_enable_report.tcl \
		constraints/allier_top_scan_shift.sdc $(TOP_FLOW)
	$(call route,$(TOP_ENV) SDC_FILE=constraints/allier_top_scan_shift.sdc SCAN_ENABLE_REPORT=$@,flow/top/scan_enable_report.tcl,$(TOP)/logs/6_scan_enable.log)
	cat $@

# The tiles and SRAMs come in whole from their own GDS.
$(TOP)/6_final.gds: $(TOP)/6_final.def flow/top/gds.py flow/frontend_fill.py $(TOP_TILE_VIEWS)/allier_tile.gds
	$(KLAYOUT_PYTHON) flow/top/gds.py --def $< --top allier_top --tech $(PLATFORM_DIR)/sg13g2.lyt \
		--map $(PLATFORM_DIR)/sg13g2.map --lef $(TECH_LEF) --lef $(SC_LEF) $(foreach lef,$(TOP_MACRO_LEFS),--lef $(abspath $(lef))) \
		--cells $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
		$(foreach sram,$(TOP_SRAMS),--macro $(sram)=$(SRAM_DIR)/gds/$(sram).gds) \
		--macro allier_tile=$(abspath $(TOP_TILE_VIEWS)/allier_tile.gds) --out $@ > $(TOP)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(TOP)/logs/6_gds.log; exit 1; }
	tail -1 $(TOP)/logs/6_gds.log

# PICTURES
# The placement, and a congestion map of a global route redone in the open router from the
# placed DEF, which is close to the flow's own route but not the same. The map needs the
# router's heat map, which only the graphical build writes.
.PHONY: pictures-top
pictures-top: $(TOP)/3_place.png $(TOP)/3_place_congestion.png $(TOP)/6_final.png $(TOP)/6_final_write_data.png \
	$(TOP)/6_final_spares.png $(TOP)/6_final_density_metal2.png

# Metal2 with its fill, in 800 um windows centred on a 50 um grid, over the L.
$(TOP)/6_final_density_metal2.png: $(TOP)/6_final.gds scripts/density_map.py scripts/density_windows.py
	$(KLAYOUT_PYTHON) scripts/density_map.py --gds $< --top allier_top --layer Metal2 --cell 50 --window 800 \
		--out $@ --threads 4 > $(TOP)/logs/density_map.log 2>&1 || { tail -20 $(TOP)/logs/density_map.log; exit 1; }

$(TOP)/6_final_spares.png: $(TOP)/6_final.def flow/top/spares_picture.tcl
	env $(TOP_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=2.0 \
		$(OPENROAD) -no_splash -exit flow/top/spares_picture.tcl > $(TOP)/logs/spares_picture.log 2>&1 \
		|| { tail -20 $(TOP)/logs/spares_picture.log; exit 1; }
	grep "^spares picture" $(TOP)/logs/spares_picture.log

$(TOP)/3_place.png $(TOP)/6_final.png: $(TOP)/%.png: $(TOP)/%.def flow/top/picture.tcl
	env $(TOP_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_DIR=$(TOP) PICTURE_RESOLUTION=2.0 \
		$(OPENROAD) -no_splash -exit flow/top/picture.tcl > $(TOP)/logs/picture_$*.log 2>&1 \
		|| { tail -20 $(TOP)/logs/picture_$*.log; exit 1; }

$(TOP)/6_final_write_data.png: $(TOP)/6_final.def flow/top/write_data_picture.tcl
	env $(TOP_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=0.5 \
		$(OPENROAD) -no_splash -exit flow/top/write_data_picture.tcl > $(TOP)/logs/write_data_picture.log 2>&1 \
		|| { tail -20 $(TOP)/logs/write_data_picture.log; exit 1; }
	grep "^write data picture" $(TOP)/logs/write_data_picture.log

$(TOP)/3_place_congestion.png: $(TOP)/3_place.def flow/top/congestion.tcl
	env $(TOP_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_DIR=$(TOP) \
		$(OPENROAD) -gui -no_splash -threads $(THREADS) flow/top/congestion.tcl > $(TOP)/logs/congestion.log 2>&1 \
		|| { tail -20 $(TOP)/logs/congestion.log; exit 1; }

# VIEWS
# As for the tile: one session a corner, from the functional constraints less their
# set_driving_cell lines, which would count the clock port's driver into every arc.
TOP_VIEWS := $(TOP)/views
TOP_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TOP_VIEW_FILES := $(TOP_VIEWS)/allier_top.lef $(TOP_VIEWS)/allier_top.v $(TOP_VIEWS)/allier_top.gds \
	$(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/allier_top_$(corner).lib $(TOP_VIEWS)/allier_top_$(corner).spef)

.PHONY: views-top
views-top: $(TOP_VIEW_FILES)

$(TOP_VIEWS)/allier_top_views.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP_VIEWS)/allier_top_%.lib $(TOP_VIEWS)/allier_top_%.spef &: $(TOP)/6_final.def $(TOP_VIEWS)/allier_top_views.sdc flow/top/views.tcl \
		flow/top/settings.tcl $(TOP_TILE_VIEW_LIBS)
	$(call route,$(TOP_ENV) SDC_FILE=$(TOP_VIEWS)/allier_top_views.sdc VIEWS_DIR=$(TOP_VIEWS) TILE_VIEWS=$(TOP_TILE_VIEWS) \
		RCX_RULES=$(RCX_RULES) VIEW_CORNER=$* VIEW_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$*.lib,flow/top/views.tcl,$(TOP)/logs/views_$*.log)
	grep -A4 "^corner" $(TOP)/logs/views_$*.log

$(TOP_VIEWS)/allier_top.lef: $(TOP)/6_final.def flow/top/abstract.tcl flow/top/settings.tcl
	mkdir -p $(@D)
	$(call route,$(TOP_ENV) VIEWS_DIR=$(TOP_VIEWS),flow/top/abstract.tcl,$(TOP)/logs/abstract.log)

$(TOP_VIEWS)/allier_top.v: $(TOP)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/allier_top.gds: $(TOP)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
