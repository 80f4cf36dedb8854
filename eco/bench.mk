# SATURATION RUN
# More than 65,535 detections need about 330,000 clk cycles, which is too long for the runs
# that sign-off repeats on netlists and mutants, so this run is kept out of the design's
# plusargs.
ECO_BENCH := $(ECO)/bench

.PHONY: eco-saturation
eco-saturation: $(ECO_SRC)/.applied
	mkdir -p $(ECO_BENCH)
	$(call simulate_bench,allier_tb,$(ECO_RTL) $(TOP_MODELS) $(ECO_SRC)/tb/allier_tb.sv \
		+test=saturation +period_ns=7.3,$(ECO_BENCH)/saturation.log) || true
	grep -h "saturation:\|^checks" $(ECO_BENCH)/saturation.log || true
	grep -q "^BENCH PASS" $(ECO_BENCH)/saturation.log || { tail -20 $(ECO_BENCH)/saturation.log; exit 1; }
