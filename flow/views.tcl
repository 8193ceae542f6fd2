# Each corner's timing model is written in a session of its own: with both
# corners loaded, the fast model takes the slow corner's clock to output and
# hides hold misses at the next level up.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(VIEW_CORNER)
set out $::env(VIEWS_OUT)

# FUNCTIONAL CONSTRAINTS
# The driving cells of the ports would be counted into every arc of the
# model, so the inputs get an ideal edge instead.
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PBD_SDC)
set_input_transition 0 [all_inputs]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
write_spef $out/$::env(DESIGN_NAME)_$corner.spef

# VIEWS
write_timing_model -scene $corner $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
    write_sdc $out/$::env(DESIGN_NAME).sdc
}
