# After the last repair of the flow.

# THRESHOLD VOLTAGE
# Repair picks flavours by slack alone, so what it changed since the rule was
# applied after the clock tree is brought back to the rule here. No repair
# follows, so the stage stops if a swap leaves a setup path short.
source $::env(FLOW_SCRIPTS)/vt_classes.tcl
pbd_apply_vt_rule [ord::get_db_block]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < 0} {
    utl::error FLW 754 "setup slack $worst ps after the threshold-voltage rule"
}
