yosys -import

# BUFFER AND MODEL
# Each side is read on its own from the same files, and every edge of clk or rst_n is a solver
# step, as in the property.
proc prepare {top name {checks {}}} {
    design -reset
    read_verilog -sv -formal proofs/allier_clock_steps.v
    read_slang {*}$::env(MODEL_FILES) --top $top
    hierarchy -top $top
    yosys proc
    flatten
    eval $checks
    chformal -remove
    opt_clean
    check -assert
    clk2fflogic -nopeepopt
    opt_clean
    yosys rename $top $name
    design -stash $name
}

prepare allier_chain_buffer_wide gold

# The model must load its registers from the buffer's inputs alone. The wrapper ties off the
# checker's inputs that carry the gated buffer's outputs, so a register that read one of them
# would be proved against a constant instead of what the property gives it.
prepare allier_tile_fwd_model_wide gate {
    select -set registers w:u_model.out_valid_1_4 w:u_model.out_data_1_4 w:u_model.skid_empty_1_4 \
        w:u_model.skid_data_1_4
    select -assert-count 4 @registers
    select -set tied w:u_model.scan_en w:u_model.in_ready w:u_model.out_valid w:u_model.out_data \
        w:u_model.skid_empty w:u_model.skid_data
    select -assert-count 6 @tied
    select -assert-none @registers %ci* @tied %i
}

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# PORTS
# The miter stops on any port that differs in name or width, and serves the search for a trace.
miter -equiv -flatten -make_assert gold gate miter
write_rtlil $::env(MODEL_DIR)/copies.il

# REGISTER CORRESPONDENCE
# in_ready, out_valid and out_data come straight from registers on both sides, and the wrappers
# name the skid entry alike, so every register is paired by name. One induction step proves all
# pairs equal one step on from any state in which they agree.
equiv_make gold gate pairs
hierarchy -top pairs
equiv_struct
equiv_induct -seq 1
equiv_status -assert
