# ECO STAGE
# The patch is applied to the routed database of the base, and only the nets
# whose pins change are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_base.odb 5_0_base.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/../eco/eco_procs.tcl
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# PATCH
global_route -start_incremental
source $::env(ECO_PATCH)
eco::unroute
global_route -end_incremental

set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
    utl::error ECO 30 "the patch changed the cell count from $cells_before to $cells_after"
}

# DETAILED ROUTE
# The router's own settings for a metal-only change (ECO_ROUTE_ARGS) keep
# antenna repair from adding diodes or repeaters.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt {*}$::env(ECO_ROUTE_ARGS) -verbose 1
set cells_routed [llength [$block getInsts]]
if {$cells_routed != $cells_before} {
    utl::error ECO 31 "routing changed the cell count from $cells_before to $cells_routed"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
set faults [{*}$::env(ECO_WIRING_CHECK)]
if {![design_is_routed] || $antennas > 0 || $faults > 0} {
    utl::error ECO 32 "after rerouting: routed [design_is_routed], $antennas antenna nets, $faults wiring faults"
}

eco::report $::env(ECO_REPORT)
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
