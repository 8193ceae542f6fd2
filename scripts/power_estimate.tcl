# INPUTS
foreach name {POWER_LEFS POWER_LIBS POWER_DEF POWER_SDC POWER_VCD POWER_SCOPE POWER_OUT POWER_SETRC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}

# DESIGN
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)

# CONSTRAINTS
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The stage has no routes yet, so the wires are estimated from placement.
source $::env(POWER_SETRC)
estimate_parasitics -placement

# ACTIVITY
# The activity of an earlier layout's run: nets that this stage added or
# renamed get the timer's propagated activity, so the power is an estimate.
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
file mkdir $::env(POWER_OUT)
report_activity_annotation > [file join $::env(POWER_OUT) annotation.txt]

# POWER
report_power -digits 6 > [file join $::env(POWER_OUT) power.rpt]
report_power -format json -digits 6 > [file join $::env(POWER_OUT) power.json]
source [file join [file dirname [info script]] power_detail.tcl]
