# Instance and net detail of a power run, sourced by power_report.tcl after
# report_power with the activity loaded. scripts/power_table.py makes the
# tables of the analysis from these two files.
#
# instances.tsv: every instance with its master and its internal, switching
#   and leakage power (W), and, for a register, the toggle rate of its clock
#   pin and of its output.
# nets.tsv: every net with a driver: the driver instance and pin, the toggle
#   rate (transitions per second) at the driver, the pin and wire
#   capacitance (F, routed parasitics) and whether the layout marks it as a
#   clock net.
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set out $::env(POWER_OUT)

set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}

# The toggle rate of a pin, from "RATE DUTY ORIGIN".
proc pbd_toggle_rate {pin} {
    set activity [get_property $pin activity]
    if {[llength $activity] < 1 || ![string is double -strict [lindex $activity 0]]} {
        puts "FAIL no activity at [get_full_name $pin]: $activity"
        exit 1
    }
    return [lindex $activity 0]
}

set instances [open [file join $out instances.tsv] w]
set nets [open [file join $out nets.tsv] w]
puts $instances "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\tclock_toggle\toutput_toggle"
puts $nets "net\tdriver\tpin\ttoggle\tpin_cap_f\twire_cap_f\tclock\tloads"
set count 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set power [sta::instance_power $inst $scene]
    if {[llength $power] != 4} {
        puts "FAIL no power for [get_full_name $inst]: $power"
        exit 1
    }
    lassign $power internal switching leakage total
    set clock_toggle ""
    set output_toggle ""
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        set port [get_property $pin lib_pin_name]
        if {$port eq "CLK" && [$pin is_load]} {
            set clock_toggle [pbd_toggle_rate $pin]
        }
        if {![$pin is_driver]} continue
        set net [$pin net]
        if {$net eq "NULL"} continue
        set toggle [pbd_toggle_rate $pin]
        if {$output_toggle eq ""} {
            set output_toggle $toggle
        }
        set name [get_full_name $net]
        set loads [expr {[llength [get_pins -of_objects $net]] - 1}]
        puts $nets [join [list $name [get_full_name $inst] $port $toggle \
            [$net pin_capacitance $scene max] [$net wire_capacitance $scene max] \
            [dict exists $clock_nets $name] $loads] "\t"]
    }
    $iterator finish
    puts $instances [join [list [get_full_name $inst] $master $internal $switching $leakage \
        $clock_toggle $output_toggle] "\t"]
    incr count
}
close $instances
close $nets
puts "POWER DETAIL $count instances"
