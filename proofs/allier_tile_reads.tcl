yosys -import

# COPIES
# Every wire but the registers, the gate latches and the ports is made private, so the match
# below pairs state and ports only. The latches stay latches: with the peephole rewrite of
# clock gates into flops, the gates behind the forward gate were left unproved.
proc prepare {name files} {
    read_slang {*}$files --top allier_tile
    prep -flatten -top allier_tile
    check -assert
    chformal -remove

    delete -port w:scan_en
    connect -set scan_en 1'b0

    select -set state t:*ff t:*dlatch %u {%co1:+[Q]} w:* %i
    yosys rename -hide w:* x:* %d @state %d
    opt_clean
    tee -q -o $::env(READS_DIR)/$name.state select -list w:* {w:$*} %d i:* %d

    clk2fflogic -nopeepopt
    opt_clean
    yosys rename allier_tile $name
    design -stash $name
}

proc state_names {name} {
    set file [open $::env(READS_DIR)/$name.state]
    set names [lsort [split [string trim [read $file]] "\n"]]
    close $file
    return $names
}

prepare gold $::env(READS_GOLD)
prepare gate $::env(READS_MASKED)
if {[state_names gold] ne [state_names gate]} {
    error "the two copies differ in their registers, latches or ports"
}

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
write_rtlil $::env(READS_DIR)/copies.il

# REGISTER CORRESPONDENCE
# The pairs are compared by assertions on the two whole copies rather than by cut points,
# because the gated clocks close structural loops (an enable through its own gated register)
# that a proof by cut points would have to reason around.
equiv_make -make_assert gold gate pairs
hierarchy -top pairs
select -assert-count [llength [state_names gold]] {pairs/t:$assert}
log "register correspondence: [llength [state_names gold]] registers, latches and outputs paired"
sat -tempinduct -tempinduct-inductonly -prove-asserts -maxsteps 1 -verify pairs
