source [file join [file dirname [info script]] scan_chains.tcl]
lassign $argv netlist order_file out

# STITCHING ORDER
set order {}
set file [open $order_file]
while {[gets $file line] >= 0} {
    if {![regexp {^(\d+) (\S+)$} $line -> chain flop]} {
        puts "FAIL cannot read '$line' in $order_file"
        exit 1
    }
    dict lappend order $chain $flop
}
close $file

# CHAINS IN THE NETLIST
index_netlist [read_netlist $netlist]
set chains [trace_all]
if {[llength $chains] != 8} {
    puts "FAIL [llength $chains] chains in $netlist, not 8"
    exit 1
}
set faults 0
set report [open $out w]
puts $report [format "%-5s %-11s %-12s %-8s %6s  %-9s %-45s %s" chain "scan in" "scan out" clock flops polarity "first flop" "last flop"]
set index 0
foreach chain $chains {
    lassign $chain source flops inversions
    set clock [expr {$index < 7 ? "clk" : "ahb_hclk"}]
    set stitched [expr {[dict exists $order $index] ? [dict get $order $index] : {}}]
    if {$source != $index} {
        puts "FAIL chain $index does not start at scan_in\[$index\]"
        incr faults
    }
    # The netlist names escape the bus brackets of the database names.
    set netlist_names [lmap flop $flops {string map {\\ ""} $flop}]
    set order_names [lmap flop $stitched {string map {\\ ""} $flop}]
    if {$netlist_names ne $order_names} {
        puts "FAIL chain $index in the netlist differs from the stitching order ([llength $flops] against [llength $stitched] flops)"
        incr faults
    }
    set polarity [expr {$inversions % 2 ? "inverting" : "true"}]
    puts $report [format "%-5d %-11s %-12s %-8s %6d  %-9s %-45s %s" $index "scan_in\[$index\]" "scan_out\[$index\]" \
        $clock [llength $flops] $polarity [lindex $netlist_names 0] [lindex $netlist_names end]]
    incr index
}
close $report
if {$faults} {
    exit 1
}
puts "scan chains described: $index chains agree with the stitching order"
