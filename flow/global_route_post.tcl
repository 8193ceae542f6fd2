# After the last repair of the flow.

# THRESHOLD VOLTAGE
# Repair picks flavours by slack alone, so what it changed since the rule was
# applied after the clock tree is brought back to the rule here. No repair
# follows, so the stage stops if a swap leaves a setup path short.
source $::env(FLOW_SCRIPTS)/vt_classes.tcl
pbd_apply_vt_rule [ord::get_db_block]
estimate_parasitics -global_routing

# POWER RECOVERY
# Only for the layouts whose grade asks for it (power_recovery.tcl). It
# comes after the rule, so that it spends the slack of the flavours that the
# layout keeps; it only raises flavours, which the rule allows everywhere.
if {$::env(PBD_POWER_RECOVERY) == 1} {
    source $::env(FLOW_SCRIPTS)/power_recovery.tcl
    pbd_recovery_stage [ord::get_db_block]
}
report_worst_slack -max
report_worst_slack -min
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < 0} {
    utl::error FLW 754 "setup slack $worst ps after the threshold-voltage rule"
}
