# Each corner's and mode's timing model is written in a session of its own:
# with both corners loaded, the fast model takes the slow corner's clock to
# output and hides hold misses at the next level up.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env(VIEW_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set mode $::env(VIEW_MODE)
set out $::env(VIEWS_OUT)
set name $::env(DESIGN_NAME)

# CONSTRAINTS
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(PBD_SDC)
set_propagated_clock [all_clocks]
if {$corner eq "slow"} {
    write_sdc $out/${name}_$mode.sdc
}

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
if {$mode eq "func"} {
    write_spef $out/${name}_$corner.spef
}

# TIMING MODEL
# The driving cells of the ports would be counted into every arc of the
# model, so the inputs get an ideal edge instead.
set_input_transition 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $out/${name}_${mode}_$corner.lib

# ABSTRACT
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
