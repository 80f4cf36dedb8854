THREADS ?= 8

# VERSIONS
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# RTL LINT
# $(call lint_rtl,TOP,CELL_MODELS,FILES)
lint_rtl = gatesyn lint --top $(1) --rules chip $(foreach model,$(2),--ours $(model)) $(3)

# SYNTHESIS
# $(call synthesize,TOP,FILES,SDC,OUT_DIR,MORE_WORDS); the netlist is OUT_DIR/TOP.v and the
# stages for the equivalence check are in OUT_DIR/stages.
synthesize = gatesyn tools/synth.tcl threads=$(THREADS) top=$(1) "files=$(2)" sdc=$(3) out=$(4) \
	lib=$(SLOW_LIB_FILES) tech_lef=$(TECH_LEF) cell_lef=$(SC_LEF) "dont_use=$(SYNTH_DONT_USE)" $(5) \
	> $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }

# $(call report_paths,NETLIST,SDC,MACRO_LIBS,OUT_DIR,MORE_WORDS): paths of a synthesized top netlist
# as synthesis times them, into OUT_DIR/to.txt and OUT_DIR/through_*.txt.
report_paths = gatesyn tools/path_report.tcl top=allier_top netlist=$(1) sdc=$(2) "macro_libs=$(3)" out=$(4) \
	lib=$(SLOW_LIB_FILES) tech_lef=$(TECH_LEF) cell_lef=$(SC_LEF) $(5) > $(4)/path_report.log 2>&1 \
	|| { tail -20 $(4)/path_report.log; exit 1; }

# LAYOUT
# $(call route,ENVIRONMENT,SCRIPT,LOG); the script gets the environment and OpenROAD's Tcl.
route = env $(1) laypnr -exit -no_splash -threads $(THREADS) $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }

# $(call route_tree,ENVIRONMENT,SCRIPT,LOG,MAX_SKEW[,SLEW]); as route, with the script's CTS_ARGS set so
# that the tree builder keeps its skew within MAX_SKEW (ns) instead of spending it on timing.
# laypnr's builder takes its slew aim at the registers from the period unless -max_slew gives
# one: at 6.666 ns it sharpened the top's tree from 103.5 to 84.6 ps, with buf_8 where release
# 1.7 had buf_2, for 5,000 um2 and 0.7 mW more (run 040). SLEW (ns) fixes the aim.
route_tree = $(call route,$(1) CTS_ARGS="-max_skew $(4)$(if $(5), -max_slew $(5))",$(2),$(3))

# $(call route_fresh,ENVIRONMENT,SCRIPT,LOG); as route, with the script's FRESH_ROUTE_ARGS set so
# that the global route which makes the detailed router's guides keeps to the floorplan's
# tracks. Without -keep_to_tracks laypnr routes Metal4 at its least pitch once a few gcells stay
# over after some rounds, and that restarted route left one edge over in 8 of 9 placements of
# the top (run 035).
route_fresh = $(call route,$(1) FRESH_ROUTE_ARGS=-keep_to_tracks,$(2),$(3))

# SIMULATION
# $(call simulate,TOP,FILES,PLUSARGS,LOG)
simulate = poppy sim --top $(1) $(2) $(3) > $(4) 2>&1

# $(call simulate_rtl,TOP,FILES,LOG): four states, with the SRAM models' timing checks off,
# since RTL has no delays.
simulate_rtl = poppy sim -nospecify --top $(1) $(2) > $(3) 2>&1

# $(call simulate_bench,TOP,FILES,LOG): a bench on the RTL with the SRAM models' functional
# bodies, as sign-off's bench runs it; plusargs go among the files.
simulate_bench = poppy sim -nospecify -DFUNCTIONAL --top $(1) $(2) > $(3) 2>&1

# $(call simulate_netlist,TOP,FILES,PLUSARGS,LOG): a netlist of zero-delay cell models beside
# the SRAM models, whose timing checks are off as in simulate_rtl.
simulate_netlist = poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top $(1) $(2) $(3) > $(4) 2>&1

# EQUIVALENCE
# $(call equivalence,TOP,RTL_FILES,NETLIST,STAGES,DIR,REMOVED_OUTPUTS,CONSTANTS,CLOCKS,MACRO_LIBS,BLACKBOXES)
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level down. CONSTANTS is a YAML map such as {scan_en: 0}.
# With several clocks the guard against pulses is off, so crossings are left unchecked.
define equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	gatesyn ref --top $(1) $(foreach lib,$(SLOW_LIB_FILES) $(9),--lib $(lib)) $(foreach box,$(10),--blackbox $(box)) \
		$(foreach port,$(6),--remove-port $(port)) \
		--findings $(5)/in/ref.findings -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	cp $(3) $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files:" $(foreach lib,$(SLOW_LIB_FILES) $(9),"  - '$(abspath $(lib))'") \
		"mode: replace" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock:" $(foreach clock,$(8),"  - '$(clock)'") \
		$(if $(word 2,$(8)),"control_rule: off") \
		"constants: $(7)" \
		"hints: ['in/stages']" \
		"budget_wall_s: 1800" \
		"threads: $(THREADS)" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" > $(5)/job.yaml
	cd "$$(readlink -f $(5))" && { eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; \
		tail -2 run.log; exit $$status; }
endef

# $(call equivalence_verdict,DIR): prints the verdict word of the run in DIR (EQUIVALENT,
# NOT-EQUIVALENT, ...), or nothing when the run gave none.
equivalence_verdict = sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' $(1)/run.log 2>/dev/null | tail -1

# $(call synthesize_trial,TOP,FILES,SDC,OUT_DIR,MORE_WORDS): as synthesize, from a copy of
# synth.tcl that may drop registers which are constant and join those that are equal. Its
# register record lists what the kept registers of the flow hold beyond the function, and
# its netlist goes nowhere.
synthesize_trial = sed -e 's/^set_register_policy keep$$/set_register_policy free/' -e '/^set_keep_registers$$/d' \
	tools/synth.tcl > $(4)/synth_trial.tcl; \
	grep -q '^set_register_policy free$$' $(4)/synth_trial.tcl && ! grep -q '^set_keep_registers' $(4)/synth_trial.tcl \
	|| { echo "synthesize_trial: synth.tcl no longer holds the register policy lines" >&2; exit 1; }; \
	gatesyn $(4)/synth_trial.tcl threads=$(THREADS) top=$(1) "files=$(2)" sdc=$(3) out=$(4) \
	lib=$(SLOW_LIB_FILES) tech_lef=$(TECH_LEF) cell_lef=$(SC_LEF) "dont_use=$(SYNTH_DONT_USE)" $(5) \
	> $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }

# EQUIVALENCE WITH AN EARLIER RELEASE
RELEASE_EQUIVALENCE_BUDGET ?= 600
RELEASE_RESET_TICKS ?= 4

# $(call release_equivalence,TOP,GOLDEN_FILES,NETLIST,STAGES,DIR,CONSTANTS,CLOCKS,RESETS,MACRO_LIBS,BLACKBOXES)
# Proves a netlist equal at its ports to the RTL of an earlier release, which is written as the
# reference. Registers are free, so registers that were merged, made constant or given an enable
# pass, and a library clock gate may stand for an enable. The run starts with RESETS (a YAML map
# such as {rst_n: 0}) held for RELEASE_RESET_TICKS ticks, and the earlier release may power up
# as any state serves. A register without a reset that the new RTL replaced by a constant shows
# its power-up value in the earlier release, so only this one-way claim holds for them. Only
# exit 0 passes.
define release_equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	gatesyn ref --top $(1) $(foreach lib,$(SLOW_LIB_FILES) $(9),--lib $(lib)) $(foreach box,$(10),--blackbox $(box)) \
		--findings $(5)/in/golden.findings -o $(5)/in/golden.v $(2) > $(5)/golden.log 2>&1 || { tail -20 $(5)/golden.log; exit 1; }
	cp $(3) $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/golden.v', 'in/golden.v.boxes']" \
		"  - ['in/net.v', 'in/golden.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files:" $(foreach lib,$(SLOW_LIB_FILES) $(9),"  - '$(abspath $(lib))'") \
		"mode: replace" \
		"reset: $(8)" \
		"reset_cycles: $(RELEASE_RESET_TICKS)" \
		"registers: free" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock_gates: as_enables" \
		"clock:" $(foreach clock,$(7),"  - '$(clock)'") \
		$(if $(word 2,$(7)),"control_rule: off") \
		"constants: $(or $(6),{})" \
		"hints: ['in/stages']" \
		"budget_wall_s: $(RELEASE_EQUIVALENCE_BUDGET)" \
		"threads: $(THREADS)" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" > $(5)/job.yaml
	cd "$$(readlink -f $(5))" && { eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; \
		tail -2 run.log; exit $$status; }
endef

# $(call paired_equivalence,TOP,GOLDEN_FILES,NETLIST,STAGES,DIR,CONSTANTS,CLOCKS)
# Proves a netlist equal to the RTL of an earlier release that has exactly the same registers:
# each register of the netlist is paired by name with one of the earlier RTL, and every next
# state and output is compared as a function of the registers and inputs, with no reset and
# no settling. Only exit 0 passes.
define paired_equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	gatesyn ref --top $(1) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
		--findings $(5)/in/golden.findings -o $(5)/in/golden.v $(2) > $(5)/golden.log 2>&1 || { tail -20 $(5)/golden.log; exit 1; }
	cp $(3) $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/golden.v', 'in/golden.v.boxes']" \
		"  - ['in/net.v', 'in/golden.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files:" $(foreach lib,$(SLOW_LIB_FILES),"  - '$(abspath $(lib))'") \
		"registers: paired" \
		"coarse_cells: true" \
		"clock:" $(foreach clock,$(7),"  - '$(clock)'") \
		"constants: $(or $(6),{})" \
		"hints: ['in/stages']" \
		"budget_wall_s: $(RELEASE_EQUIVALENCE_BUDGET)" \
		"threads: $(THREADS)" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" > $(5)/job.yaml
	cd "$$(readlink -f $(5))" && { eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; \
		tail -2 run.log; exit $$status; }
endef

# PORT TRACES
# $(call simulate_bench_capped,TOP,FILES,LOG,THREADS): as simulate_bench, within THREADS threads.
simulate_bench_capped = poppy sim -nospecify -DFUNCTIONAL --threads $(4) --build-threads $(4) --top $(1) $(2) > $(3) 2>&1

# FORMAL PROPERTIES
# $(call prove_properties,TOP,VERILOG_FILES,SV_FILES,DIR,DEPTH,CHECKER): proves by k-induction
# the assertions of the checker instance CHECKER that SV_FILES bind into TOP. Every clock edge is
# a step of its own, so the clock gates' latches and gated clocks act as in the circuit. The
# RTL's own assertions are dropped, because they hold only with the rest of the design around
# them. The reader inlines the bound checker, so its assertions are kept by instance name, and
# the run stops if none is left. Only DONE (PASS) passes.
define prove_properties
	rm -rf $(4) && mkdir -p $(4)
	printf '%s\n' "[options]" "mode prove" "depth $(5)" "multiclock on" "" "[engines]" "smtbmc yices" "" "[script]" \
		"read_verilog -sv -formal $(abspath $(2))" "read_slang -D FORMAL $(abspath $(3)) --top $(1)" \
		"prep -top $(1)" "chformal -remove -assert t:\$$check t:\$$assert %u */$(6).* %d" \
		"select -assert-min 1 t:\$$check t:\$$assert %u */$(6).* %i" > $(4)/check.sby
	sby -f -d $(4)/run $(4)/check.sby > $(4)/sby.log 2>&1 || { grep "summary\|DONE\|ERROR" $(4)/sby.log | tail -6; exit 1; }
	grep -q "DONE (PASS, rc=0)" $(4)/sby.log || { tail -6 $(4)/sby.log; exit 1; }
	grep "summary: successful\|DONE" $(4)/sby.log
endef
