# Hold repair after power recovery (flow/power_recovery.tcl): laypnr's
# -hold_missed_only mends only the ends that miss the margin, without its
# padding of ends that meet it narrowly, which would spend setup slack.
proc pbd_repair_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -verbose
}
