# Before global route, for a grade with power recovery: the repair there and
# the recovery step keep the recovery's setup margin.
set ::env(SETUP_SLACK_MARGIN) $::env(PBD_RECOVERY_SETUP_MARGIN)
