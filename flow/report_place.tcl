source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

# SLACK
set summary [open $reports/place_summary.txt w]
puts $summary [format "setup wns %.2f tns %.2f" [worst_slack -max] [total_negative_slack -max]]
puts $summary [format "hold  wns %.2f tns %.2f" [worst_slack -min] [total_negative_slack -min]]

# CELLS
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master isEndCap] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts $summary [format "cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]
puts $summary [format "core %.2f x %.2f um, utilization %.1f%%" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set summary [open $reports/place_summary.txt a]
        puts $summary "\n$check at $corner"
        close $summary
        report_checks -path_delay $delay -scenes $corner -format slack_only >> $reports/place_summary.txt
    }
}

# WORST PATHS
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end > $reports/place_setup_ends.txt
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 12 -endpoint_path_count 1 -fields {fanout cap slew} > $reports/place_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end > $reports/place_hold_ends.txt
