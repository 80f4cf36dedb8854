# TILE AGAINST RELEASE 1.4
# The tile's ports must match release 1.4's in every cycle with scan_en at 0. The gated forward
# buffer loads its entries in cycles where release 1.4's held them, so no register of the new
# tile matches the old one there, and the claim is proved in three parts:
#   - the tile's netlist is equal to its RTL (equivalence checker);
#   - each release's RTL is equal to a copy of itself that reads the buffer's head only while
#     head_valid is high, by induction on register correspondence in Yosys;
#   - a property proves by k-induction that the gated buffer shows release 1.4's in_ready and
#     out_valid in every cycle and release 1.4's head whenever out_valid is high.
# With the head masked, both tiles are the same logic around two buffers whose masked outputs
# agree, so the tiles agree at their ports from the first reset on. The property's model of
# release 1.4's buffer is proved equal to allier_chain_buffer at the tile's width in a step of
# its own.
# Release 1.4's tile is taken with release 2.1's mends (flow/proofs.mk, golden/mends).
# TILE_PROOF_RTL, TILE_PROOF_CHECKER and TILE_PROOF point at altered copies of the RTL and of
# the property's checker, which is how the planted faults run.
TILE_GOLDEN_DIR ?= build/golden/release_1.5
TILE_PROOF_RTL ?= rtl
TILE_PROOF_CHECKER ?= proofs/allier_tile_fwd_buffer_check.sv
TILE_PROOF ?= build/tile_proof

$(TILE_PROOF)/%: THREADS = 4

TILE_GOLDEN_FILES := allier_pkg.sv allier_clock_gate.sv allier_chain_buffer.sv allier_tile.sv allier_tile_combiner.sv \
	allier_tile_contexts.sv allier_tile_port.sv
TILE_CANDIDATE_FILES := allier_pkg.sv allier_clock_gate.sv allier_chain_buffer.sv allier_tile_fwd_buffer.sv allier_tile.sv \
	allier_tile_combiner.sv allier_tile_contexts.sv allier_tile_port.sv
TILE_GOLDEN := $(addprefix $(TILE_GOLDEN_DIR)/,$(TILE_GOLDEN_FILES))
TILE_CANDIDATE := $(addprefix $(TILE_PROOF_RTL)/,$(TILE_CANDIDATE_FILES))
TILE_PROOF_SDC := constraints/allier_tile_func.sdc
TILE_PROOF_WORDS := resets=rst_n clock_gate=sg13g2_slgcp_1
TILE_PROOF_TOOLS := tools/synth.tcl tools/tools.mk flow/tile_proof.mk

# The skid entry's faults need four clock cycles after the reset to show.
TILE_PROPERTY_DEPTH := 12

# The two masked-read proofs take one core each and run side by side.
.PHONY: tile-proof
tile-proof:
	@failed=""; \
	for part in rtl reads property model; do \
		echo "== tile proof $$part"; \
		case $$part in \
		reads) targets="$(TILE_PROOF)/reads_1.6/proved $(TILE_PROOF)/reads_1.4/proved";; \
		*) targets=$(TILE_PROOF)/$$part/proved;; \
		esac; \
		$(MAKE) --no-print-directory -j2 -Otarget $$targets || failed="$$failed $$part"; \
	done; \
	printf '%-12s %-16s %s\n' part verdict seconds; \
	printf '%-12s %-16s %s\n' rtl "$$($(call equivalence_verdict,$(TILE_PROOF)/rtl) | grep . || echo none)" \
		"$$(cat $(TILE_PROOF)/rtl/seconds 2>/dev/null || true)"; \
	for part in reads_1.6 reads_1.4; do \
		printf '%-12s %-16s %s\n' $$part "$$(cat $(TILE_PROOF)/$$part/verdict 2>/dev/null || echo none)" \
			"$$(cat $(TILE_PROOF)/$$part/seconds 2>/dev/null || true)"; \
	done; \
	printf '%-12s %-16s %s\n' property \
		"$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(TILE_PROOF)/property/sby.log 2>/dev/null | grep . || echo none)" \
		"$$(cat $(TILE_PROOF)/property/seconds 2>/dev/null || true)"; \
	printf '%-12s %-16s %s\n' model "$$(cat $(TILE_PROOF)/model/verdict 2>/dev/null || echo none)" \
		"$$(cat $(TILE_PROOF)/model/seconds 2>/dev/null || true)"; \
	[ -z "$$failed" ] || { echo "tile proof failed:$$failed"; exit 1; }

# SYNTHESIS
$(TILE_PROOF)/synth_1.6/allier_tile.v: $(TILE_CANDIDATE) $(TILE_PROOF_SDC) $(TILE_PROOF_TOOLS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,allier_tile,$(TILE_CANDIDATE),$(TILE_PROOF_SDC),$(@D),$(TILE_PROOF_WORDS))

# NETLIST AGAINST ITS RTL
$(TILE_PROOF)/rtl/proved: $(TILE_PROOF)/synth_1.6/allier_tile.v
	mkdir -p $(@D) && date +%s > $(@D).start
	$(call equivalence,allier_tile,$(TILE_CANDIDATE),$<,$(<D)/stages,$(@D),,{scan_en: 0},clk)
	echo $$(( $$(date +%s) - $$(cat $(@D).start) )) > $(@D)/seconds
	touch $@

# HEAD READ ONLY WHILE VALID
# A copy of each release's allier_tile.sv takes head_kind and head_data as 0 while head_valid
# is low.
$(TILE_PROOF)/masked_1.6/allier_tile.sv: $(TILE_PROOF_RTL)/allier_tile.sv
$(TILE_PROOF)/masked_1.4/allier_tile.sv: $(TILE_GOLDEN_DIR)/allier_tile.sv
$(TILE_PROOF)/masked_1.6/allier_tile.sv $(TILE_PROOF)/masked_1.4/allier_tile.sv:
	mkdir -p $(@D)
	sed -e 's/assign head_kind = head\[FWD_W\];/assign head_kind = head_valid \& head[FWD_W];/' \
		-e "s/assign head_data = head\[FWD_W-1:0\];/assign head_data = head_valid ? head[FWD_W-1:0] : '0;/" $< > $@.tmp
	[ "$$(grep -c 'head_valid & head\[FWD_W\];\|head_valid ? head\[FWD_W-1:0\]' $@.tmp)" -eq 2 ] \
		|| { echo "$@: the head assignments of $< were not found" >&2; exit 1; }
	mv $@.tmp $@

# Both copies have the same registers, so every register, gate latch and port is paired by
# name, and a single induction step proves every pair equal one step on from any state in which
# all pairs are equal. Every edge of clk or of a gated clock is a step, as in the property
# below. When the step fails, the pairs are proved one by one to name those left, and a search
# from the all-zero state looks for a port that differs within TILE_READS_DEPTH steps, so a
# fault ends with a trace. Only PROVED passes.
TILE_READS_DEPTH := 16

# $(call prove_reads,FILES,MASKED_FILES,DIR)
define prove_reads
	rm -rf $(3) && mkdir -p $(3) && date +%s > $(3).start
	if READS_DIR=$(3) READS_GOLD="$(1)" READS_MASKED="$(2)" yosys -q -l $(3)/proof.log -c proofs/allier_tile_reads.tcl \
		> /dev/null 2>&1 && grep -q "Induction step proven: SUCCESS" $(3)/proof.log; then \
		echo PROVED > $(3)/verdict; \
	elif grep -q "proof failed" $(3)/proof.log; then \
		yosys -q -l $(3)/search.log -p "read_rtlil $(3)/copies.il; equiv_make gold gate cut; equiv_simple; equiv_status cut; \
			miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; \
			sat -tempinduct -tempinduct-baseonly -prove-asserts -set-init-zero -maxsteps $(TILE_READS_DEPTH) \
			-dump_vcd $(3)/trace.vcd miter" > /dev/null 2>&1 || true; \
		if grep -q "model found for base case: FAIL" $(3)/search.log; then echo COUNTEREXAMPLE > $(3)/verdict; \
		elif grep -q "proved base case for $(TILE_READS_DEPTH) steps: SUCCESS" $(3)/search.log; then echo UNPROVED > $(3)/verdict; \
		else echo ERROR > $(3)/verdict; fi; \
	else \
		echo ERROR > $(3)/verdict; \
	fi
	echo $$(( $$(date +%s) - $$(cat $(3).start) )) > $(3)/seconds
	@verdict=$$(cat $(3)/verdict); \
	case $$verdict in \
	PROVED) grep -h "^register correspondence:\|^Induction step proven" $(3)/proof.log;; \
	ERROR) tail -5 $(3)/proof.log; [ ! -f $(3)/search.log ] || tail -5 $(3)/search.log;; \
	*) echo "unproved pairs:" $$(awk '/Unproven \$$equiv/ { sub(/^\\/, "", $$4); sub(/_gold$$/, "", $$4); print $$4 }' \
			$(3)/search.log | sort | uniq -c | awk '{ printf "%s (%s bit%s) ", $$2, $$1, ($$1 > 1 ? "s" : "") }'); \
		[ $$verdict != COUNTEREXAMPLE ] || echo "ports differ at step $$(grep -c 'Setting up time step' $(3)/search.log) from the all-zero state ($(3)/trace.vcd)";; \
	esac; \
	echo "$(3): $$verdict"; \
	[ $$verdict = PROVED ]
endef

$(TILE_PROOF)/reads_1.6/proved: $(TILE_CANDIDATE) $(TILE_PROOF)/masked_1.6/allier_tile.sv $(TILE_MODELS) proofs/allier_tile_reads.tcl \
		$(TILE_PROOF_TOOLS)
	$(call prove_reads,$(TILE_CANDIDATE) $(TILE_MODELS),$(filter-out %/allier_tile.sv,$(TILE_CANDIDATE)) \
		$(TILE_PROOF)/masked_1.6/allier_tile.sv $(TILE_MODELS),$(@D))
	touch $@

$(TILE_PROOF)/reads_1.4/proved: $(TILE_GOLDEN) $(TILE_PROOF)/masked_1.4/allier_tile.sv $(TILE_MODELS) proofs/allier_tile_reads.tcl \
		$(TILE_PROOF_TOOLS)
	$(call prove_reads,$(TILE_GOLDEN) $(TILE_MODELS),$(filter-out %/allier_tile.sv,$(TILE_GOLDEN)) \
		$(TILE_PROOF)/masked_1.4/allier_tile.sv $(TILE_MODELS),$(@D))
	touch $@

# FORWARD BUFFER AGAINST RELEASE 1.4
$(TILE_PROOF)/property/proved: $(TILE_CANDIDATE) $(TILE_PROOF_CHECKER) proofs/allier_tile_fwd_buffer_wide.sv \
		proofs/allier_clock_steps.v $(TILE_MODELS) $(TILE_PROOF_TOOLS)
	rm -f $@
	mkdir -p $(@D) && date +%s > $(@D).start
	$(call prove_properties,allier_tile_fwd_buffer_wide,proofs/allier_clock_steps.v,$(addprefix $(TILE_PROOF_RTL)/,allier_pkg.sv \
		allier_clock_gate.sv allier_tile_fwd_buffer.sv) $(TILE_MODELS) proofs/allier_tile_fwd_buffer_wide.sv \
		$(TILE_PROOF_CHECKER),$(@D),$(TILE_PROPERTY_DEPTH),u_fwd_buffer.u_check)
	echo $$(( $$(date +%s) - $$(cat $(@D).start) )) > $(@D)/seconds
	touch $@

# MODEL OF RELEASE 1.4'S BUFFER
# The checker's registers are proved equal to allier_chain_buffer of release 1.4 by register
# correspondence, both at the tile's width with the same ports. When the induction step fails,
# a search from a reset in the first step looks for an output that differs within
# TILE_MODEL_DEPTH steps (two a clock cycle). Only PROVED passes.
TILE_MODEL_DEPTH := 12
TILE_MODEL_FILES := $(filter %/allier_pkg.sv %/allier_chain_buffer.sv,$(TILE_GOLDEN)) \
	$(TILE_PROOF_RTL)/allier_tile_fwd_buffer.sv $(TILE_PROOF_CHECKER) proofs/allier_tile_fwd_model_wide.sv

$(TILE_PROOF)/model/proved: $(TILE_MODEL_FILES) proofs/allier_clock_steps.v proofs/allier_tile_fwd_model.tcl $(TILE_PROOF_TOOLS)
	rm -rf $(@D) && mkdir -p $(@D) && date +%s > $(@D).start
	if MODEL_DIR=$(@D) MODEL_FILES="$(TILE_MODEL_FILES)" yosys -q -l $(@D)/proof.log -c proofs/allier_tile_fwd_model.tcl \
		> /dev/null 2>&1 && grep -q "Equivalence successfully proven" $(@D)/proof.log; then \
		echo PROVED > $(@D)/verdict; \
	elif grep -q "unproven \$$equiv cells in 'equiv_status -assert'" $(@D)/proof.log; then \
		yosys -q -l $(@D)/search.log -p "read_rtlil $(@D)/copies.il; hierarchy -top miter; \
			sat -tempinduct -tempinduct-baseonly -prove-asserts -set-init-zero -set-at 1 in_rst_n 0 \
			-maxsteps $(TILE_MODEL_DEPTH) -dump_vcd $(@D)/trace.vcd miter" > /dev/null 2>&1 || true; \
		if grep -q "model found for base case: FAIL" $(@D)/search.log; then echo COUNTEREXAMPLE > $(@D)/verdict; \
		elif grep -q "proved base case for $(TILE_MODEL_DEPTH) steps: SUCCESS" $(@D)/search.log; then echo UNPROVED > $(@D)/verdict; \
		else echo ERROR > $(@D)/verdict; fi; \
	else \
		echo ERROR > $(@D)/verdict; \
	fi
	echo $$(( $$(date +%s) - $$(cat $(@D).start) )) > $(@D)/seconds
	@verdict=$$(cat $(@D)/verdict); \
	case $$verdict in \
	PROVED) grep -h -A1 "^Found [0-9]* \$$equiv cells in pairs" $(@D)/proof.log;; \
	ERROR) grep -h "ERROR" $(@D)/proof.log | tail -3; [ ! -f $(@D)/search.log ] || tail -5 $(@D)/search.log;; \
	*) grep -h "^Found a total of" $(@D)/proof.log; \
		[ $$verdict != COUNTEREXAMPLE ] || echo "outputs differ at step $$(grep -c 'Setting up time step' $(@D)/search.log) of the search, rst_n low at step 1 ($(@D)/trace.vcd)";; \
	esac; \
	echo "$(@D): $$verdict"; \
	[ $$verdict = PROVED ]
	touch $@

# PLANTED FAULTS
# Each script in tests/faults/ named below edits a copy of the RTL or of the property's
# checker, and every check listed for it must then fail by its verdict: the property with a
# counterexample, the search of the release proof (which gives no answer on the released RTL
# within its budget) with a difference (NOT-EQUIVALENT) in the tile's ports, the masked-read
# proof and the model proof each with a trace from its search.
TILE_FAULT_CHECKS_fwd_skid_gate := property release
TILE_FAULT_CHECKS_fwd_out_gate := property release
TILE_FAULT_CHECKS_fwd_head_read := reads
TILE_FAULT_CHECKS_fwd_model_out_load := model
TILE_FAULTS := $(sort $(patsubst TILE_FAULT_CHECKS_%,%,$(filter TILE_FAULT_CHECKS_%,$(.VARIABLES))))
TILE_FAULT_DIR ?= build/faults/tile

$(TILE_FAULT_DIR)/%: RELEASE_EQUIVALENCE_BUDGET = 120

.PHONY: tile-proof-faults
tile-proof-faults:
	@failed=""; \
	for fault in $(TILE_FAULTS); do \
		echo "== fault $$fault"; \
		$(MAKE) --no-print-directory $(TILE_FAULT_DIR)/$$fault/caught || failed="$$failed $$fault"; \
	done; \
	[ -z "$$failed" ] || { echo "faults not caught:$$failed"; exit 1; }

$(TILE_PROOF)/release/compared: $(TILE_PROOF)/synth_1.6/allier_tile.v $(TILE_GOLDEN)
	$(call release_equivalence,allier_tile,$(TILE_GOLDEN),$<,$(<D)/stages,$(@D),{scan_en: 0},clk,{rst_n: 0})
	touch $@

$(TILE_FAULT_DIR)/%/caught: tests/faults/%.sh $(TILE_CANDIDATE) $(TILE_GOLDEN) $(TILE_PROOF_SDC) $(TILE_PROOF_TOOLS) \
		$(TILE_PROOF_CHECKER) proofs/allier_tile_fwd_buffer_wide.sv proofs/allier_tile_reads.tcl \
		proofs/allier_tile_fwd_model_wide.sv proofs/allier_tile_fwd_model.tcl
	rm -rf $(@D) && mkdir -p $(@D)/proofs
	cp -r $(TILE_PROOF_RTL) $(@D)/rtl
	cp $(TILE_PROOF_CHECKER) $(@D)/proofs/
	cd $(@D) && sh $(CURDIR)/tests/faults/$*.sh
	@missed=""; caught=""; \
	copies="TILE_PROOF_RTL=$(@D)/rtl TILE_PROOF_CHECKER=$(@D)/proofs/$(notdir $(TILE_PROOF_CHECKER)) TILE_PROOF=$(@D)/proof"; \
	for check in $(TILE_FAULT_CHECKS_$*); do \
		case $$check in \
		property) \
			if $(MAKE) --no-print-directory $(@D)/proof/property/proved $$copies \
				> $(@D)/property.log 2>&1; then missed="$$missed property"; \
			elif grep -q "DONE (FAIL" $(@D)/proof/property/sby.log; then caught="$$caught, property (counterexample)"; \
			else missed="$$missed property"; fi;; \
		release) \
			if $(MAKE) --no-print-directory $(@D)/proof/release/compared $$copies \
				> $(@D)/release.log 2>&1; then missed="$$missed release"; \
			elif [ "$$($(call equivalence_verdict,$(@D)/proof/release))" = NOT-EQUIVALENT ]; then \
				caught="$$caught, release 1.4 proof (NOT-EQUIVALENT)"; \
			else missed="$$missed release"; fi;; \
		reads) \
			if $(MAKE) --no-print-directory $(@D)/proof/reads_1.6/proved $$copies \
				> $(@D)/reads.log 2>&1; then missed="$$missed reads"; \
			elif [ "$$(cat $(@D)/proof/reads_1.6/verdict 2>/dev/null)" = COUNTEREXAMPLE ]; then \
				caught="$$caught, masked-read proof (COUNTEREXAMPLE: $$(grep '^unproved pairs' $(@D)/reads.log))"; \
			else missed="$$missed reads"; fi;; \
		model) \
			if $(MAKE) --no-print-directory $(@D)/proof/model/proved $$copies \
				> $(@D)/model.log 2>&1; then missed="$$missed model"; \
			elif [ "$$(cat $(@D)/proof/model/verdict 2>/dev/null)" = COUNTEREXAMPLE ]; then \
				caught="$$caught, model proof (COUNTEREXAMPLE: $$(grep '^outputs differ' $(@D)/model.log))"; \
			else missed="$$missed model"; fi;; \
		*) missed="$$missed $$check (no such check)";; \
		esac; \
	done; \
	echo "$*: caught by$${caught#,}"; \
	[ -z "$$missed" ] || { echo "$*: not caught by$$missed"; exit 1; }
	touch $@

# SCAN GATE FAULT
# A proof with scan_en at 0 cannot see the gates' scan input, so the skid gates' scan_en tied
# to 0 must fail the scan shift instead. The faulty copy is built only to placement, whose
# netlist has the stitched chains, and the shift must fail on a chain, not before the simulation.
FAULT_TILE_SCAN ?= build/faults/tile_scan_gate

.PHONY: fault-tile-scan-gate
fault-tile-scan-gate: tests/faults/fwd_scan_gate.sh
	rm -rf $(FAULT_TILE_SCAN) && mkdir -p $(FAULT_TILE_SCAN)
	cp -r rtl $(FAULT_TILE_SCAN)/rtl
	cd $(FAULT_TILE_SCAN) && sh $(CURDIR)/tests/faults/fwd_scan_gate.sh
	$(MAKE) --no-print-directory TILE=$(FAULT_TILE_SCAN)/tile \
		TILE_RTL="$(addprefix $(FAULT_TILE_SCAN)/rtl/,$(notdir $(TILE_RTL)))" \
		$(FAULT_TILE_SCAN)/tile/3_place.v $(FAULT_TILE_SCAN)/tile/3_place_spares.csv
	@if $(MAKE) --no-print-directory check-scan-tile SCAN_NETLIST=$(FAULT_TILE_SCAN)/tile/3_place.v \
		SCAN_SPARES=$(FAULT_TILE_SCAN)/tile/3_place_spares.csv SCAN_DIR=$(FAULT_TILE_SCAN)/scan_shift; then \
		echo "$@: check-scan-tile passed on the planted fault" >&2; exit 1; fi
	@log=$(FAULT_TILE_SCAN)/scan_shift/scan_shift.log.tmp; \
	[ -f $$log ] || { echo "$@: check-scan-tile stopped before the simulation" >&2; exit 1; }; \
	grep "does not pass the pattern" $$log || { echo "$@: the shift did not fail on a chain" >&2; exit 1; }; \
	echo "$@: check-scan-tile failed on $$(grep -c 'does not pass the pattern' $$log) chains"
