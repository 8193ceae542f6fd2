set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
# Without a lane count the top's own default holds.
set parameters {}
if {$::env(SYNTH_LANES) ne ""} {
    set parameters [list -parameter LANES=$::env(SYNTH_LANES)]
}
foreach define $::env(SYNTH_DEFINES) {
    lappend parameters -define $define
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)

# Registers keep their names and their stored polarity, so that the scan
# swap, the crossing checks and the equivalence check find them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
