# ===========================================================================
# eco_extract.tcl: sign-off's extraction of the routed database
# ===========================================================================

# Run in a session of its own, because the extractor reorders the wires of the
# database it reads, and the router rejects some of them afterwards (DRT-1010)
# QTR_ECO_DB names the database in the results folder and QTR_ECO_SPEF the file
# written there: the routed design before the ECO's first pass, then its result.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(QTR_ECO_DB) 6_final.sdc

# The kit's nominal rules and sign-off's via resistances
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/$::env(QTR_ECO_SPEF)
