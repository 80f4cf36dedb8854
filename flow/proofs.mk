# PROOFS AGAINST EARLIER RELEASES
# Each unit that release 1.2 changed is proved equal at its ports to the RTL of release 1.1.
# The whole top is proved equal to the RTL of release 1.5, with the tiles as black boxes, and
# every port of the top is compared with release 1.5 over the runs of the bench. Release 2.1
# mends three port defects, so each release's RTL is first patched with those mends
# (golden/mends), and the proofs show that nothing else has changed. PROOF_RTL and PROOFS point
# both at an altered copy of the RTL, which is how the planted faults run.
MENDED_GOLDEN := build/golden
GOLDEN_RTL_DIR := $(MENDED_GOLDEN)/release_1.1
TOP_GOLDEN_DIR := $(MENDED_GOLDEN)/release_1.5
comma := ,
PROOF_RTL ?= rtl
PROOFS ?= build/proofs

$(PROOFS)/%: THREADS = 4

# $(call golden_files,RELEASE): the mended copy of a release's files, the package first.
golden_files = $(MENDED_GOLDEN)/$(1)/allier_pkg.sv \
	$(filter-out %/allier_pkg.sv,$(patsubst golden/$(1)/%,$(MENDED_GOLDEN)/$(1)/%,$(wildcard golden/$(1)/*.sv)))
GOLDEN_RTL := $(call golden_files,release_1.1)
TOP_GOLDEN_RTL := $(call golden_files,release_1.5)

# Every hunk must apply without fuzz.
define mended_golden
$(MENDED_GOLDEN)/$(1)/mended: $(wildcard golden/$(1)/*.sv) golden/mends/$(1).patch
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp golden/$(1)/*.sv $$(@D)/
	patch -p2 -d $$(@D) --no-backup-if-mismatch -F0 -s < golden/mends/$(1).patch
	touch $$@

$(call golden_files,$(1)): $(MENDED_GOLDEN)/$(1)/mended
endef
$(foreach release,release_1.1 release_1.5,$(eval $(call mended_golden,$(release))))
CANDIDATE_RTL := $(addprefix $(PROOF_RTL)/,$(notdir $(TOP_RTL)))

# MACROS
# The SRAMs are compared at their pins. At the top, the wrappers are swapped on both sides for
# views in proofs/ that drive 0 on every pin the macro does not read at that edge, so the proof
# claims equality only where the macro reads a pin. The band banks' view also ties the address
# and write data to 0, which the properties below cover at the hub.
PROOF_SRAM_LIBS := $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
PROOF_SRAM_LEFS := $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
PROOF_SRAM_VIEWS := proofs/allier_sram_1p_256x32.sv proofs/allier_sram_1p_256x64.sv proofs/allier_sram_2p_256x32.sv
sram_views = $(filter-out $(addprefix %/,$(notdir $(PROOF_SRAM_VIEWS))),$(1)) $(PROOF_SRAM_VIEWS)

# UNITS
# A unit is proved as its own module, or through a pair of views in proofs/ where release 1.2
# changed its ports. The views of the hub and the arbiters leave out the bank addresses and the
# write data, which the properties below cover. Constant inputs stand for what the rest of the
# top ties: the scheduler's feature beats and the detection words have 0 in the bits that
# release 1.2 no longer stores. The top keeps the tiles as black boxes.
PROOF_UNITS ?= allier_hub allier_hub_bank_arbiter allier_hub_port_queue allier_scheduler allier_scheduler_detections \
	allier_scheduler_pool allier_builder allier_feature_store allier_top
PROOF_VIEWS := allier_hub allier_hub_bank_arbiter allier_hub_port_queue allier_scheduler_detections allier_scheduler_pool

PROOF_CONSTANTS_allier_hub := {scan_en: 0}
PROOF_CONSTANTS_allier_hub_bank_arbiter := {scan_en: 0}
PROOF_CONSTANTS_allier_hub_port_queue := {scan_en: 0}
PROOF_CONSTANTS_allier_scheduler := {scan_en: 0, 'seq_data[112]': 0, 'seq_data[120]': 0, 'seq_data[127]': 0}
PROOF_CONSTANTS_allier_scheduler_detections := {scan_en: 0, 'push_word[15]': 0, 'push_word[25]': 0}
PROOF_CONSTANTS_allier_scheduler_pool := {scan_en: 0}
PROOF_CONSTANTS_allier_feature_store := {scan_en: 0}

# Registers that leave the core's reset domain take the reset at a clock edge (release 2.1).
PROOF_RESETS_allier_scheduler := rst_n sync_rst_n
PROOF_RESETS_allier_scheduler_detections := rst_n sync_rst_n
PROOF_RESETS_allier_builder := rst_n sync_rst_n
PROOF_RESETS_allier_feature_store := rst_n sync_rst_n

# The hub and the top take the port queues and bank arbiters, proved on their own above, as black
# boxes: the queues' entry gates open on a superset of the load that holds only while the valid
# bits stay a thermometer, and the search finds that in one queue but not in sixteen. The top
# takes the scheduler as a box too: its group store is packed in release 1.2, so its registers'
# names no longer match release 1.1's, and the search, which takes 70 s for the scheduler
# alone, gave no answer in 600 s for the whole top. Release 1.1's boxes take their ports from
# proofs/boxes/, where the scan enable that its instances leave open defaults to 0. Release
# 1.5 connects it, so its boxes keep the ports of its own modules.
PROOF_BOXES_allier_hub := allier_hub_port_queue allier_hub_bank_arbiter
PROOF_BOXES_allier_top := allier_hub_port_queue allier_hub_bank_arbiter allier_scheduler

PROOF_GOLDEN_allier_top := $(call sram_views,$(TOP_GOLDEN_RTL))
PROOF_RELEASE_allier_top := 1.5
PROOF_CANDIDATE_allier_top := $(call sram_views,$(CANDIDATE_RTL))
PROOF_CLOCKS_allier_top := clk cfg_clk
PROOF_RESETS_allier_top := rst_n cfg_rst_n
PROOF_CONSTANTS_allier_top := {scan_en: 0, test_mode: 0}
PROOF_SDC_allier_top := $(TOP_SDC)

proof_view = $(filter $(1),$(PROOF_VIEWS))
proof_top = $(1)$(if $(call proof_view,$(1)),_view)
proof_boxes = allier_tile $(PROOF_BOXES_$(1))
box_ports = $(filter-out $(addprefix %/,$(addsuffix .sv,$(PROOF_BOXES_$(2)))),$(1)) \
	$(addprefix proofs/boxes/,$(addsuffix .sv,$(PROOF_BOXES_$(2))))
proof_release = $(or $(PROOF_RELEASE_$(1)),1.1)
proof_golden = $(if $(filter 1.5,$(call proof_release,$(1))),$(PROOF_GOLDEN_$(1)),\
	$(call box_ports,$(or $(PROOF_GOLDEN_$(1)),$(GOLDEN_RTL) $(if $(call proof_view,$(1)),proofs/release_1.1/$(1)_view.sv)),$(1)))
proof_candidate = $(or $(PROOF_CANDIDATE_$(1)),$(CANDIDATE_RTL) $(if $(call proof_view,$(1)),proofs/$(1)_view.sv))
proof_clocks = $(or $(PROOF_CLOCKS_$(1)),clk)
proof_constants = $(or $(PROOF_CONSTANTS_$(1)),{})
proof_resets = $(or $(PROOF_RESETS_$(1)),rst_n)
proof_reset = {$(firstword $(call proof_resets,$(1))): 0$(foreach port,$(wordlist 2,9,$(call proof_resets,$(1))),$(comma) $(port): 0)}
proof_words = "macro_libs=$(PROOF_SRAM_LIBS)" "macro_lefs=$(PROOF_SRAM_LEFS)" "blackboxes=$(call proof_boxes,$(1))" \
	"resets=$(call proof_resets,$(1))" clock_gate=sg13g2_slgcp_1

# PROPERTIES
# The bank addresses and the shared write data hold on cycles where release 1.1 loaded new
# values that no bank read, so they are left out of the views above. A checker in proofs/
# rebuilds the register of release 1.1 beside the new RTL and asserts that the two agree
# wherever a bank reads the pins.
PROOF_PROPERTIES ?= allier_hub allier_hub_bank_arbiter
PROPERTY_RTL_allier_hub := allier_pkg.sv allier_clock_gate.sv allier_hub_port_queue.sv allier_hub_bank_arbiter.sv allier_hub.sv
PROPERTY_RTL_allier_hub_bank_arbiter := allier_pkg.sv allier_clock_gate.sv allier_hub_bank_arbiter.sv
PROPERTY_DEPTH := 6

$(PROOFS)/properties/%/proved: $(CANDIDATE_RTL) proofs/%_check.sv proofs/allier_clock_steps.v $(TILE_MODELS) tools/tools.mk flow/proofs.mk
	rm -f $@
	$(call prove_properties,$*,proofs/allier_clock_steps.v,$(addprefix $(PROOF_RTL)/,$(PROPERTY_RTL_$*)) $(TILE_MODELS) \
		proofs/$*_check.sv,$(@D),$(PROPERTY_DEPTH),u_check)
	touch $@

# Each unit is synthesized from the candidate RTL with the flow's settings, the netlist is proved
# equal to that RTL as every netlist is, and then proved equal to its release's RTL.
PROOF_INPUTS = $(GOLDEN_RTL) $(TOP_GOLDEN_RTL) $(CANDIDATE_RTL) $(wildcard proofs/*.sv proofs/release_1.1/*.sv proofs/boxes/*.sv) proofs/allier_unit.sdc \
	$(TOP_SDC) tools/synth.tcl tools/tools.mk flow/proofs.mk

.PHONY: proofs
proofs:
	@failed=""; \
	for unit in $(PROOF_UNITS); do \
		echo "== proof $$unit"; \
		$(MAKE) --no-print-directory $(PROOFS)/$$unit/proved || failed="$$failed $$unit"; \
	done; \
	for unit in $(PROOF_PROPERTIES); do \
		echo "== property $$unit"; \
		$(MAKE) --no-print-directory $(PROOFS)/properties/$$unit/proved || failed="$$failed $$unit:property"; \
	done; \
	printf '%-28s %-16s %-8s %-16s %s\n' unit "against RTL" release "against release" "seconds (synthesis, RTL, release)"; \
	$(foreach unit,$(PROOF_UNITS),printf '%-28s %-16s %-8s %-16s %s\n' $(unit) $(call proof_verdict,$(unit)/rtl) \
		$(call proof_release,$(unit)) $(call proof_verdict,$(unit)/release) "$$(tr '\n' ' ' < $(PROOFS)/$(unit)/seconds 2>/dev/null || true)";) \
	for unit in $(PROOF_PROPERTIES); do \
		printf '%-28s %s\n' $$unit \
			"property $$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(PROOFS)/properties/$$unit/sby.log 2>/dev/null | grep . || echo none)"; \
	done; \
	[ -z "$$failed" ] || { echo "proofs failed:$$failed"; exit 1; }

proof_verdict = "$$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' $(PROOFS)/$(1)/run.log 2>/dev/null | tail -1 | grep . || echo none)"

$(PROOFS)/%/proved: $(PROOF_INPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)/synth
	date +%s > $(@D)/clock
	$(call synthesize,$(call proof_top,$*),$(call proof_candidate,$*),$(or $(PROOF_SDC_$*),proofs/allier_unit.sdc),$(@D)/synth,$(call proof_words,$*))
	echo $$(( $$(date +%s) - $$(cat $(@D)/clock) )) >> $(@D)/seconds; date +%s > $(@D)/clock
	$(call equivalence,$(call proof_top,$*),$(call proof_candidate,$*),$(@D)/synth/$(call proof_top,$*).v,$(@D)/synth/stages,$(@D)/rtl,,$(call proof_constants,$*),$(call proof_clocks,$*),$(PROOF_SRAM_LIBS),$(call proof_boxes,$*))
	echo $$(( $$(date +%s) - $$(cat $(@D)/clock) )) >> $(@D)/seconds; date +%s > $(@D)/clock
	$(call release_equivalence,$(call proof_top,$*),$(call proof_golden,$*),$(@D)/synth/$(call proof_top,$*).v,$(@D)/synth/stages,$(@D)/release,$(call proof_constants,$*),$(call proof_clocks,$*),$(call proof_reset,$*),$(PROOF_SRAM_LIBS),$(call proof_boxes,$*))
	echo $$(( $$(date +%s) - $$(cat $(@D)/clock) )) >> $(@D)/seconds
	touch $@

# PORT COMPARISON
# The locked bench runs on the RTL and on release 1.5's with a trace of every port of
# allier_top bound in, and the traces are compared sample by sample, the saturation run
# included. The tiles are simulated from each side's own files, so a change inside the tile
# shows only where it reaches a port of the top. The simulator takes about two threads a
# run, so two runs go at a time. The golden traces are kept apart, so a fault's run reuses
# them.
PORT_GOLDEN ?= build/port_traces/golden
PORT_TRACES ?= build/port_traces
PORT_JOBS := 2
PORT_TESTS := $(patsubst +test=%,%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/allier_top.json"))["bench"]["plusargs"]))')) saturation
PORT_BENCH = $(TOP_MODELS) tb/allier_tb.sv proofs/allier_port_trace.sv

# Release 1.5 ties the same bits as the head, so every bit must match, x included.
PORT_GOLDEN_X := exact
PORT_X_ALLOWED :=

.PRECIOUS: $(PORT_GOLDEN)/%.trace $(PORT_TRACES)/candidate/%.trace

.PHONY: port-compare
port-compare:
	@$(MAKE) --no-print-directory -k -j$(PORT_JOBS) $(foreach test,$(PORT_TESTS),$(PORT_TRACES)/$(test).compare) > $(PORT_TRACES).log 2>&1 || true
	@failed=""; \
	for test in $(PORT_TESTS); do \
		if [ -f $(PORT_TRACES)/$$test.compare ]; then cat $(PORT_TRACES)/$$test.compare; \
		else failed="$$failed $$test"; cat $(PORT_TRACES)/$$test.compare.failed 2>/dev/null || echo "$$test: FAIL no comparison"; fi; \
	done; \
	[ -z "$$failed" ] || { echo "port comparison failed:$$failed (log: $(PORT_TRACES).log)"; exit 1; }

$(PORT_GOLDEN)/%.trace: $(TOP_GOLDEN_RTL) $(PORT_BENCH)
	mkdir -p $(@D)
	rm -f $@.tmp
	$(call simulate_bench_capped,allier_tb,$(TOP_GOLDEN_RTL) $(PORT_BENCH) +test=$* +period_ns=7.3 +port_trace=$@.tmp,$(@D)/$*.log,1) \
		|| { tail -5 $(@D)/$*.log; exit 1; }
	grep -q "^BENCH PASS" $(@D)/$*.log || { tail -5 $(@D)/$*.log; exit 1; }
	mv $@.tmp $@

$(PORT_TRACES)/candidate/%.trace: $(CANDIDATE_RTL) $(PORT_BENCH)
	mkdir -p $(@D)
	rm -f $@.tmp
	$(call simulate_bench_capped,allier_tb,$(CANDIDATE_RTL) $(PORT_BENCH) +test=$* +period_ns=7.3 +port_trace=$@.tmp,$(@D)/$*.log,1) \
		|| { tail -5 $(@D)/$*.log; exit 1; }
	mv $@.tmp $@

$(PORT_TRACES)/%.compare: $(PORT_GOLDEN)/%.trace $(PORT_TRACES)/candidate/%.trace scripts/compare_port_traces.py
	rm -f $@.failed
	$(PYTHON) scripts/compare_port_traces.py --golden $< --candidate $(PORT_TRACES)/candidate/$*.trace --name $* \
		--golden-x $(PORT_GOLDEN_X) $(foreach port,$(PORT_X_ALLOWED),--x-allowed $(port)) > $@.tmp \
		|| { mv $@.tmp $@.failed; cat $@.failed; exit 1; }
	mv $@.tmp $@

# PLANTED FAULTS
# Each script in tests/faults/ edits a copy of the RTL, and every check named for it must then
# fail by its verdict, not because a tool could not run: a proof with NOT-EQUIVALENT (exit 1), a
# property with a counterexample, the port comparison with a difference.
FAULTS ?= build/faults
FAULT_CHECKS_arbiter_priority := allier_hub_bank_arbiter ports
FAULT_CHECKS_arbiter_address_gate := property:allier_hub_bank_arbiter
FAULT_CHECKS_write_data_gate := property:allier_hub
FAULT_CHECKS_return_stage := allier_hub allier_top
FAULT_CHECKS_queue_head_gate := allier_hub_port_queue ports
FAULT_CHECKS_forward_bit := allier_scheduler
FAULT_CHECKS_detection_word_gate := allier_scheduler_detections
FAULT_CHECKS_pool_take_gate := allier_scheduler_pool
FAULT_CHECKS_line_store_half := allier_builder
FAULT_CHECKS_config_gate := allier_feature_store
PROOF_FAULTS := $(sort $(patsubst FAULT_CHECKS_%,%,$(filter FAULT_CHECKS_%,$(.VARIABLES))))

.PHONY: proof-faults
proof-faults:
	@failed=""; \
	for fault in $(PROOF_FAULTS); do \
		echo "== fault $$fault"; \
		$(MAKE) --no-print-directory $(FAULTS)/$$fault/caught || failed="$$failed $$fault"; \
	done; \
	[ -z "$$failed" ] || { echo "faults not caught:$$failed"; exit 1; }

$(FAULTS)/%/caught: tests/faults/%.sh $(CANDIDATE_RTL) $(PROOF_INPUTS) proofs/allier_port_trace.sv scripts/compare_port_traces.py
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(PROOF_RTL) $(@D)/rtl
	cd $(@D) && sh $(CURDIR)/tests/faults/$*.sh
	@missed=""; caught=""; \
	for check in $(FAULT_CHECKS_$*); do \
		case $$check in \
		ports) \
			if $(MAKE) --no-print-directory port-compare PROOF_RTL=$(@D)/rtl PORT_TRACES=$(@D)/ports > $(@D)/port-compare.log 2>&1; \
			then missed="$$missed $$check"; \
			else runs=$$(grep -c ": FAIL the ports differ" $(@D)/port-compare.log || true); \
				[ "$$runs" -gt 0 ] && caught="$$caught, ports in $$runs of $(words $(PORT_TESTS)) runs" || missed="$$missed $$check"; fi;; \
		property:*) \
			unit=$${check#property:}; \
			if $(MAKE) --no-print-directory $(@D)/proofs/properties/$$unit/proved PROOF_RTL=$(@D)/rtl PROOFS=$(@D)/proofs \
				> $(@D)/$$unit.property.log 2>&1; \
			then missed="$$missed $$check"; \
			elif grep -q "DONE (FAIL" $(@D)/proofs/properties/$$unit/sby.log; then caught="$$caught, $$unit property (counterexample)"; \
			else missed="$$missed $$check"; fi;; \
		*) \
			if $(MAKE) --no-print-directory $(@D)/proofs/$$check/proved PROOF_RTL=$(@D)/rtl PROOFS=$(@D)/proofs \
				> $(@D)/$$check.proof.log 2>&1; \
			then missed="$$missed $$check"; \
			elif grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(@D)/proofs/$$check/release/run.log; then caught="$$caught, $$check proof (NOT-EQUIVALENT)"; \
			else missed="$$missed $$check"; fi;; \
		esac; \
	done; \
	echo "$*: caught by$${caught#,}"; \
	[ -z "$$missed" ] || { echo "$*: not caught by$$missed"; exit 1; }
	touch $@

# PROOFS AGAINST RELEASE 1.7
# Release 2.0 reshapes the logic of some units for depth and keeps their registers, so each is
# proved equal to release 1.7's RTL with the registers paired by name and each next state
# compared as a function. The unit is synthesized from the candidate RTL, proved equal to that
# RTL as every netlist is, and then to release 1.7's. PROOFS_1_7 and PROOF_RTL point at an
# altered copy for the planted fault.
GOLDEN_1_7_DIR := golden/release_1.7
PROOFS_1_7 ?= build/proofs_1.7
PROOF_1_7_UNITS := allier_hub_bank_arbiter
PROOF_1_7_FILES_allier_hub_bank_arbiter := allier_pkg.sv allier_clock_gate.sv allier_hub_bank_arbiter.sv

$(PROOFS_1_7)/%: THREADS = 4

$(PROOFS_1_7)/%/proved: $(addprefix $(PROOF_RTL)/,$(notdir $(TOP_RTL))) $(wildcard $(GOLDEN_1_7_DIR)/*.sv) proofs/allier_unit.sdc \
		tools/synth.tcl tools/tools.mk flow/proofs.mk
	rm -rf $(@D)
	mkdir -p $(@D)/synth
	date +%s > $(@D)/clock
	$(call synthesize,$*,$(addprefix $(PROOF_RTL)/,$(PROOF_1_7_FILES_$*)),proofs/allier_unit.sdc,$(@D)/synth,resets=rst_n clock_gate=sg13g2_slgcp_1)
	echo $$(( $$(date +%s) - $$(cat $(@D)/clock) )) >> $(@D)/seconds; date +%s > $(@D)/clock
	$(call equivalence,$*,$(addprefix $(PROOF_RTL)/,$(PROOF_1_7_FILES_$*)),$(@D)/synth/$*.v,$(@D)/synth/stages,$(@D)/rtl,,{scan_en: 0},clk)
	echo $$(( $$(date +%s) - $$(cat $(@D)/clock) )) >> $(@D)/seconds; date +%s > $(@D)/clock
	$(call paired_equivalence,$*,$(addprefix $(GOLDEN_1_7_DIR)/,$(PROOF_1_7_FILES_$*)),$(@D)/synth/$*.v,$(@D)/synth/stages,$(@D)/release,{scan_en: 0},clk)
	echo $$(( $$(date +%s) - $$(cat $(@D)/clock) )) >> $(@D)/seconds
	touch $@

.PHONY: proofs-1.7
proofs-1.7:
	@failed=""; \
	for unit in $(PROOF_1_7_UNITS); do \
		echo "== proof $$unit against release 1.7"; \
		$(MAKE) --no-print-directory $(PROOFS_1_7)/$$unit/proved || failed="$$failed $$unit"; \
	done; \
	printf '%-28s %-16s %-16s %s\n' unit "against RTL" "against 1.7" "seconds (synthesis, RTL, release)"; \
	$(foreach unit,$(PROOF_1_7_UNITS),printf '%-28s %-16s %-16s %s\n' $(unit) \
		"$$($(call equivalence_verdict,$(PROOFS_1_7)/$(unit)/rtl) | grep . || echo none)" \
		"$$($(call equivalence_verdict,$(PROOFS_1_7)/$(unit)/release) | grep . || echo none)" \
		"$$(tr '\n' ' ' < $(PROOFS_1_7)/$(unit)/seconds 2>/dev/null || true)";) \
	[ -z "$$failed" ] || { echo "proofs against release 1.7 failed:$$failed"; exit 1; }

# The fault must fail the proof against release 1.7 by its verdict, NOT-EQUIVALENT (exit 1).
FAULTS_1_7 ?= build/faults_1.7
FAULT_1_7_UNIT_arbiter_first_term := allier_hub_bank_arbiter
PROOF_1_7_FAULTS := arbiter_first_term

.PHONY: proof-faults-1.7
proof-faults-1.7:
	@failed=""; \
	for fault in $(PROOF_1_7_FAULTS); do \
		echo "== fault $$fault"; \
		$(MAKE) --no-print-directory $(FAULTS_1_7)/$$fault/caught || failed="$$failed $$fault"; \
	done; \
	[ -z "$$failed" ] || { echo "faults not caught against release 1.7:$$failed"; exit 1; }

$(FAULTS_1_7)/%/caught: tests/faults/%.sh $(addprefix $(PROOF_RTL)/,$(notdir $(TOP_RTL))) $(wildcard $(GOLDEN_1_7_DIR)/*.sv) \
		tools/synth.tcl tools/tools.mk flow/proofs.mk
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(PROOF_RTL) $(@D)/rtl
	cd $(@D) && sh $(CURDIR)/tests/faults/$*.sh
	@unit=$(FAULT_1_7_UNIT_$*); \
	if $(MAKE) --no-print-directory $(@D)/proofs/$$unit/proved PROOF_RTL=$(@D)/rtl PROOFS_1_7=$(@D)/proofs > $(@D)/proof.log 2>&1; \
	then echo "$*: not caught, the proof of $$unit passed"; exit 1; fi; \
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(@D)/proofs/$$unit/release/run.log \
		|| { echo "$*: not caught, the proof of $$unit gave no NOT-EQUIVALENT verdict"; tail -5 $(@D)/proof.log; exit 1; }; \
	echo "$*: caught by the $$unit proof against release 1.7 (NOT-EQUIVALENT)"
	touch $@
