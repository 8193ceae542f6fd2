source [file join [file dirname [info script]] scan_chains.tcl]

lassign $argv netlist broken
set statements [read_netlist $netlist]
index_netlist $statements
set chains [trace_all]

# BREAKS
# The middle flops of chains 0 and 1 trade scan inputs, and the middle flop
# of chain 5 loses its own.
proc middle_flop {chain} {
    set flops [lindex $chain 1]
    return [lindex $flops [expr {[llength $flops] / 2}]]
}

set first [middle_flop [lindex $chains 0]]
set second [middle_flop [lindex $chains 1]]
set cut [middle_flop [lindex $chains 5]]

set scan_input {}
foreach statement $statements {
    set instance [parse_instance $statement]
    if {$instance ne "" && [lindex $instance 0] in [list $first $second]} {
        dict set scan_input [lindex $instance 0] [dict get [lindex $instance 2] SI]
    }
}
set new_input [dict create \
    $first [dict get $scan_input $second] \
    $second [dict get $scan_input $first] \
    $cut "1'b0"]

set edited {}
set changed 0
foreach statement $statements {
    set instance [parse_instance $statement]
    if {$instance ne "" && [dict exists $new_input [lindex $instance 0]]} {
        set net [dict get $new_input [lindex $instance 0]]
        if {[string index $net 0] eq "\\"} {
            append net " "
        }
        set statement [regsub -- {\.SI\(\s*(\\\S+|[^()\s]*)\s*\)} $statement \
            ".SI([string map {\\ \\\\ & \\&} $net])"]
        incr changed
    }
    lappend edited $statement
}
if {$changed != 3} {
    puts stderr "expected 3 edits, made $changed"
    exit 1
}

set file [open $broken w]
puts -nonewline $file [join $edited ";"]
close $file
puts "swapped the scan inputs of $first and $second, tied that of $cut low"
