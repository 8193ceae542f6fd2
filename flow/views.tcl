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
# The driving cells of the inputs are held back while the constraints are
# read, because a model writer may count a port's driver into every arc. The
# model's arcs go by the slew at its pins, and the parent brings its own
# drivers. They are set again for the constraints view.
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
set held_drivers {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    lappend ::held_drivers $args
}
read_sdc $::env(PBD_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
if {$mode eq "func"} {
    write_spef $out/${name}_$corner.spef
}

# TIMING MODEL
# The router's timer is set to read gates as the sign-off timer does.
source $::env(PNR_VIEWS_TCL)
write_timing_model -scene $corner $out/${name}_${mode}_$corner.lib

# CONSTRAINTS VIEW
foreach driver $held_drivers {
    set_driving_cell {*}$driver
}
if {$corner eq "slow"} {
    write_sdc $out/${name}_$mode.sdc
}

# ABSTRACT
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
