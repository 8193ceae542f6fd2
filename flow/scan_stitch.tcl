set block [ord::get_db_block]

# FIRST PLACEMENT
# The pins are fixed at the floorplan, so the flow skips this placement. The
# chains are ordered by where the flops land here.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -density [place_density_with_lb_addon] -skip_io
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Clock port behind buffers, inverters and clock gates.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind ne "pin"} {
            return ""
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[is_repeater $cell]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Register that drives a data pin through repeaters only, or none.
proc register_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lassign [net_driver $net] kind driver
        if {$kind ne "pin"} {
            return ""
        }
        set cell [$driver getInst]
        if {[is_repeater $cell]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match {*DF*} [[$cell getMaster] getName]]} {
            return $cell
        } else {
            return ""
        }
    }
    return ""
}

# Registers whose data pins this register drives through repeaters only.
proc register_loads {inst} {
    set loads {}
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[is_repeater $cell]} {
                lappend nets [[$cell findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "D"} {
                lappend loads $cell
            }
        }
    }
    return $loads
}

# SCAN FLOPS BY DOMAIN
set flops {}
set domain {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_domain $inst]
    if {$clock ni {clk ahb_hclk}} {
        utl::error FLW 731 "scan flop [$inst getName] is clocked by no port"
    }
    lappend flops $inst
    dict set domain $inst $clock
}

# SYNCHRONIZERS
# A first stage takes a register of the other clock through repeaters only.
# It goes into its chain right before its second stage, so that it drives
# nothing else and no chain ends on it.
set first_stage {}
foreach inst $flops {
    set source [register_source [$inst findITerm D]]
    if {$source eq ""} continue
    set source_clock [clock_domain $source]
    if {$source_clock eq "" || $source_clock eq [dict get $domain $inst]} continue
    set next [register_loads $inst]
    if {[llength $next] != 1 || [lindex $next 0] ni $flops} {
        utl::warn FLW 732 "[$inst getName] takes data from $source_clock but feeds [llength $next] registers, so it is chained alone"
        continue
    }
    dict set first_stage [lindex $next 0] $inst
}

utl::info FLW 735 "[dict size $first_stage] synchronizers keep their two stages together in the chains"

# Units of one flop, or of a synchronizer's two stages, at the later stage's place.
set units {clk {} ahb_hclk {}}
set paired [dict values $first_stage]
foreach inst $flops {
    if {$inst in $paired} continue
    set members [list $inst]
    if {[dict exists $first_stage $inst]} {
        set members [list [dict get $first_stage $inst] $inst]
    }
    lassign [$inst getLocation] x y
    dict lappend units [dict get $domain $inst] [list $x $y $members]
}

# ORDER BY PLACE
# A chain runs east along the upper half of its band and back west along the
# lower half, so that it starts and ends near the west edge.
proc u_order {units} {
    set units [lsort -integer -index 1 $units]
    set half [expr {[llength $units] / 2}]
    set lower [lsort -integer -decreasing -index 0 [lrange $units 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 0 [lrange $units $half end]]
    return [concat $upper $lower]
}

# Bands from north to south with equal numbers of flops.
proc bands {units count} {
    set units [lsort -integer -decreasing -index 1 $units]
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    set result {}
    set band {}
    set filled 0
    set index 0
    foreach unit $units {
        lappend band $unit
        incr filled [llength [lindex $unit 2]]
        if {$index < $count - 1 && $filled >= ($index + 1) * $total / double($count)} {
            lappend result $band
            set band {}
            incr index
        }
    }
    lappend result $band
    return $result
}

set chains {}
foreach band [bands [dict get $units clk] 7] {
    lappend chains [u_order $band]
}
lappend chains [u_order [dict get $units ahb_hclk]]

# STITCH
proc drive_port {bterm net index} {
    set block [ord::get_db_block]
    set port_net [$bterm getNet]
    lassign [net_driver $port_net] kind driver
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[is_repeater $cell]} {
        set input [$cell findITerm A]
        set constant [$input getNet]
        $input disconnect
        $input connect $net
        # The constant that the RTL drove is left without loads.
        if {[llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0} {
            odb::dbInst_destroy [[lindex [$constant getITerms] 0] getInst]
            odb::dbNet_destroy $constant
        }
    } elseif {[string match TIE* $master]} {
        odb::dbInst_destroy $cell
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    } else {
        utl::error FLW 734 "[$bterm getName] is driven by $master, not by a constant"
    }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set order [open $::env(REPORTS_DIR)/scan_order.txt w]
set index 0
foreach chain $chains {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in_$index]
        $bterm connect $net
    }
    set count 0
    foreach unit $chain {
        foreach inst [lindex $unit 2] {
            [$inst findITerm SI] connect $net
            puts $order "$index [$inst getName]"
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_chain_${index}_$count]
                $output connect $net
            }
            incr count
        }
    }
    drive_port [$block findBTerm "scan_out\[$index\]"] $net $index
    set clock [expr {$index < 7 ? "clk" : "ahb_hclk"}]
    puts $report "chain $index $clock $count"
    utl::info FLW 733 "scan chain $index on $clock: $count flops"
    incr index
}
close $report
close $order
global_connect
