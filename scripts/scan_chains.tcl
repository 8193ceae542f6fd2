# NETLIST
# Statements split at semicolons join back into the same text, so that a
# copy can be edited statement by statement.
proc read_netlist {path} {
    set file [open $path r]
    set text [read $file]
    close $file
    return [split $text ";"]
}

# Instance name, master and pin connections of one statement, or nothing.
proc parse_instance {statement} {
    set identifier {\\\S+|[A-Za-z_][A-Za-z0-9_$]*}
    if {![regexp -- "^\\s*($identifier)\\s+($identifier)\\s*\\((.*)\\)\\s*\$" \
            $statement -> master name body]} {
        return {}
    }
    if {$master in {module input output inout wire assign}} {
        return {}
    }
    set pins {}
    foreach {-> pin net} [regexp -all -inline -- {\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)} $body] {
        dict set pins $pin $net
    }
    return [list $name $master $pins]
}

# Drivers of the nets that a chain can pass through: scan flops, repeaters
# and plain assignments.
proc index_netlist {statements} {
    global driver flop_count chain_count
    array unset driver
    set flop_count 0
    set chain_count 0
    foreach statement $statements {
        if {[regexp {^\s*output\s+\[(\d+):0\]\s+scan_out\s*$} $statement -> msb]} {
            set chain_count [expr {$msb + 1}]
            continue
        }
        if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> target source]} {
            set driver($target) [list assign $source $target]
            continue
        }
        set instance [parse_instance $statement]
        if {$instance eq ""} continue
        lassign $instance name master pins
        if {[string match SDF* $master]} {
            incr flop_count
            if {[dict exists $pins QN]} {
                set driver([dict get $pins QN]) [list flop [dict get $pins SI] $name]
            }
        } elseif {[regexp {^(BUF|HB)} $master] && [dict exists $pins Y]} {
            set driver([dict get $pins Y]) [list buffer [dict get $pins A] $name]
        } elseif {[regexp {^(INV|CKINV)} $master] && [dict exists $pins Y]} {
            set driver([dict get $pins Y]) [list inverter [dict get $pins A] $name]
        }
    }
}

# TRACE
# Walks back from scan_out[index] to the scan input that feeds it. Returns
# the scan input's index (-1 where the walk ends elsewhere), the flops in
# order from the scan input, the inversion count and the net where it ended.
proc trace_chain {index} {
    global driver
    set net "scan_out\[$index\]"
    set flops {}
    set inversions 0
    set seen {}
    while {[info exists driver($net)] && ![dict exists $seen $net]} {
        dict set seen $net 1
        lassign $driver($net) kind source name
        if {$kind eq "flop"} {
            set flops [linsert $flops 0 $name]
            incr inversions
        } elseif {$kind eq "inverter"} {
            incr inversions
        }
        set net $source
    }
    set source -1
    regexp {^scan_in\[(\d+)\]$} $net -> source
    return [list $source $flops $inversions $net]
}

proc trace_all {} {
    global chain_count
    set chains {}
    for {set index 0} {$index < $chain_count} {incr index} {
        lappend chains [trace_chain $index]
    }
    return $chains
}

# PACKAGE
proc write_package {path chains} {
    global flop_count
    set chained 0
    set lengths {}
    set inverted {}
    set sources {}
    foreach chain $chains {
        lassign $chain source flops inversions
        lappend lengths [llength $flops]
        lappend inverted [expr {$inversions % 2}]
        lappend sources $source
        incr chained [llength $flops]
    }
    set file [open $path w]
    puts $file "package scan_chain_pkg;"
    puts $file "  localparam int CHAINS = [llength $chains];"
    puts $file "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
    puts $file "  localparam bit INVERTED \[CHAINS\] = '{[join $inverted {, }]};"
    puts $file "  localparam int SOURCE \[CHAINS\] = '{[join $sources {, }]};"
    puts $file "  localparam int SCAN_FLOPS = $flop_count;"
    puts $file "  localparam int UNCHAINED = [expr {$flop_count - $chained}];"
    puts $file "endpackage"
    close $file
}

if {[info script] eq $::argv0} {
    lassign $argv netlist package
    index_netlist [read_netlist $netlist]
    set chains [trace_all]
    write_package $package $chains
    set index 0
    foreach chain $chains {
        lassign $chain source flops inversions end
        set polarity [expr {$inversions % 2 ? "inverting" : "true"}]
        if {$source == $index} {
            puts "chain $index: [llength $flops] flops from scan_in\[$source\], $inversions inversions, $polarity"
        } else {
            puts "chain $index: [llength $flops] flops back to $end, not scan_in\[$index\]"
        }
        incr index
    }
    puts "$flop_count scan flops"
}
