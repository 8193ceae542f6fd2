set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Bits of a port from bit 0, or the port itself.
proc port_bits {base} {
    set bits {}
    foreach port [get_ports -quiet ${base}*] {
        set name [get_name $port]
        if {$name eq $base} {
            lappend bits [list 0 $name]
        } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> stem index] && $stem eq $base} {
            lappend bits [list $index $name]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Ports of one bus: its controls in the given order, then its data from bit 0.
proc bus_order {prefix controls} {
    set names {}
    foreach control [concat $controls data] {
        lappend names {*}[port_bits ${prefix}_$control]
    }
    return $names
}

# Tracks of a layer within one span.
proc tracks_within {layer_name axis low high} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set within {}
    foreach track $tracks {
        if {$track >= $low && $track <= $high} {
            lappend within $track
        }
    }
    return $within
}

# Spreads the ports evenly over the tracks, the first port on the first track.
proc spread_pins {ports layer_name axis edge_coordinate tracks} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count [llength $ports]
    set available [llength $tracks]
    if {$count > $available} {
        utl::error FLW 701 "$count pins need more than the $available $layer_name tracks"
    }
    set step [expr {$count > 1 ? double($available - 1) / ($count - 1) : 0}]
    set index 0
    foreach port $ports {
        set track [lindex $tracks [expr {int(round($index * $step))}]]
        set along [expr {double($track) / $dbu}]
        if {$axis eq "x"} {
            set location [list $along $edge_coordinate]
        } else {
            set location [list $edge_coordinate $along]
        }
        place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
        incr index
    }
}

# SOUTH EDGE
# Front end and decoder order, west to east. Controls sit at the west end of
# each bus and data bit 0 is westmost.
set south {}
lappend south {*}[bus_order dmrs {valid sop eop ready}]
lappend south {*}[bus_order llr {valid sop eop ready}]
lappend south {*}[bus_order dec {valid sop eop slot carrier ready}]
lappend south {*}[bus_order dst {valid slot crc_pass ready}]
set margin [expr {round(1.0 * $dbu)}]
set tracks [tracks_within $::env(PIN_LAYER_SOUTH) x [expr {[$core xMin] + $margin}] [expr {[$core xMax] - $margin}]]
spread_pins $south $::env(PIN_LAYER_SOUTH) x [expr {double([$die yMin]) / $dbu}] $tracks

# WEST EDGE
# North to south: clocks, resets, scan, AHB. The pins end PIN_WEST_CLEARANCE
# below the core's top, below the 42 um SRAM row of the released abstracts,
# whatever the memory.
set west {}
foreach base {clk ahb_hclk rst_n ahb_hresetn scan_en scan_mode scan_in scan_out} {
    lappend west {*}[port_bits $base]
}
foreach signal {hsel haddr htrans hwrite hsize hwdata hready hreadyout hrdata hresp} {
    lappend west {*}[port_bits ahb_$signal]
}
set top [expr {[$core yMax] - round($::env(PIN_WEST_CLEARANCE) * $dbu)}]
set tracks [lreverse [tracks_within $::env(PIN_LAYER_WEST) y [expr {[$core yMin] + $margin}] $top]]
spread_pins $west $::env(PIN_LAYER_WEST) y [expr {double([$die xMin]) / $dbu}] $tracks

set unplaced [llength [get_ports *]]
incr unplaced -[llength $south]
incr unplaced -[llength $west]
if {$unplaced != 0} {
    utl::error FLW 702 "$unplaced ports have no place in the pin order"
}
