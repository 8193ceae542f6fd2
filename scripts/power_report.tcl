# INPUTS
foreach name {POWER_LEFS POWER_LIBS POWER_DEF POWER_SDC POWER_RCX_RULES POWER_VCD POWER_SCOPE POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set inputs [concat $::env(POWER_LEFS) $::env(POWER_LIBS) $::env(POWER_DEF) $::env(POWER_SDC) \
    $::env(POWER_RCX_RULES) $::env(POWER_VCD)]
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        puts "FAIL cannot read $file"
        exit 1
    }
}
set out $::env(POWER_OUT)
file mkdir $out

# DESIGN
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)

# CONSTRAINTS
# The constraints take their mode from the environment.
set ::env(SDC_MODE) func
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(POWER_RCX_RULES)
set spef [file join $out parasitics.spef]
write_spef $spef
read_spef $spef

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > [file join $out annotation.txt]

# POWER
report_power -digits 6 > [file join $out power.rpt]
report_power -format json -digits 6 > [file join $out power.json]
set srams [get_cells -filter "ref_name == $::env(PBD_SRAM_MASTER)"]
puts "SRAM instances [llength $srams]"
report_power -instances $srams -format json -digits 6 > [file join $out sram.json]

# INSTANCE DETAIL
# For the analysis tables of scripts/power_table.py (full load only).
if {[info exists ::env(POWER_DETAIL)] && $::env(POWER_DETAIL) == 1} {
    source [file join [file dirname [info script]] power_detail.tcl]
}
