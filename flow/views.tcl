# Each corner's and mode's timing model is written in a session of its own:
# with both corners loaded, the fast model takes the slow corner's clock to
# output and hides hold misses at the next level up.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEWS_OUT)
set name $::env(DESIGN_NAME)

# CONSTRAINTS VIEW
# The port delays count from the register nearest the mean clock arrival at
# every corner, as the sign-off command picks one at each corner, so the
# constraints are written from a session with both corners and extracted
# wires loaded, and with the inputs' drivers as the constraints set them.
if {$corner eq "both"} {
    define_corners slow fast
    foreach lib $::env(VIEW_LIBS_SLOW) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(VIEW_LIBS_FAST) {
        read_liberty -corner fast $lib
    }
    read_db $::env(RESULTS_DIR)/6_final.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    set ::env(SDC_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $::env(PBD_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $out/${name}_$mode.sdc

    # With two corners loaded the drivers name the slow library, which a
    # parent timing the fast corner must not take, so the name goes.
    set channel [open $out/${name}_$mode.sdc]
    set text [read $channel]
    close $channel
    set named [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
    if {$named == 0 || [regexp -line {^set_driving_cell .*-library } $text]} {
        utl::error FLW 780 "cannot take the library names off the drivers of the constraints view"
    }
    # The SRAM's derates come once for each corner's copy of its library.
    set kept {}
    set seen [dict create]
    foreach line [split $text \n] {
        if {[string match set_timing_derate* $line]} {
            if {[dict exists $seen $line]} continue
            dict set seen $line 1
        }
        lappend kept $line
    }
    set channel [open $out/${name}_$mode.sdc w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    exit
}

define_corners $corner
foreach lib $::env(VIEW_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# The driving cells of the inputs are left out while the constraints are
# read, because a model writer may count a port's driver into every arc. The
# model's arcs go by the slew at its pins, and the parent brings its own
# drivers.
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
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

# ABSTRACT
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
