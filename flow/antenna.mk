# STRICTER ANTENNA CHECK
# The kit's antenna deck on both levels' GDS, in a stricter reading. Sign-off's antenna check
# sees a tile only as its abstract, and the kit's deck takes a net as protected once any
# diffusion joins it, even where only a higher metal does. The stricter deck is derived from
# the kit's at run time, and a small probe layout shows that the derivation took effect.
CHECK_TILE_GDS ?= build/tile/6_final.gds
ANTENNA_DECKS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KLAYOUT ?= $(firstword $(wildcard /opt/eda/bin/klayout) klayout)
ANTENNA_OUT := $(CHECK_OUT)/antenna

OWN_CHECKS += check-antenna-strict
.PHONY: check-antenna-strict

# Both levels run even when one fails.
check-antenna-strict:
	@$(MAKE) --no-print-directory -k $(ANTENNA_OUT)/tile.log $(ANTENNA_OUT)/top.log

# $(call antenna_deck,DECK,LAYOUT,TOP,REPORT): the deck writes its report next to the layout
# unless the path is absolute.
antenna_deck = $(KLAYOUT) -b -r $(abspath $(1)) -rd input=$(abspath $(2)) -rd topcell=$(3) \
	-rd report=$(abspath $(4)) -rd threads=$(THREADS) > $(basename $(4)).out 2>&1 || { tail -20 $(basename $(4)).out; exit 1; }

# DECK
$(ANTENNA_OUT)/strict.drc: check-inputs scripts/antenna_deck.sh
	@$(call need,$(ANTENNA_DECKS)/antenna.drc)
	mkdir -p $(@D)
	sh scripts/antenna_deck.sh $(ANTENNA_DECKS) $@

# PROBE
# Three nets with a Metal1 plate of about 490 times their gate: without a diode, with one
# joined in Metal1, and with one joined only through Metal2. The kit's reading flags the first,
# the stricter one the first and the last.
$(ANTENNA_OUT)/probe.log: $(ANTENNA_OUT)/strict.drc scripts/antenna_probe.py scripts/antenna_summary.py
	$(KLAYOUT_PYTHON) scripts/antenna_probe.py --out $(ANTENNA_OUT)/probe.gds
	$(call antenna_deck,$(ANTENNA_DECKS)/antenna.drc,$(ANTENNA_OUT)/probe.gds,antenna_probe,$(ANTENNA_OUT)/probe_kit.lyrdb)
	$(call antenna_deck,$<,$(ANTENNA_OUT)/probe.gds,antenna_probe,$(ANTENNA_OUT)/probe_strict.lyrdb)
	@$(call check_log,$(KLAYOUT_PYTHON) scripts/antenna_summary.py --report $(ANTENNA_OUT)/probe_kit.lyrdb \
		--layout $(ANTENNA_OUT)/probe.gds --top antenna_probe --expect probe_bare \
		&& $(KLAYOUT_PYTHON) scripts/antenna_summary.py --report $(ANTENNA_OUT)/probe_strict.lyrdb \
		--layout $(ANTENNA_OUT)/probe.gds --top antenna_probe --expect probe_bare probe_diode_metal2)

# LEVELS
# The top's GDS holds each tile's full layout, so the gates behind the tiles' pins are seen.
# The top takes about 17 minutes, the tile 3.
define antenna_level
$(ANTENNA_OUT)/$(1).log: check-inputs $(ANTENNA_OUT)/strict.drc $(ANTENNA_OUT)/probe.log scripts/antenna_summary.py
	@$$(call need,$(2))
	rm -f $(ANTENNA_OUT)/$(1).lyrdb
	$$(call antenna_deck,$(ANTENNA_OUT)/strict.drc,$(2),$(3),$(ANTENNA_OUT)/$(1).lyrdb)
	@$$(call check_log,$(KLAYOUT_PYTHON) scripts/antenna_summary.py --report $(ANTENNA_OUT)/$(1).lyrdb \
		--layout $(2) --top $(3))
endef
$(eval $(call antenna_level,tile,$(CHECK_TILE_GDS),allier_tile))
$(eval $(call antenna_level,top,$(CHECK_TOP_GDS),allier_top))
