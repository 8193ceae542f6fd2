# Metal-only changes on a routed database: spare cells found by region and
# kind, pins rewired and tied, and every net whose pins change recorded for
# rerouting. A patch file calls these and adds no, moves no and removes no
# cell.

namespace eval eco {
    variable touched {}
    variable log {}
    variable used {}
    variable tie_fanout 12
}

# QUERIES
proc eco::block {} {
    return [ord::get_db_block]
}

proc eco::inst {name} {
    set inst [[eco::block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error ECO 1 "no instance $name"
    }
    return $inst
}

proc eco::iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error ECO 2 "[$inst getName] has no pin $pin"
    }
    return $iterm
}

proc eco::pin_net {inst pin} {
    set net [[eco::iterm $inst $pin] getNet]
    if {$net eq "NULL"} {
        utl::error ECO 3 "[$inst getName]/$pin is not connected"
    }
    return $net
}

# A net of the base named with the cell kind that drives it, so that a
# patch refuses a base other than the one it was written for.
proc eco::net {name driver_pattern} {
    set net [[eco::block] findNet $name]
    if {$net eq "NULL"} {
        utl::error ECO 4 "no net $name"
    }
    set driver [eco::driver $net]
    set master [[[$driver getInst] getMaster] getName]
    if {![string match $driver_pattern $master]} {
        utl::error ECO 5 "net $name is driven by $master, not $driver_pattern"
    }
    return $net
}

proc eco::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error ECO 6 "net [$net getName] has no driver"
}

proc eco::loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco::centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc eco::distance {inst point} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

proc eco::output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error ECO 7 "[$inst getName] has no output"
}

# SPARE CELLS
# Spares are named spare_REGION_GROUP_KIND_INDEX. A spare is free while its
# output is open.
proc eco::nearest_free {region kind point} {
    set best ""
    set best_distance 0
    foreach inst [[eco::block] getInsts] {
        if {![string match "spare_${region}_*_${kind}_*" [$inst getName]]} continue
        if {[[eco::output $inst] getNet] ne "NULL"} continue
        set distance [eco::distance $inst $point]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

proc eco::spare {region kind point} {
    lassign [eco::nearest_free $region $kind $point] best best_distance
    if {$best eq ""} {
        utl::error ECO 8 "no free $kind spare in region $region"
    }
    $best setDoNotTouch 0
    set location [$best getLocation]
    lappend eco::used [list [$best getName] $region $kind \
        [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}] \
        [expr {$best_distance / 1000.0}]]
    eco::note "spare [$best getName] ($region, $kind) at [eco::place $best],\
        [format %.2f [expr {$best_distance / 1000.0}]] um from its pins"
    return $best
}

proc eco::place {inst} {
    set location [$inst getLocation]
    return [format "(%.3f, %.3f)" [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
}

# Each new gate's output gets a net of its own.
proc eco::gate {region kind name inputs} {
    set pins {}
    foreach {pin net} $inputs {
        if {$net ne "0"} {
            lappend pins [eco::driver $net]
        }
    }
    set inst [eco::spare $region $kind [eco::centre $pins]]
    foreach {pin net} $inputs {
        if {$net eq "0"} {
            eco::tie_low $inst $pin $region
        } else {
            eco::connect $inst $pin $net
        }
    }
    set output [[eco::block] findNet $name]
    if {$output ne "NULL"} {
        utl::error ECO 9 "net $name exists already"
    }
    set output [odb::dbNet_create [eco::block] $name]
    eco::connect $inst [[[eco::output $inst] getMTerm] getName] $output
    return $output
}

# REWIRING
proc eco::touch {net} {
    if {$net ne "NULL" && [lsearch -exact $eco::touched [$net getName]] < 0} {
        lappend eco::touched [$net getName]
    }
}

proc eco::note {text} {
    lappend eco::log $text
}

proc eco::connect {inst pin net} {
    set iterm [eco::iterm $inst $pin]
    set old [$iterm getNet]
    if {$old eq $net} return
    # Tie nets of the spares are dont_touch, which holds only against repair.
    if {$old ne "NULL"} {
        set keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep
        eco::touch $old
        eco::note "cut [eco::pin_name $iterm] from [$old getName]"
    }
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep
    eco::touch $net
    eco::note "connect [eco::pin_name $iterm] to [$net getName]"
}

# Every load of a net moves to another net.
proc eco::move_loads {from to} {
    foreach iterm [eco::loads $from] {
        eco::connect [$iterm getInst] [[$iterm getMTerm] getName] $to
    }
}

# A constant low comes from the tie-low net of the region's spare groups
# nearest to the pin that has room, since every used spare frees pins there.
proc eco::tie_low {inst pin region} {
    set current [[eco::iterm $inst $pin] getNet]
    if {$current ne "NULL" && [string match spare_low_* [$current getName]]} {
        eco::note "keep [$inst getName]/$pin on [$current getName]"
        return
    }
    set point [eco::centre [list [eco::iterm $inst $pin]]]
    set best ""
    set best_distance 0
    foreach net [[eco::block] getNets] {
        if {![string match "spare_low_${region}_*" [$net getName]]} continue
        if {[llength [eco::loads $net]] >= $eco::tie_fanout} continue
        set distance [eco::distance [[eco::driver $net] getInst] $point]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error ECO 11 "no tie-low net of region $region has room"
    }
    eco::connect $inst $pin $best
}

# A cell that leaves the function stays with its inputs tied low and its
# output open. Cells that fed it alone follow, down to registers and ports.
proc eco::retire {inst region} {
    set output [eco::output $inst]
    set net [$output getNet]
    if {$net ne "NULL"} {
        if {[llength [eco::loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
            utl::error ECO 10 "[$inst getName] still drives [$net getName]"
        }
        $output disconnect
        eco::touch $net
        eco::note "open [eco::pin_name $output], net [$net getName] removed"
        odb::dbNet_destroy $net
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    foreach iterm $inputs {
        set feed [$iterm getNet]
        eco::tie_low $inst [[$iterm getMTerm] getName] $region
        if {[llength [eco::loads $feed]] > 0 || [llength [$feed getBTerms]] > 0} continue
        set driver [eco::driver $feed]
        set master [[$driver getInst] getMaster]
        if {[$driver getInst] eq $inst || [$master isSequential]} continue
        eco::retire [$driver getInst] $region
    }
}

# REROUTING
# The touched nets lose their wires and are routed again by the next
# incremental global route and detailed route.
proc eco::unroute {} {
    foreach name $eco::touched {
        set net [[eco::block] findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# REPORT
proc eco::report {file} {
    set out [open $file w]
    puts $out "PATCH $::env(ECO_PATCH)"
    foreach line $eco::log {
        puts $out "  $line"
    }
    foreach entry $eco::used {
        lassign $entry name region kind x y distance
        puts $out "USED $name $region $kind $x $y"
    }
    foreach name [lsort $eco::touched] {
        puts $out "REROUTED $name"
    }
    close $out
}
