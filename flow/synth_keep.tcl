# ===========================================================================
# synth_keep.tcl: keep reset stages and synchronizers apart
# ===========================================================================

# Synthesis merges equal registers, which would leave one reset stage for every rx
# unit and could join synchronizers. Their flip-flops are kept as written, and so
# are the correlator slices' decision copies, one for each lag, which split the
# decision's fanout.
yosys proc
setattr -set keep 1 {qtr_reset_sync*/t:$*dff*} {qtr_reset_stage*/t:$*dff*} {qtr_sync*/t:$*dff*}
setattr -set keep 1 {qtr_corr_slice*/c:$driver$decision_copy*}
