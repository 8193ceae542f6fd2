# After the last repair of the flow.

# THRESHOLD VOLTAGE
# Repair picks flavours by slack alone. A cell whose class may not take its
# flavour goes to the fastest one that the class allows, on the same
# footprint, so the global routes stand.
source $::env(FLOW_SCRIPTS)/vt_classes.tcl
set block [ord::get_db_block]
set classes [pbd_vt_classes $block]
set swapped [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $classes $name]} continue
    set class [dict get $classes $name]
    set allowed [dict get $::pbd_vt_allowed $class]
    set master [[$inst getMaster] getName]
    set flavour [pbd_vt_of $master]
    if {$flavour in $allowed} continue
    set slower [lrange $::pbd_vt_order [expr {[lsearch $::pbd_vt_order $flavour] + 1}] end]
    set target ""
    foreach candidate $slower {
        if {$candidate in $allowed} {
            set target $candidate
            break
        }
    }
    regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$target" replacement
    set new_master [[ord::get_db] findMaster $replacement]
    if {$target eq "" || $new_master eq "NULL"} {
        utl::error FLW 751 "$name ($class) has no $allowed flavour of $master"
    }
    $inst swapMaster $new_master
    dict incr swapped "$class, $flavour to $target"
}
dict for {change count} $swapped {
    utl::info FLW 752 "threshold-voltage rule: $count cells of $change"
}
utl::info FLW 753 "threshold-voltage rule: [tcl::mathop::+ 0 {*}[dict values $swapped]] cells swapped"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
